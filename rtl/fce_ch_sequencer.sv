// Sample period sequencer

module fce_ch_sequencer
  import fce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_dp_n,
  input  logic                   ctl_run,
  input  logic                   in_empty,
  input  logic                   gains_ready,
  input  logic                   out_room,
  input  logic [2:0]             rate_l1,
  input  logic [2:0]             rate_l2,
  output logic                   start,
  output logic                   fetch_valid,
  output logic [PATH_BITS:0]     fetch_item,
  output logic                   cic_launch,
  output logic                   sample_consume,
  output logic                   sample_tick
);

  localparam int ITEMS = 2 * PATHS;
  localparam int SLOT_W = $clog2(SAMPLE_CYCLES);
  localparam int PHASE_W = RATE_LOG_MAX;

  // The interpolators start one slot before the gain of path 0 I is due at their input, so that
  // their tap gains meet the Farrow outputs of the same path at the complex multiplier.
  localparam int LAUNCH_SLOT = 7;

  logic               run;
  logic [SLOT_W-1:0]  slot;
  logic [PHASE_W-1:0] phase_low;
  logic [PHASE_W-1:0] phase_high;
  logic [PHASE_W-1:0] mask_low;
  logic [PHASE_W-1:0] mask_high;
  logic               consume_due;
  logic               tick_due;

  // register the run level
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      run <= 1'b0;
    end else begin
      run <= ctl_run;
    end
  end

  // find the sample's phase within R2 and within R1
  assign mask_low = PHASE_W'((1 << rate_l2) - 1);
  assign mask_high = PHASE_W'((1 << rate_l1) - 1);
  assign tick_due = (phase_low == '0);
  assign consume_due = tick_due & (phase_high == '0);

  // start a period
  assign start = (slot == '0) & run & ~in_empty & out_room & (gains_ready | ~consume_due);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      slot <= '0;
    end else if (start) begin
      slot <= SLOT_W'(1);
    end else if (slot == SLOT_W'(SAMPLE_CYCLES - 1)) begin
      slot <= '0;
    end else if (slot != '0) begin
      slot <= slot + 1'b1;
    end
  end

  // advance the phases once per sample
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      phase_low <= '0;
      phase_high <= '0;
      sample_consume <= 1'b0;
      sample_tick <= 1'b0;
    end else if (start) begin
      phase_low <= (phase_low + 1'b1) & mask_low;
      if (phase_low == mask_low) begin
        phase_high <= (phase_high + 1'b1) & mask_high;
      end
      sample_consume <= consume_due;
      sample_tick <= tick_due;
    end
  end

  // issue one item per cycle, I before Q, path 0 first
  assign fetch_valid = start | ((slot != '0) & (slot < SLOT_W'(ITEMS)));
  assign fetch_item = fetch_valid ? (PATH_BITS + 1)'(slot) : '0;
  assign cic_launch = (slot == SLOT_W'(LAUNCH_SLOT));

endmodule
