// Complex tap gain and path sum

module fce_ch_tap_sum
  import fce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_dp_n,
  input  logic signed [SAMPLE_W-1:0] sample,
  input  logic                       tap_valid,
  input  logic [PATH_BITS:0]         tap_item,
  input  logic signed [GAIN_W-1:0]   tap,
  output logic                       out_valid,
  output logic [31:0]                out_data
);

  localparam int TERM_W = GAIN_W + SAMPLE_W + 1;
  localparam int ACC_SUM_W = TERM_W + $clog2(PATHS);
  localparam int ROUND_W = ACC_SUM_W - 16;

  logic signed [SAMPLE_W-1:0]  sample_last;
  logic signed [GAIN_W-1:0]    tap_last;
  logic                        load;
  logic                        first;
  logic                        last;

  logic                        op_valid;
  logic                        op_comp;
  logic                        op_first;
  logic                        op_last;
  logic signed [GAIN_W-1:0]    op_gain1;
  logic signed [GAIN_W:0]      op_gain2;
  logic signed [SAMPLE_W-1:0]  op_sample1;
  logic signed [SAMPLE_W-1:0]  op_sample2;
  logic signed [8:0]           sample1_low;
  logic signed [8:0]           sample2_low;
  logic signed [7:0]           sample1_high;
  logic signed [7:0]           sample2_high;

  logic                        pp_valid;
  logic                        pp_comp;
  logic                        pp_first;
  logic                        pp_last;
  logic signed [GAIN_W+7:0]    pp1_high;
  logic signed [GAIN_W+8:0]    pp1_low;
  logic signed [GAIN_W+8:0]    pp2_high;
  logic signed [GAIN_W+9:0]    pp2_low;
  logic signed [TERM_W-1:0]    term_sum;

  logic                        term_valid;
  logic                        term_comp;
  logic                        term_first;
  logic                        term_last;
  logic signed [TERM_W-1:0]    term;

  logic signed [ACC_SUM_W-1:0] acc_new;
  logic signed [ACC_SUM_W-1:0] acc_recent;
  logic signed [ACC_SUM_W-1:0] acc_older;
  logic                        acc_done;

  logic                        round_valid;
  logic signed [ROUND_W-1:0]   round_i;
  logic signed [ROUND_W-1:0]   round_q;
  logic signed [SAMPLE_W-1:0]  out_i;
  logic signed [SAMPLE_W-1:0]  out_q;

  // keep the I value of the path while its Q value arrives
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      sample_last <= '0;
      tap_last <= '0;
    end else begin
      sample_last <= sample;
      tap_last <= tap;
    end
  end

  // With both components in hand, load gi*fi and -gq*fq for the I term, then swap the samples
  // and negate back for the Q term gi*fq + gq*fi.
  assign load = tap_valid & tap_item[0];
  assign first = (tap_item[PATH_BITS:1] == '0);
  assign last = (tap_item[PATH_BITS:1] == PATH_BITS'(PATHS - 1));

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      op_valid <= 1'b0;
      op_comp <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_gain1 <= '0;
      op_gain2 <= '0;
      op_sample1 <= '0;
      op_sample2 <= '0;
    end else if (load) begin
      op_valid <= 1'b1;
      op_comp <= 1'b0;
      op_first <= first;
      op_last <= last;
      op_gain1 <= tap_last;
      op_gain2 <= -(GAIN_W + 1)'(tap);
      op_sample1 <= sample_last;
      op_sample2 <= sample;
    end else if (op_valid && !op_comp) begin
      op_comp <= 1'b1;
      op_gain2 <= -op_gain2;
      op_sample1 <= op_sample2;
      op_sample2 <= op_sample1;
    end else begin
      op_valid <= 1'b0;
    end
  end

  // split each sample into a signed high and an unsigned low byte
  assign sample1_high = op_sample1[15:8];
  assign sample2_high = op_sample2[15:8];
  assign sample1_low = $signed({1'b0, op_sample1[7:0]});
  assign sample2_low = $signed({1'b0, op_sample2[7:0]});

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      pp_valid <= 1'b0;
      pp_comp <= 1'b0;
      pp_first <= 1'b0;
      pp_last <= 1'b0;
      pp1_high <= '0;
      pp1_low <= '0;
      pp2_high <= '0;
      pp2_low <= '0;
    end else begin
      pp_valid <= op_valid;
      pp_comp <= op_comp;
      pp_first <= op_first;
      pp_last <= op_last;
      pp1_high <= (GAIN_W + 8)'(op_gain1) * (GAIN_W + 8)'(sample1_high);
      pp1_low <= (GAIN_W + 9)'(op_gain1) * (GAIN_W + 9)'(sample1_low);
      pp2_high <= (GAIN_W + 9)'(op_gain2) * (GAIN_W + 9)'(sample2_high);
      pp2_low <= (GAIN_W + 10)'(op_gain2) * (GAIN_W + 10)'(sample2_low);
    end
  end

  // add the partial products of both multiplies
  assign term_sum = (TERM_W'(pp1_high) <<< 8) + TERM_W'(pp1_low) + (TERM_W'(pp2_high) <<< 8) + TERM_W'(pp2_low);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      term_valid <= 1'b0;
      term_comp <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term <= '0;
    end else begin
      term_valid <= pp_valid;
      term_comp <= pp_comp;
      term_first <= pp_first;
      term_last <= pp_last;
      term <= term_sum;
    end
  end

  // One adder serves both sums. The two registers swap on every term, and the older one always
  // holds the sum that the incoming term belongs to.
  assign acc_new = (term_first ? '0 : acc_older) + ACC_SUM_W'(term);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      acc_recent <= '0;
      acc_older <= '0;
      acc_done <= 1'b0;
    end else begin
      if (term_valid) begin
        acc_recent <= acc_new;
        acc_older <= acc_recent;
      end
      acc_done <= term_valid & term_comp & term_last;
    end
  end

  // round at bit 15
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      round_valid <= 1'b0;
      round_i <= '0;
      round_q <= '0;
    end else begin
      round_valid <= acc_done;
      round_i <= acc_older[ACC_SUM_W-1:16] + ROUND_W'(acc_older[15]);
      round_q <= acc_recent[ACC_SUM_W-1:16] + ROUND_W'(acc_recent[15]);
    end
  end

  // saturate to 16 bits and push
  assign out_i = saturate(round_i);
  assign out_q = saturate(round_q);

  function automatic logic signed [SAMPLE_W-1:0] saturate(input logic signed [ROUND_W-1:0] value);
    if (value > ROUND_W'(32767)) begin
      return 16'sh7fff;
    end
    if (value < -ROUND_W'(32768)) begin
      return 16'sh8000;
    end
    return value[SAMPLE_W-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= round_valid;
      out_data <= {out_i, out_q};
    end
  end

endmodule
