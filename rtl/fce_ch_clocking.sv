// Channel clocks and resets

module fce_ch_clocking (
  input  logic clk_core,
  input  logic clk_ch,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ctl_gate_en,
  input  logic stop_flag,
  input  logic stop_idle,
  output logic clk_core_free,
  output logic clk_core_gated,
  output logic clk_ch_root,
  output logic rst_ch_tog_n,
  output logic rst_ch_n,
  output logic rst_dp_n,
  output logic ch_in_reset
);

  logic test_enable;
  logic ch_reset_in_n;
  logic rst_ch_clear_n;
  logic stop_ch;
  logic ch_live;
  logic ch_live_core;
  logic dp_release;

  // select the scan clock at both roots
  fce_clock_mux u_mux_core (
    .clk_func(clk_core),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_core_free)
  );

  fce_clock_mux u_mux_ch (
    .clk_func(clk_ch),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_ch_root)
  );

  // gate the core datapath root
  assign test_enable = test_mode | scan_en;

  fce_clock_gate u_gate_core (
    .clk(clk_core_free),
    .enable(ctl_gate_en),
    .test_enable(test_enable),
    .gclk(clk_core_gated)
  );

  // synchronize the converter-side resets
  fce_reset_sync u_reset_toggle (
    .clk(clk_ch_root),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ch_tog_n)
  );

  // Clear the converter side at once for a stopped clock. Mask the flag in test mode, so that a
  // scan flop never drives the reset during shift.
  assign ch_reset_in_n = rst_n & (~stop_idle | test_mode);

  fce_reset_sync u_reset_ch (
    .clk(clk_ch_root),
    .rst_in_n(ch_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ch_clear_n)
  );

  // Assert the reset on a clk_ch edge for a restart while the clock runs, so that the converter
  // ports change only in step with clk_ch.
  fce_sync u_sync_stop (
    .clk(clk_ch_root),
    .rst_n(rst_ch_tog_n),
    .d(stop_flag),
    .q(stop_ch)
  );

  assign rst_ch_n = rst_ch_clear_n & (~stop_ch | test_mode);

  // report the converter side in reset
  always_ff @(posedge clk_ch_root or negedge rst_ch_n) begin
    if (!rst_ch_n) begin
      ch_live <= 1'b0;
    end else begin
      ch_live <= 1'b1;
    end
  end

  fce_sync u_sync_live (
    .clk(clk_core_free),
    .rst_n(rst_core_n),
    .d(ch_live),
    .q(ch_live_core)
  );

  assign ch_in_reset = ~ch_live_core;

  // Reset the core datapath only once the converter side is seen in reset, so that each sample
  // buffer is cleared on its converter side first and never reads a pointer that jumps back.
  // Release it one cycle after the stop flag clears.
  always_ff @(posedge clk_core_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_release <= 1'b0;
    end else begin
      dp_release <= ~(stop_flag & (stop_idle | ch_in_reset | ~dp_release));
    end
  end

  assign rst_dp_n = dp_release | test_mode;

endmodule
