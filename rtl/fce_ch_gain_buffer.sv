// Path gain buffers

module fce_ch_gain_buffer
  import fce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_dp_n,
  input  logic                         rst_core_n,
  input  logic                         gain_valid,
  input  logic [PATH_BITS-1:0]         gain_path,
  input  logic signed [GAIN_W-1:0]     gain_i,
  input  logic signed [GAIN_W-1:0]     gain_q,
  input  logic [PATHS-1:0]             pop,
  output logic [PATHS-1:0][GAIN_W-1:0] head_i,
  output logic [PATHS-1:0][GAIN_W-1:0] head_q,
  output logic                         ready,
  output logic [PATHS-1:0]             consume_toggle
);

  logic                     in_valid;
  logic [PATH_BITS-1:0]     in_path;
  logic [GAIN_W-1:0]        in_i;
  logic [GAIN_W-1:0]        in_q;
  logic [PATHS-1:0]         push;
  logic [PATHS-1:0][1:0]    count;
  logic [PATHS-1:0][GAIN_W-1:0] tail_i;
  logic [PATHS-1:0][GAIN_W-1:0] tail_q;
  logic [PATHS-1:0]         filled;

  // register the gain bus
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      in_valid <= 1'b0;
      in_path <= '0;
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_valid <= gain_valid;
      in_path <= gain_path;
      in_i <= gain_i;
      in_q <= gain_q;
    end
  end

  // two entries per path, the first preloaded with zero
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    assign push[p] = in_valid & (in_path == PATH_BITS'(p));
    assign filled[p] = (count[p] != 2'd0);

    always_ff @(posedge clk or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        count[p] <= 2'd1;
        head_i[p] <= '0;
        head_q[p] <= '0;
        tail_i[p] <= '0;
        tail_q[p] <= '0;
      end else begin
        case ({push[p], pop[p]})
          2'b10: begin
            if (count[p] == 2'd0) begin
              head_i[p] <= in_i;
              head_q[p] <= in_q;
            end else begin
              tail_i[p] <= in_i;
              tail_q[p] <= in_q;
            end
            count[p] <= count[p] + 2'd1;
          end
          2'b01: begin
            head_i[p] <= tail_i[p];
            head_q[p] <= tail_q[p];
            count[p] <= count[p] - 2'd1;
          end
          2'b11: begin
            if (count[p] == 2'd1) begin
              head_i[p] <= in_i;
              head_q[p] <= in_q;
            end else begin
              head_i[p] <= tail_i[p];
              head_q[p] <= tail_q[p];
              tail_i[p] <= in_i;
              tail_q[p] <= in_q;
            end
          end
          default: ;
        endcase
      end
    end

    // Keep the toggle through stops and restarts, because the top counts credits from its changes.
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        consume_toggle[p] <= 1'b0;
      end else if (pop[p]) begin
        consume_toggle[p] <= ~consume_toggle[p];
      end
    end

    // credits from the top never overrun the buffer
    overrun_check : assert property (@(posedge clk) disable iff (!rst_dp_n) !(push[p] && !pop[p] && count[p] == 2'd2));
  end

  assign ready = &filled;

endmodule
