// Channel status registers

module fce_ch_status
  import fce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             overflow,
  input  logic [PATHS-1:0] consume_toggle,
  output logic             sts_overflow,
  output logic [PATHS-1:0] sts_consume
);

  fce_sync u_sync_overflow (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(overflow),
    .q(sts_overflow)
  );

  // copy the consume toggles onto the ungated clock
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sts_consume <= '0;
    end else begin
      sts_consume <= consume_toggle;
    end
  end

endmodule
