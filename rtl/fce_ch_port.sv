// Converter-side port logic

module fce_ch_port (
  input  logic        clk,
  input  logic        rst_ch_n,
  input  logic        in_valid,
  input  logic        in_full,
  output logic        overflow,
  input  logic        out_empty,
  input  logic [31:0] out_data,
  output logic        out_pop,
  output logic        ch_out_valid,
  output logic [31:0] ch_out_data
);

  // flag a dropped sample until the channel reset
  always_ff @(posedge clk or negedge rst_ch_n) begin
    if (!rst_ch_n) begin
      overflow <= 1'b0;
    end else if (in_valid && in_full) begin
      overflow <= 1'b1;
    end
  end

  // send one buffered sample per cycle
  assign out_pop = ~out_empty;

  always_ff @(posedge clk or negedge rst_ch_n) begin
    if (!rst_ch_n) begin
      ch_out_valid <= 1'b0;
      ch_out_data <= '0;
    end else begin
      ch_out_valid <= out_pop;
      if (out_pop) begin
        ch_out_data <= out_data;
      end
    end
  end

endmodule
