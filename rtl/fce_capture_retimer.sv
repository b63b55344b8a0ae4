// Capture bus retimer

module fce_capture_retimer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cap_in_valid,
  input  logic [127:0] cap_in_data,
  output logic         cap_out_valid,
  output logic [127:0] cap_out_data
);

  logic         mid_valid;
  logic [127:0] mid_data;

  // Both stages are placed at the west end beside the cap_in pins, so the clk_bus tree stays
  // local. The second stage's outputs cross the die to cap_out within the output budget.
  fce_capture_stage #(
    .WIDTH(128)
  ) u_cap_west (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(cap_in_valid),
    .in_data(cap_in_data),
    .out_valid(mid_valid),
    .out_data(mid_data)
  );

  fce_capture_stage #(
    .WIDTH(128)
  ) u_cap_east (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(mid_valid),
    .in_data(mid_data),
    .out_valid(cap_out_valid),
    .out_data(cap_out_data)
  );

endmodule
