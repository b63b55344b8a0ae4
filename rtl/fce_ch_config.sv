// Channel configuration registers

module fce_ch_config
  import fce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_core_n,
  input  logic                              cfg_valid,
  input  logic [7:0]                        cfg_addr,
  input  logic [27:0]                       cfg_data,
  output logic [PATHS-1:0][9:0]             delay,
  output logic [PATHS-1:0][FRAC_W-1:0]      frac,
  output logic [PATHS-1:0][3:0]             shift,
  output logic [PATHS-1:0][GAIN_W-1:0]      los_i,
  output logic [PATHS-1:0][GAIN_W-1:0]      los_q,
  output logic [2:0]                        rate_l1,
  output logic [2:0]                        rate_l2,
  output logic                              restart
);

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [27:0] write_data;
  logic [3:0]  group;
  logic [3:0]  path;
  logic        path_ok;
  logic [9:0]  delay_new;
  logic [2:0]  l1_new;
  logic [2:0]  l2_new;
  logic        rate_write;

  // register the write
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= cfg_valid;
      write_addr <= cfg_addr;
      write_data <= cfg_data;
    end
  end

  // decode the address
  assign group = write_addr[7:4];
  assign path = write_addr[3:0];
  assign path_ok = (path < 4'(PATHS));
  assign rate_write = write_valid & (write_addr == CFG_RATE);

  // saturate the integer delay and clamp the rate factors
  assign delay_new = (write_data[9:0] > 10'(MAX_DELAY)) ? 10'(MAX_DELAY) : write_data[9:0];
  assign l1_new = clamp_rate(write_data[2:0]);
  assign l2_new = clamp_rate(write_data[6:4]);

  function automatic logic [2:0] clamp_rate(input logic [2:0] value);
    if (value < 3'(RATE_LOG_MIN)) begin
      return 3'(RATE_LOG_MIN);
    end
    if (value > 3'(RATE_LOG_MAX)) begin
      return 3'(RATE_LOG_MAX);
    end
    return value;
  endfunction

  // write the path registers
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        delay[p] <= '0;
        frac[p] <= '0;
        shift[p] <= '0;
        los_i[p] <= '0;
        los_q[p] <= '0;
      end else if (write_valid && path_ok && path == 4'(p)) begin
        case (group)
          CFG_DELAY[7:4]: begin
            delay[p] <= delay_new;
            frac[p] <= write_data[16 +: FRAC_W];
          end
          CFG_SHIFT[7:4]: shift[p] <= write_data[3:0];
          CFG_LOS_I[7:4]: los_i[p] <= write_data[GAIN_W-1:0];
          CFG_LOS_Q[7:4]: los_q[p] <= write_data[GAIN_W-1:0];
          default: ;
        endcase
      end
    end
  end

  // write the rate factors
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rate_l1 <= 3'(RATE_LOG_MIN);
      rate_l2 <= 3'(RATE_LOG_MIN);
    end else if (rate_write) begin
      rate_l1 <= l1_new;
      rate_l2 <= l2_new;
    end
  end

  // A changed factor restarts the channel, because the interpolator state no longer fits it.
  assign restart = rate_write & ((l1_new != rate_l1) | (l2_new != rate_l2));

endmodule
