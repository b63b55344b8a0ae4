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
  logic ch_live;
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

  // Stop the core datapath one cycle after the flag sets, so that it no longer pushes to or pops
  // from a buffer. Clear the buffers' core sides only once the converter side is seen in reset,
  // because until then the converter side can still read them. Neither side then acts on a pointer
  // that the other side's reset moved. Release both one cycle after the flag clears.
  always_ff @(posedge clk_core_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_run <= 1'b0;
      buf_release <= 1'b0;
    end else begin
      dp_run <= ~stop_flag;
      buf_release <= ~(stop_flag & (ch_in_reset | ~buf_release));
    end
  end

  assign rst_dp_n = dp_run | test_mode;
  assign rst_buf_n = buf_release | test_mode;

endmodule
