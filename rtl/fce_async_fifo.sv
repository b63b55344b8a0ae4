// Asynchronous elastic buffer

module fce_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [3:0]       wr_level,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 8;
  localparam int ADDR_W = 3;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR_W:0]  wr_bin;
  logic [ADDR_W:0]  wr_bin_next;
  logic [ADDR_W:0]  wr_gray;
  logic [ADDR_W:0]  rd_gray_at_wr;
  logic [ADDR_W:0]  rd_bin;
  logic [ADDR_W:0]  rd_bin_next;
  logic [ADDR_W:0]  rd_gray;
  logic [ADDR_W:0]  wr_gray_at_rd;
  logic             write;
  logic             read;

  // advance the write pointer
  assign write = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // store the sample
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (write) begin
      memory[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  // bring the read pointer over
  fce_sync #(
    .WIDTH(ADDR_W + 1)
  ) u_sync_rd_pointer (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // full when the pointers differ only in the two top Gray bits
  assign wr_full = (wr_gray == {~rd_gray_at_wr[ADDR_W:ADDR_W-1], rd_gray_at_wr[ADDR_W-2:0]});

  // count the words the writer cannot yet reuse
  always_comb begin
    logic [ADDR_W:0] rd_bin_at_wr;
    rd_bin_at_wr[ADDR_W] = rd_gray_at_wr[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      rd_bin_at_wr[i] = rd_bin_at_wr[i + 1] ^ rd_gray_at_wr[i];
    end
    wr_level = wr_bin - rd_bin_at_wr;
  end

  // advance the read pointer
  assign read = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // bring the write pointer over
  fce_sync #(
    .WIDTH(ADDR_W + 1)
  ) u_sync_wr_pointer (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  // empty when the pointers match
  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_data = memory[rd_bin[ADDR_W-1:0]];

endmodule
