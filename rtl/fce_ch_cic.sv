// Gain interpolators and tap gain

module fce_ch_cic
  import fce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_dp_n,
  input  logic                         sample_start,
  input  logic                         launch,
  input  logic                         sample_consume,
  input  logic                         sample_tick,
  input  logic                         stop_flag,
  input  logic [2:0]                   rate_l1,
  input  logic [2:0]                   rate_l2,
  input  logic [PATHS-1:0][GAIN_W-1:0] head_i,
  input  logic [PATHS-1:0][GAIN_W-1:0] head_q,
  input  logic [PATHS-1:0][3:0]        shift,
  input  logic [PATHS-1:0][GAIN_W-1:0] los_i,
  input  logic [PATHS-1:0][GAIN_W-1:0] los_q,
  output logic [PATHS-1:0]             pop,
  output logic                         tap_valid,
  output logic [PATH_BITS:0]           tap_item,
  output logic signed [GAIN_W-1:0]     tap
);

  localparam int ITEMS = 2 * PATHS;
  localparam int ITEM_W = PATH_BITS + 1;
  localparam int DIFF_W = GAIN_W + 1;
  localparam int SUM_W = GAIN_W + RATE_LOG_MAX + 1;

  logic                              consume;
  logic                              tick;

  logic                              g_valid;
  logic [ITEM_W-1:0]                 g_item;
  logic [PATH_BITS-1:0]              g_path;
  logic [GAIN_W-1:0]                 g_gain;

  logic                              a_valid;
  logic [ITEM_W-1:0]                 a_item;
  logic signed [GAIN_W-1:0]          a_gain;
  logic [ITEMS-1:0][GAIN_W-1:0]      gain_last;
  logic [ITEMS-1:0][DIFF_W-1:0]      diff_last;
  logic signed [DIFF_W-1:0]          a_d1;
  logic signed [DIFF_W:0]            a_d2;

  logic                              b_valid;
  logic [ITEM_W-1:0]                 b_item;
  logic signed [DIFF_W:0]            b_u;
  logic [ITEMS-1:0][DIFF_W-1:0]      s1;
  logic [ITEMS-1:0][SUM_W-1:0]       s2;
  logic signed [DIFF_W-1:0]          b_s1;
  logic signed [SUM_W-1:0]           b_s2;

  logic                              c_valid;
  logic [ITEM_W-1:0]                 c_item;
  logic signed [SUM_W-1:0]           c_s2;
  logic [ITEMS-1:0][GAIN_W-1:0]      out1_last;
  logic [ITEMS-1:0][DIFF_W-1:0]      e1_last;
  logic signed [GAIN_W-1:0]          c_o1;
  logic signed [DIFF_W-1:0]          c_e1;
  logic signed [DIFF_W:0]            c_e2;

  logic                              d_valid;
  logic [ITEM_W-1:0]                 d_item;
  logic [PATH_BITS-1:0]              d_path;
  logic signed [DIFF_W:0]            d_u;
  logic [ITEMS-1:0][DIFF_W-1:0]      t1;
  logic [ITEMS-1:0][SUM_W-1:0]       t2;
  logic signed [DIFF_W-1:0]          d_t1;
  logic signed [SUM_W-1:0]           d_t2;

  logic [PATHS-1:0][3:0]             start_shift;
  logic [PATHS-1:0][GAIN_W-1:0]      start_los_i;
  logic [PATHS-1:0][GAIN_W-1:0]      start_los_q;
  logic [PATHS-1:0][3:0]             held_shift;
  logic [PATHS-1:0][GAIN_W-1:0]      held_los_i;
  logic [PATHS-1:0][GAIN_W-1:0]      held_los_q;

  logic                              x_valid;
  logic [ITEM_W-1:0]                 x_item;
  logic signed [SUM_W-1:0]           x_value;
  logic [4:0]                        x_shift;
  logic signed [GAIN_W-1:0]          x_los;

  logic                              y_valid;
  logic [ITEM_W-1:0]                 y_item;
  logic signed [GAIN_W-1:0]          y_value;
  logic signed [GAIN_W-1:0]          y_los;
  logic signed [GAIN_W:0]            y_sum;

  // count items and hold the sample's flags
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      g_valid <= 1'b0;
      g_item <= '0;
      consume <= 1'b0;
      tick <= 1'b0;
    end else if (launch) begin
      g_valid <= 1'b1;
      g_item <= '0;
      consume <= sample_consume;
      tick <= sample_tick;
    end else if (g_valid) begin
      g_valid <= (g_item != ITEM_W'(ITEMS - 1));
      g_item <= (g_item == ITEM_W'(ITEMS - 1)) ? '0 : g_item + 1'b1;
    end
  end

  // fetch the buffered gain and pop it after the Q item
  assign g_path = g_item[ITEM_W-1:1];
  assign g_gain = g_item[0] ? head_q[g_path] : head_i[g_path];

  for (genvar p = 0; p < PATHS; p++) begin : g_pop
    assign pop[p] = g_valid & g_item[0] & consume & ~stop_flag & (g_path == PATH_BITS'(p));
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      a_valid <= 1'b0;
      a_item <= '0;
      a_gain <= '0;
    end else begin
      a_valid <= g_valid;
      a_item <= g_item;
      a_gain <= g_gain;
    end
  end

  // Each state array below turns by one entry per item, so that entry 0 always belongs to the
  // item in hand and no read multiplexer is needed.

  // comb of stage 1, on samples that consume a gain
  assign a_d1 = DIFF_W'(a_gain) - DIFF_W'($signed(gain_last[0]));
  assign a_d2 = (DIFF_W + 1)'(a_d1) - (DIFF_W + 1)'($signed(diff_last[0]));

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      gain_last <= '0;
      diff_last <= '0;
    end else if (a_valid) begin
      gain_last <= {consume ? a_gain : $signed(gain_last[0]), gain_last[ITEMS-1:1]};
      diff_last <= {consume ? a_d1 : $signed(diff_last[0]), diff_last[ITEMS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      b_valid <= 1'b0;
      b_item <= '0;
      b_u <= '0;
    end else begin
      b_valid <= a_valid;
      b_item <= a_item;
      b_u <= consume ? a_d2 : '0;
    end
  end

  // integrators of stage 1, once every R2 samples
  assign b_s1 = $signed(s1[0]) + DIFF_W'(b_u);
  assign b_s2 = $signed(s2[0]) + SUM_W'($signed(s1[0])) + SUM_W'(b_u);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      s1 <= '0;
      s2 <= '0;
    end else if (b_valid) begin
      s1 <= {tick ? b_s1 : $signed(s1[0]), s1[ITEMS-1:1]};
      s2 <= {tick ? b_s2 : $signed(s2[0]), s2[ITEMS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      c_valid <= 1'b0;
      c_item <= '0;
      c_s2 <= '0;
    end else begin
      c_valid <= b_valid;
      c_item <= b_item;
      c_s2 <= b_s2;
    end
  end

  // comb of stage 2 on the stage-1 output
  assign c_o1 = GAIN_W'(c_s2 >>> rate_l1);
  assign c_e1 = DIFF_W'(c_o1) - DIFF_W'($signed(out1_last[0]));
  assign c_e2 = (DIFF_W + 1)'(c_e1) - (DIFF_W + 1)'($signed(e1_last[0]));

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      out1_last <= '0;
      e1_last <= '0;
    end else if (c_valid) begin
      out1_last <= {tick ? c_o1 : $signed(out1_last[0]), out1_last[ITEMS-1:1]};
      e1_last <= {tick ? c_e1 : $signed(e1_last[0]), e1_last[ITEMS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      d_valid <= 1'b0;
      d_item <= '0;
      d_u <= '0;
    end else begin
      d_valid <= c_valid;
      d_item <= c_item;
      d_u <= tick ? c_e2 : '0;
    end
  end

  // integrators of stage 2, every sample
  assign d_path = d_item[ITEM_W-1:1];
  assign d_t1 = $signed(t1[0]) + DIFF_W'(d_u);
  assign d_t2 = $signed(t2[0]) + SUM_W'($signed(t1[0])) + SUM_W'(d_u);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      t1 <= '0;
      t2 <= '0;
    end else if (d_valid) begin
      t1 <= {d_t1, t1[ITEMS-1:1]};
      t2 <= {d_t2, t2[ITEMS-1:1]};
    end
  end

  // Take the path shifts and line-of-sight values at the start of the sample period and hand them
  // on at the launch, because the items of one sample reach the x stage after the next period has
  // started. One sample then uses one value of each, also across a root gate.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      start_shift <= '0;
      start_los_i <= '0;
      start_los_q <= '0;
    end else if (sample_start) begin
      start_shift <= shift;
      start_los_i <= los_i;
      start_los_q <= los_q;
    end
  end

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      held_shift <= '0;
      held_los_i <= '0;
      held_los_q <= '0;
    end else if (launch) begin
      held_shift <= start_shift;
      held_los_i <= start_los_i;
      held_los_q <= start_los_q;
    end
  end

  // fetch the path's shift and line-of-sight value
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      x_valid <= 1'b0;
      x_item <= '0;
      x_value <= '0;
      x_shift <= '0;
      x_los <= '0;
    end else begin
      x_valid <= d_valid;
      x_item <= d_item;
      x_value <= d_t2;
      x_shift <= 5'(rate_l2) + 5'(held_shift[d_path]);
      x_los <= d_item[0] ? held_los_q[d_path] : held_los_i[d_path];
    end
  end

  // Shift by L2 and the path shift at once; the stage-2 output fits 18 bits before the path shift.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      y_valid <= 1'b0;
      y_item <= '0;
      y_value <= '0;
      y_los <= '0;
    end else begin
      y_valid <= x_valid;
      y_item <= x_item;
      y_value <= GAIN_W'(x_value >>> x_shift);
      y_los <= x_los;
    end
  end

  // add line of sight and saturate
  assign y_sum = (GAIN_W + 1)'(y_value) + (GAIN_W + 1)'(y_los);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      tap_valid <= 1'b0;
      tap_item <= '0;
      tap <= '0;
    end else begin
      tap_valid <= y_valid;
      tap_item <= y_item;
      if (y_sum[GAIN_W] != y_sum[GAIN_W-1]) begin
        tap <= {y_sum[GAIN_W], {(GAIN_W - 1){~y_sum[GAIN_W]}}};
      end else begin
        tap <= y_sum[GAIN_W-1:0];
      end
    end
  end

endmodule
