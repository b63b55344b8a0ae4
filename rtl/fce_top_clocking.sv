// Top clock roots and resets

module fce_top_clocking (
  input  logic clk_core,
  input  logic clk_bus,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_n,
  output logic clk_core_root,
  output logic clk_bus_root,
  output logic rst_core_n,
  output logic rst_bus_n
);

  // scan clock muxes
  fce_clock_mux u_mux_core (
    .clk_func(clk_core),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_core_root)
  );

  fce_clock_mux u_mux_bus (
    .clk_func(clk_bus),
    .clk_test(clk_scan),
    .select_test(test_mode),
    .clk_out(clk_bus_root)
  );

  // reset synchronizers
  fce_reset_sync u_sync_core (
    .clk(clk_core_root),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  fce_reset_sync u_sync_bus (
    .clk(clk_bus_root),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_bus_n)
  );

endmodule
