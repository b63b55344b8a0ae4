// Biquad multiply-accumulate lane

module fce_engine_mac
  import fce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  phase,
  input  logic [2*STATE_W-1:0]        state_read,
  input  logic                        product_valid,
  input  logic                        product_bypass,
  input  logic                        input_first,
  input  logic                        input_noise,
  input  logic signed [STATE_W-1:0]   noise,
  input  logic signed [COEF_W-1:0]    coefficient,
  input  logic                        coefficient_negate,
  input  logic [3:0]                  shift,
  output logic [2*STATE_W-1:0]        state_write,
  output logic [GAIN_W-1:0]           gain
);

  localparam int PRODUCT_W = STATE_W + COEF_W;
  localparam int SCALED_W = ACC_W - 15;

  // Round half up, then saturate to the state width. The range test does not wait for the rounded sum: with
  // t the bits from the state's sign bit up and c the carry that rounding brings into them, the rounded
  // value fits the state when t + c is 0 or -1, that is t in {0, -1} without a carry and t in {-1, -2} with
  // one. Rounding cannot change the sign of an out-of-range value, so the input's sign picks the limit. Only
  // the bits below t wait for the increment, which keeps the path from the accumulator to the state write
  // shallow (the range test on the rounded sum took 37 levels after placement).
  localparam int TOP_W = SCALED_W - STATE_W;

  function automatic logic signed [STATE_W-1:0] round_saturate(input logic signed [SCALED_W-1:0] value);
    logic [SCALED_W-2:0] floor_half;
    logic [TOP_W-1:0]    top;
    logic [STATE_W-2:0]  low;
    logic                round_up;
    logic                carry;
    logic                in_range;
    logic [STATE_W-1:0]  result;
    floor_half = value[SCALED_W-1:1];
    top = floor_half[SCALED_W-2:STATE_W-1];
    low = floor_half[STATE_W-2:0];
    round_up = value[0];
    carry = round_up & (&low);
    if (carry) begin
      in_range = (&top[TOP_W-1:1]);
    end else begin
      in_range = (top == '0) | (&top);
    end
    if (in_range) begin
      result = {top[0] ^ carry, low + (STATE_W - 1)'(round_up)};
    end else if (value[SCALED_W-1]) begin
      result = {1'b1, {(STATE_W - 1){1'b0}}};
    end else begin
      result = {1'b0, {(STATE_W - 1){1'b1}}};
    end
    return result;
  endfunction

  logic [2*STATE_W-1:0]         state_capture;
  logic signed [STATE_W-1:0]    w1;
  logic signed [STATE_W-1:0]    w2;
  logic signed [STATE_W-1:0]    operand_next;
  logic signed [STATE_W-1:0]    operand;
  logic signed [PRODUCT_W-1:0]  product;
  logic                         restart;
  logic signed [ACC_W-1:0]      accumulator;
  logic signed [ACC_W-1:0]      accumulator_base;
  logic signed [ACC_W-1:0]      product_extended;
  logic signed [SCALED_W-1:0]   scaled;
  logic signed [SCALED_W-1:0]   shifted;
  logic signed [STATE_W-1:0]    w;
  logic signed [STATE_W-1:0]    w1_hold;
  logic signed [STATE_W-1:0]    y;

  // Capture the state word straight from the SRAM pins. The register loads
  // every cycle and the section uses it for five cycles, which relies on the
  // macro holding A_DOUT until the next read (writes keep A_REN low).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_capture <= '0;
    end else begin
      state_capture <= state_read;
    end
  end

  assign w1 = state_capture[2*STATE_W-1:STATE_W];
  assign w2 = state_capture[STATE_W-1:0];

  // select x, w1, w2, w1, w2 in phases 2, 3, 4, 0, 1
  always_comb begin
    operand_next = '0;
    if (product_valid) begin
      case (phase)
        3'd2: begin
          if (!input_first) begin
            operand_next = y;
          end else if (input_noise) begin
            operand_next = noise;
          end
        end
        3'd3, 3'd0: begin
          if (!product_bypass) begin
            operand_next = w1;
          end
        end
        3'd4, 3'd1: begin
          if (!product_bypass) begin
            operand_next = w2;
          end
        end
        default: begin
          operand_next = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      operand <= operand_next;
    end
  end

  fce_engine_multiplier #(
    .A_WIDTH(STATE_W),
    .B_WIDTH(COEF_W)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a(operand),
    .b(coefficient),
    .negate(coefficient_negate),
    .product(product)
  );

  // Keep this lane's own copy of the phase-0 decode, loaded with the phase counter, so the
  // accumulator select is not a decode shared by both lanes. It relies on the counter running
  // 0 to 4 from reset, so phase 4 is followed by phase 0. The keep attribute stops synthesis
  // from merging the two lanes' identical registers into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= (phase == 3'd4);
    end
  end

  // accumulate the five products, restarting in phase 0
  assign product_extended = ACC_W'(product);
  assign accumulator_base = restart ? '0 : accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_base + product_extended;
    end
  end

  // drop the 15 fraction bits that every rounding discards
  assign scaled = accumulator[ACC_W-1:15];

  // round w after three products and keep w1 for the state write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w <= '0;
      w1_hold <= '0;
    end else begin
      if (phase == 3'd3) begin
        w <= round_saturate(scaled);
      end
      if (phase == 3'd0) begin
        w1_hold <= w1;
      end
    end
  end

  assign state_write = {w, w1_hold};

  // scale y by the section shift, then round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
      y <= '0;
    end else begin
      if (phase == 3'd0) begin
        shifted <= scaled >>> shift;
      end
      if (phase == 3'd1) begin
        y <= round_saturate(shifted);
      end
    end
  end

  assign gain = y[STATE_W-1:STATE_W-GAIN_W];

endmodule
