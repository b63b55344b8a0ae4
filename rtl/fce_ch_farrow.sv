// Cubic Farrow interpolator

module fce_ch_farrow
  import fce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_dp_n,
  input  logic signed [SAMPLE_W-1:0] tap_a,
  input  logic signed [SAMPLE_W-1:0] tap_b,
  input  logic signed [SAMPLE_W-1:0] tap_c,
  input  logic signed [SAMPLE_W-1:0] tap_e,
  input  logic [FRAC_W-1:0]          tap_frac,
  output logic signed [SAMPLE_W-1:0] result
);

  // Reciprocal of 6 in Q16, split into a high and a low byte for the two multiplier stages.
  localparam logic signed [7:0] SIXTH_HIGH = 8'sd42;
  localparam logic signed [9:0] SIXTH_LOW = 10'sd171;

  logic signed [18:0] v3_sum;
  logic signed [19:0] v2_sum;
  logic signed [19:0] v1_sum;
  logic signed [18:0] v0_sum;

  logic signed [18:0] v3_1;
  logic signed [19:0] v2_1;
  logic signed [19:0] v1_1;
  logic signed [18:0] v0_1;
  logic [FRAC_W-1:0]  frac_1;

  logic signed [25:0] high_2;
  logic signed [25:0] low_2;
  logic signed [19:0] v2_2;
  logic signed [19:0] v1_2;
  logic signed [18:0] v0_2;
  logic [FRAC_W-1:0]  frac_2;

  logic signed [32:0] h2_sum;
  logic signed [20:0] h2_3;
  logic signed [19:0] v1_3;
  logic signed [18:0] v0_3;
  logic [FRAC_W-1:0]  frac_3;

  logic signed [27:0] high_4;
  logic signed [27:0] low_4;
  logic signed [19:0] v1_4;
  logic signed [18:0] v0_4;
  logic [FRAC_W-1:0]  frac_4;

  logic signed [34:0] h1_sum;
  logic signed [21:0] h1_5;
  logic signed [18:0] v0_5;
  logic [FRAC_W-1:0]  frac_5;

  logic signed [28:0] high_6;
  logic signed [28:0] low_6;
  logic signed [18:0] v0_6;

  logic signed [35:0] h0_sum;
  logic signed [21:0] h0_7;

  logic signed [29:0] high_8;
  logic signed [31:0] low_8;

  logic signed [37:0] scaled_sum;
  logic signed [21:0] scaled_9;

  logic signed [6:0]  frac_high_1;
  logic signed [6:0]  frac_low_1;
  logic signed [6:0]  frac_high_3;
  logic signed [6:0]  frac_low_3;
  logic signed [6:0]  frac_high_5;
  logic signed [6:0]  frac_low_5;

  // Lagrange sub-filters, scaled by 6, each at the width that holds its range
  assign v3_sum = 19'(tap_e) - 19'(tap_a) + 19'sd3 * (19'(tap_b) - 19'(tap_c));
  assign v2_sum = 20'sd3 * (20'(tap_a) + 20'(tap_c)) - 20'sd6 * 20'(tap_b);
  assign v1_sum = 20'sd6 * 20'(tap_c) - 20'sd2 * 20'(tap_a) - 20'sd3 * 20'(tap_b) - 20'(tap_e);
  assign v0_sum = 19'sd6 * 19'(tap_b);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      v3_1 <= '0;
      v2_1 <= '0;
      v1_1 <= '0;
      v0_1 <= '0;
      frac_1 <= '0;
    end else begin
      v3_1 <= v3_sum;
      v2_1 <= v2_sum;
      v1_1 <= v1_sum;
      v0_1 <= v0_sum;
      frac_1 <= tap_frac;
    end
  end

  // multiply v3 by the fraction in two partial products
  assign frac_high_1 = $signed({1'b0, frac_1[11:6]});
  assign frac_low_1 = $signed({1'b0, frac_1[5:0]});

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      high_2 <= '0;
      low_2 <= '0;
      v2_2 <= '0;
      v1_2 <= '0;
      v0_2 <= '0;
      frac_2 <= '0;
    end else begin
      high_2 <= 26'(v3_1) * 26'(frac_high_1);
      low_2 <= 26'(v3_1) * 26'(frac_low_1);
      v2_2 <= v2_1;
      v1_2 <= v1_1;
      v0_2 <= v0_1;
      frac_2 <= frac_1;
    end
  end

  // h2 = v2 + (v3 * mu >>> 12), with v2 moved above the fraction bits so that one add does it
  assign h2_sum = (33'(v2_2) <<< 12) + (33'(high_2) <<< 6) + 33'(low_2);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      h2_3 <= '0;
      v1_3 <= '0;
      v0_3 <= '0;
      frac_3 <= '0;
    end else begin
      h2_3 <= 21'(h2_sum >>> 12);
      v1_3 <= v1_2;
      v0_3 <= v0_2;
      frac_3 <= frac_2;
    end
  end

  // multiply h2 by the fraction
  assign frac_high_3 = $signed({1'b0, frac_3[11:6]});
  assign frac_low_3 = $signed({1'b0, frac_3[5:0]});

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      high_4 <= '0;
      low_4 <= '0;
      v1_4 <= '0;
      v0_4 <= '0;
      frac_4 <= '0;
    end else begin
      high_4 <= 28'(h2_3) * 28'(frac_high_3);
      low_4 <= 28'(h2_3) * 28'(frac_low_3);
      v1_4 <= v1_3;
      v0_4 <= v0_3;
      frac_4 <= frac_3;
    end
  end

  // h1 = v1 + (h2 * mu >>> 12)
  assign h1_sum = (35'(v1_4) <<< 12) + (35'(high_4) <<< 6) + 35'(low_4);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      h1_5 <= '0;
      v0_5 <= '0;
      frac_5 <= '0;
    end else begin
      h1_5 <= 22'(h1_sum >>> 12);
      v0_5 <= v0_4;
      frac_5 <= frac_4;
    end
  end

  // multiply h1 by the fraction
  assign frac_high_5 = $signed({1'b0, frac_5[11:6]});
  assign frac_low_5 = $signed({1'b0, frac_5[5:0]});

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      high_6 <= '0;
      low_6 <= '0;
      v0_6 <= '0;
    end else begin
      high_6 <= 29'(h1_5) * 29'(frac_high_5);
      low_6 <= 29'(h1_5) * 29'(frac_low_5);
      v0_6 <= v0_5;
    end
  end

  // h0 = v0 + (h1 * mu >>> 12)
  assign h0_sum = (36'(v0_6) <<< 12) + (36'(high_6) <<< 6) + 36'(low_6);

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      h0_7 <= '0;
    end else begin
      h0_7 <= 22'(h0_sum >>> 12);
    end
  end

  // scale by 10923 / 65536 in two partial products
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      high_8 <= '0;
      low_8 <= '0;
    end else begin
      high_8 <= 30'(h0_7) * 30'(SIXTH_HIGH);
      low_8 <= 32'(h0_7) * 32'(SIXTH_LOW);
    end
  end

  // round at bit 15
  assign scaled_sum = (38'(high_8) <<< 8) + 38'(low_8) + 38'sd32768;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      scaled_9 <= '0;
    end else begin
      scaled_9 <= 22'(scaled_sum >>> 16);
    end
  end

  // saturate to 16 bits
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      result <= '0;
    end else if (scaled_9 > 22'sd32767) begin
      result <= 16'sh7fff;
    end else if (scaled_9 < -22'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= scaled_9[15:0];
    end
  end

endmodule
