// Converter clock stop detector

module fce_ch_stop_detect
  import fce_pkg::*;
(
  input  logic clk_ch,
  input  logic rst_ch_tog_n,
  input  logic clk,
  input  logic rst_core_n,
  input  logic restart,
  input  logic ch_in_reset,
  output logic stop_flag
);

  localparam int IDLE_W = $clog2(STOP_IDLE_CYCLES);
  localparam int HOLD_W = $clog2(RESTART_HOLD + 1);

  logic              toggle;
  logic              toggle_sync;
  logic              toggle_seen;
  logic              toggle_change;
  logic [IDLE_W-1:0] idle_count;
  logic              idle_expired;
  logic [HOLD_W-1:0] hold_count;

  // flip on every converter clock edge
  always_ff @(posedge clk_ch or negedge rst_ch_tog_n) begin
    if (!rst_ch_tog_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  fce_sync u_sync_toggle (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(toggle),
    .q(toggle_sync)
  );

  // detect a toggle change
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign toggle_change = toggle_sync ^ toggle_seen;

  // count core cycles since the last change
  assign idle_expired = (idle_count == IDLE_W'(STOP_IDLE_CYCLES - 1)) & ~toggle_change;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_count <= '0;
    end else if (toggle_change) begin
      idle_count <= '0;
    end else if (idle_count != IDLE_W'(STOP_IDLE_CYCLES - 1)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // Set the flag on chip reset, so that a channel counts as stopped until its first toggle.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stop_flag <= 1'b1;
      hold_count <= '0;
    end else if (restart) begin
      stop_flag <= 1'b1;
      hold_count <= HOLD_W'(RESTART_HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end else if (toggle_change && ch_in_reset) begin
      stop_flag <= 1'b0;
    end else if (idle_expired) begin
      stop_flag <= 1'b1;
    end
  end

endmodule
