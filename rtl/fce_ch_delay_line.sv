// Delay line and Farrow tap fetch

module fce_ch_delay_line
  import fce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_dp_n,
  input  logic                          write,
  input  logic [31:0]                   write_data,
  input  logic                          fetch_valid,
  input  logic [PATH_BITS:0]            fetch_item,
  input  logic [PATHS-1:0][9:0]         delay,
  input  logic [PATHS-1:0][FRAC_W-1:0]  frac,
  output logic signed [SAMPLE_W-1:0]    tap_a,
  output logic signed [SAMPLE_W-1:0]    tap_b,
  output logic signed [SAMPLE_W-1:0]    tap_c,
  output logic signed [SAMPLE_W-1:0]    tap_e,
  output logic [FRAC_W-1:0]             tap_frac
);

  localparam int BANKS = 4;
  localparam int FILL_W = 11;

  logic [9:0]              index_next;
  logic [FILL_W-1:0]       fill;
  logic                    fetch_read;
  logic [PATH_BITS-1:0]    fetch_path;
  logic                    fetch_first;
  logic [PATHS-1:0][9:0]        held_delay;
  logic [PATHS-1:0][FRAC_W-1:0] held_frac;
  logic                    f_read;
  logic                    f_comp;
  logic [9:0]              f_delay;
  logic [FRAC_W-1:0]       f_frac;
  logic [9:0]              oldest;
  logic signed [FILL_W:0]  history;
  logic [BANKS-1:0]        bank_men;
  logic [BANKS-1:0]        bank_wen;
  logic                    bank_ren;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [31:0]             bank_din;
  logic [BANKS-1:0][31:0]  bank_dout;
  logic                    ad_comp;
  logic [1:0]              ad_rotate;
  logic [3:0]              ad_mask;
  logic [FRAC_W-1:0]       ad_frac;
  logic                    acc_comp;
  logic [1:0]              acc_rotate;
  logic [3:0]              acc_mask;
  logic [FRAC_W-1:0]       acc_frac;
  logic [BANKS-1:0][31:0]  read_word;
  logic                    dr_comp;
  logic [1:0]              dr_rotate;
  logic [3:0]              dr_mask;
  logic [FRAC_W-1:0]       dr_frac;
  logic [BANKS-1:0][15:0]  component;

  // count written samples
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      index_next <= '0;
      fill <= '0;
    end else if (write) begin
      index_next <= index_next + 1'b1;
      if (fill != FILL_W'(1024)) begin
        fill <= fill + 1'b1;
      end
    end
  end

  // fetch the path's delay and fraction
  assign fetch_path = fetch_item[PATH_BITS:1];
  assign fetch_read = fetch_valid & ~fetch_item[0];
  assign fetch_first = fetch_valid & (fetch_item == '0);

  // Hold every path's delay and fraction from the first item of the sample period. A write can
  // land between items, or while the root gate holds a period part-way, and one sample must use
  // one value.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      held_delay <= '0;
      held_frac <= '0;
    end else if (fetch_first) begin
      held_delay <= delay;
      held_frac <= frac;
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      f_read <= 1'b0;
      f_comp <= 1'b0;
      f_delay <= '0;
      f_frac <= '0;
    end else begin
      f_read <= fetch_read;
      f_comp <= fetch_item[0];
      f_delay <= fetch_first ? delay[fetch_path] : held_delay[fetch_path];
      f_frac <= fetch_first ? frac[fetch_path] : held_frac[fetch_path];
    end
  end

  // Address the four taps n-D-3 to n-D, one per bank. The write index has already advanced
  // past sample n, hence the extra one in the offset.
  assign oldest = index_next - f_delay - 10'd4;

  // A tap j samples back from n is valid when D + j <= n, that is fill - D > j.
  assign history = $signed({1'b0, fill}) - $signed({2'b00, f_delay});

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= 1'b0;
      bank_addr <= '0;
      bank_din <= '0;
    end else begin
      bank_din <= write_data;
      if (write) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_men[b] <= (index_next[1:0] == 2'(b));
          bank_wen[b] <= (index_next[1:0] == 2'(b));
          bank_addr[b] <= index_next[9:2];
        end
        bank_ren <= 1'b0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          bank_men[b] <= f_read;
          bank_wen[b] <= 1'b0;
          bank_addr[b] <= oldest[9:2] + 8'(2'(b) < oldest[1:0]);
        end
        bank_ren <= f_read;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      ad_comp <= 1'b0;
      ad_rotate <= '0;
      ad_mask <= '0;
      ad_frac <= '0;
    end else begin
      ad_comp <= f_comp;
      ad_rotate <= oldest[1:0];
      ad_mask[0] <= (history > 0);
      ad_mask[1] <= (history > 1);
      ad_mask[2] <= (history > 2);
      ad_mask[3] <= (history > 3);
      ad_frac <= f_frac;
    end
  end

  // sample banks, bank b holding samples n with n mod 4 = b
  fce_sram_256x32 u_bank0 (
    .clk(clk),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren),
    .addr(bank_addr[0]),
    .din(bank_din),
    .dout(bank_dout[0])
  );

  fce_sram_256x32 u_bank1 (
    .clk(clk),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren),
    .addr(bank_addr[1]),
    .din(bank_din),
    .dout(bank_dout[1])
  );

  fce_sram_256x32 u_bank2 (
    .clk(clk),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren),
    .addr(bank_addr[2]),
    .din(bank_din),
    .dout(bank_dout[2])
  );

  fce_sram_256x32 u_bank3 (
    .clk(clk),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren),
    .addr(bank_addr[3]),
    .din(bank_din),
    .dout(bank_dout[3])
  );

  // follow the read through the macro
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      acc_comp <= 1'b0;
      acc_rotate <= '0;
      acc_mask <= '0;
      acc_frac <= '0;
    end else begin
      acc_comp <= ad_comp;
      acc_rotate <= ad_rotate;
      acc_mask <= ad_mask;
      acc_frac <= ad_frac;
    end
  end

  // Capture the read data every cycle with no logic in front, because the macro output arrives
  // late in the cycle. The macro holds its output between reads, so the Q item sees the same words.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_word <= '0;
      dr_comp <= 1'b0;
      dr_rotate <= '0;
      dr_mask <= '0;
      dr_frac <= '0;
    end else begin
      read_word <= bank_dout;
      dr_comp <= acc_comp;
      dr_rotate <= acc_rotate;
      dr_mask <= acc_mask;
      dr_frac <= acc_frac;
    end
  end

  // pick I or Q, order the banks by age and clear taps older than the reset
  for (genvar b = 0; b < BANKS; b++) begin : g_component
    assign component[b] = dr_comp ? read_word[b][15:0] : read_word[b][31:16];
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      tap_a <= '0;
      tap_b <= '0;
      tap_c <= '0;
      tap_e <= '0;
      tap_frac <= '0;
    end else begin
      tap_a <= dr_mask[0] ? component[dr_rotate + 2'd3] : '0;
      tap_b <= dr_mask[1] ? component[dr_rotate + 2'd2] : '0;
      tap_c <= dr_mask[2] ? component[dr_rotate + 2'd1] : '0;
      tap_e <= dr_mask[3] ? component[dr_rotate] : '0;
      tap_frac <= dr_frac;
    end
  end

endmodule
