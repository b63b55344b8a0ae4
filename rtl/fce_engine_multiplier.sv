// Two-stage Booth multiplier

module fce_engine_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 18
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  input  logic                                negate,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int PRODUCT_W = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_W = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  // rows left after each level of 3:2 compression
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Each row is stored as its unsigned bits plus an inverted sign bit, so the
  // sign extensions of all rows collapse into this one constant.
  function automatic logic [PRODUCT_W-1:0] sign_constant();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total + (PRODUCT_W'(1) << (ROW_W + 2 * k));
    end
    return -total;
  endfunction

  logic signed [2*DIGITS-1:0]         b_extended;
  logic signed [ROW_W-1:0]            a_extended;
  logic [DIGITS-1:0]                  negative;
  logic [PRODUCT_W-1:0]               correction;
  logic [PRODUCT_W-1:0]               partial_sum;
  logic [PRODUCT_W-1:0]               partial_carry;

  assign b_extended = (2 * DIGITS)'(b);
  assign a_extended = ROW_W'(a);

  // Recode b into radix-4 digits and select the rows. Negating every digit
  // gives a times -b, which covers b = -2^(B_WIDTH-1) without a wider operand.
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]         window;
    logic               select_one;
    logic               select_two;
    logic [ROW_W-1:0]   magnitude;
    logic [ROW_W-1:0]   row_bits;

    if (k == 0) begin : g_first
      assign window = {b_extended[1:0], 1'b0};
    end else begin : g_next
      assign window = b_extended[2*k+1:2*k-1];
    end

    assign select_one = window[1] ^ window[0];
    assign select_two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative[k] = window[2] ^ negate;

    always_comb begin
      magnitude = '0;
      if (select_one) begin
        magnitude = a_extended;
      end else if (select_two) begin
        magnitude = a_extended <<< 1;
      end
    end

    assign row_bits = magnitude ^ {ROW_W{negative[k]}};
  end

  // add the negate bits and the sign constant as one extra row
  always_comb begin
    correction = sign_constant();
    for (int k = 0; k < DIGITS; k++) begin
      correction[2*k] = negative[k];
    end
  end

  // reduce the rows with 3:2 compressors
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][PRODUCT_W-1:0] row;

    if (level == 0) begin : g_rows
      for (genvar k = 0; k < DIGITS; k++) begin : g_row
        assign row[k] = PRODUCT_W'({~g_digit[k].row_bits[ROW_W-1], g_digit[k].row_bits}) << (2 * k);
      end
      assign row[DIGITS] = correction;
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [PRODUCT_W-1:0] x;
        logic [PRODUCT_W-1:0] y;
        logic [PRODUCT_W-1:0] z;
        assign x = g_level[level-1].row[3*group];
        assign y = g_level[level-1].row[3*group+1];
        assign z = g_level[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // stage 1: rows reduced to sum and carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= g_level[LEVELS].row[0];
      partial_carry <= g_level[LEVELS].row[1];
    end
  end

  // stage 2: carry-propagate add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= partial_sum + partial_carry;
    end
  end

endmodule
