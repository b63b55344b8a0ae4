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
  input  logic reset_seen,
  output logic clk_core_free,
  output logic clk_core_gated,
  output logic clk_ch_root,
  output logic rst_ch_tog_n,
  output logic rst_ch_n,
  output logic rst_dp_n,
  output logic rst_buf_n,
  output logic ch_in_reset
);

  logic test_enable;
  logic ch_run;
  logic ch_live_core;
  logic dp_run;
  logic buf_release;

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

  // Reset the converter side only on a clk_ch edge, also after a stop of the clock itself, so that
  // its ports change only in step with clk_ch. A stopped clock leaves it as it was until the clock
  // returns. The synchronizer carries the inverted flag, so that the side starts in reset.
  fce_sync u_sync_stop (
    .clk(clk_ch_root),
    .rst_n(rst_ch_tog_n),
    .d(~stop_flag),
    .q(ch_run)
  );

  assign rst_ch_n = rst_ch_tog_n & (ch_run | test_mode);

  // Report the converter side in reset from ch_run, which changes on the same clk_ch edge as the
  // stop detector's toggle, so that the report and the edge's toggle change reach the core together.
  fce_sync u_sync_live (
    .clk(clk_core_free),
    .rst_n(rst_core_n),
    .d(ch_run),
    .q(ch_live_core)
  );

  assign ch_in_reset = ~ch_live_core;

  // Stop the core datapath one cycle after the flag sets, so that it no longer pushes to or pops
  // from a buffer. Clear the buffers' core sides for one cycle as the flag clears, which the stop
  // detector allows only with the converter side seen in reset and held there until the flag
  // clears, because until then the converter side can still read them. Neither side then acts on
  // a pointer that the other side's reset moved. Release both one cycle after the flag clears.
  always_ff @(posedge clk_core_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_run <= 1'b0;
      buf_release <= 1'b0;
    end else begin
      dp_run <= ~stop_flag;
      buf_release <= ~reset_seen;
    end
  end

  assign rst_dp_n = dp_run | test_mode;
  assign rst_buf_n = buf_release | test_mode;

endmodule
