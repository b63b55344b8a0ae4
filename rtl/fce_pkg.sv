// ERIE-FCE shared parameters

package fce_pkg;

  // channel and path counts
  localparam int PATHS = 4;
  localparam int CHANNELS = 4;
  localparam int NPATH = CHANNELS * PATHS;
  localparam int PATH_BITS = 3;
  localparam int GP_BITS = 5;
  localparam int SAMPLE_CYCLES = 2 * PATHS + 4;

  // scan
  localparam int SCAN_CHAINS = 4;

  // profiles and sections
  localparam int PROFILES = 8;
  localparam int MAX_SECTIONS = 4;

  // data widths
  localparam int SAMPLE_W = 16;
  localparam int GAIN_W = 18;
  localparam int STATE_W = 24;
  localparam int COEF_W = 18;
  localparam int ACC_W = 48;
  localparam int FRAC_W = 12;

  // delay line
  localparam int MAX_DELAY = 1020;

  // packet types
  localparam logic [3:0] PKT_CFG = 4'd1;
  localparam logic [3:0] PKT_COEF = 4'd2;
  localparam logic [3:0] PKT_PROFILE = 4'd3;
  localparam logic [3:0] PKT_PATH_PROFILE = 4'd4;
  localparam logic [3:0] PKT_SEED = 4'd5;
  localparam logic [3:0] PKT_START = 4'd6;
  localparam logic [3:0] PKT_GATE = 4'd7;

  // channel register map
  localparam logic [7:0] CFG_DELAY = 8'h00;
  localparam logic [7:0] CFG_SHIFT = 8'h10;
  localparam logic [7:0] CFG_LOS_I = 8'h20;
  localparam logic [7:0] CFG_LOS_Q = 8'h30;
  localparam logic [7:0] CFG_RATE = 8'h40;

  // interpolation factors as log2, each clamped to this range
  localparam int RATE_LOG_MIN = 3;
  localparam int RATE_LOG_MAX = 5;

  // clock stop detection in core cycles
  localparam int STOP_IDLE_CYCLES = 20;
  localparam int RESTART_HOLD = 40;
  // A stop flag that sets holds at least this long, so that a clk_ch edge seen after it was
  // sampled with the flag set: an edge takes at most five core cycles to show as a delayed toggle
  // change, and its u_sync_stop stage needs less than one more.
  localparam int STOP_SETTLE_CYCLES = 6;

  // gate sequencing wait in core cycles
  localparam int GATE_WAIT = 4;

  // default noise seed
  function automatic logic [95:0] default_seed(input int channel, input int lane);
    logic [15:0] upper;
    upper = 16'hACE1 ^ {12'd0, channel[1:0], lane[0], 1'b1};
    return {upper, 80'h5A5A_3C3C_9696_0F0F_1234};
  endfunction

endpackage
