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
  output logic stop_flag,
  output logic reset_seen
);

  localparam int IDLE_W = $clog2(STOP_IDLE_CYCLES);
  localparam int HOLD_W = $clog2(RESTART_HOLD + 1);

  logic              toggle;
  logic              toggle_sync;
  logic              toggle_seen;
  logic              toggle_change;
  logic              change_settled;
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

  // Judge a toggle change one cycle late. The edge behind it moved ch_in_reset's source, ch_run, at
  // the same time, and that synchronizer may take one cycle more.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      change_settled <= 1'b0;
    end else begin
      change_settled <= toggle_change;
    end
  end

  // The edge behind the change left the converter side in reset, and it was sampled with the flag
  // set, since the flag has held for STOP_SETTLE_CYCLES or RESTART_HOLD. So the converter side
  // stays in reset until the flag clears.
  assign reset_seen = stop_flag & (hold_count == '0) & change_settled & ch_in_reset;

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
    end else if (reset_seen) begin
      stop_flag <= 1'b0;
    end else if (idle_expired && !stop_flag) begin
      stop_flag <= 1'b1;
      hold_count <= HOLD_W'(STOP_SETTLE_CYCLES);
    end
  end

endmodule
