// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  // Control outputs are checked from this many rising edges of their own clock after rst_n falls
  localparam int SETTLE_EDGES = 2;
  localparam real RESET_AT = 150.3;
  localparam real RESET_LENGTH = 1000.0;
  localparam real END_AT = 20000.0;
  localparam int OUTPUTS = 13;

  logic clk_core = 1'b0;
  logic clk_ch0 = 1'b0;
  logic clk_ch1 = 1'b0;
  logic clk_ch2 = 1'b0;
  logic clk_ch3 = 1'b0;
  logic clk_bus = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [31:0] pkt_data = '0;
  logic pkt_valid = 1'b0;
  logic pkt_ready;
  logic [7:0] pkt_status;
  logic [31:0] ch0_in_data = '0;
  logic [31:0] ch1_in_data = '0;
  logic [31:0] ch2_in_data = '0;
  logic [31:0] ch3_in_data = '0;
  logic ch0_in_valid = 1'b0;
  logic ch1_in_valid = 1'b0;
  logic ch2_in_valid = 1'b0;
  logic ch3_in_valid = 1'b0;
  logic [31:0] ch0_out_data;
  logic [31:0] ch1_out_data;
  logic [31:0] ch2_out_data;
  logic [31:0] ch3_out_data;
  logic ch0_out_valid;
  logic ch1_out_valid;
  logic ch2_out_valid;
  logic ch3_out_valid;
  logic [127:0] cap_in_data = '0;
  logic cap_in_valid = 1'b0;
  logic [127:0] cap_out_data;
  logic cap_out_valid;

  logic reset_seen = 1'b0;
  logic traffic = 1'b0;
  int core_edges = 0;
  int ch0_edges = 0;
  int ch1_edges = 0;
  int ch2_edges = 0;
  int ch3_edges = 0;
  int bus_edges = 0;
  int scan_edges = 0;
  int checks [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  string names [OUTPUTS];
  int failures;

  // Clocks, all running through the reset, at unrelated phases
  always #3.571 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #12.5 clk_ch0 = ~clk_ch0;
  end
  initial begin
    #4.1;
    forever #20.0 clk_ch1 = ~clk_ch1;
  end
  initial begin
    #7.7;
    forever #50.0 clk_ch2 = ~clk_ch2;
  end
  initial begin
    #2.9;
    forever #15.5 clk_ch3 = ~clk_ch3;
  end
  initial begin
    #0.6;
    forever #5.0 clk_bus = ~clk_bus;
  end
  initial begin
    #3.3;
    forever #20.0 clk_scan = ~clk_scan;
  end

  erie_fce dut (
    .clk_core(clk_core),
    .clk_ch0(clk_ch0),
    .clk_ch1(clk_ch1),
    .clk_ch2(clk_ch2),
    .clk_ch3(clk_ch3),
    .clk_bus(clk_bus),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_status(pkt_status),
    .ch0_in_data(ch0_in_data),
    .ch0_in_valid(ch0_in_valid),
    .ch0_out_data(ch0_out_data),
    .ch0_out_valid(ch0_out_valid),
    .ch1_in_data(ch1_in_data),
    .ch1_in_valid(ch1_in_valid),
    .ch1_out_data(ch1_out_data),
    .ch1_out_valid(ch1_out_valid),
    .ch2_in_data(ch2_in_data),
    .ch2_in_valid(ch2_in_valid),
    .ch2_out_data(ch2_out_data),
    .ch2_out_valid(ch2_out_valid),
    .ch3_in_data(ch3_in_data),
    .ch3_in_valid(ch3_in_valid),
    .ch3_out_data(ch3_out_data),
    .ch3_out_valid(ch3_out_valid),
    .cap_in_data(cap_in_data),
    .cap_in_valid(cap_in_valid),
    .cap_out_data(cap_out_data),
    .cap_out_valid(cap_out_valid)
  );

  // Count each clock's rising edges since the reset was asserted
  always @(negedge rst_n) reset_seen = 1'b1;
  always @(posedge clk_core) if (reset_seen) core_edges++;
  always @(posedge clk_ch0) if (reset_seen) ch0_edges++;
  always @(posedge clk_ch1) if (reset_seen) ch1_edges++;
  always @(posedge clk_ch2) if (reset_seen) ch2_edges++;
  always @(posedge clk_ch3) if (reset_seen) ch3_edges++;
  always @(posedge clk_bus) if (reset_seen) bus_edges++;
  always @(posedge clk_scan) if (reset_seen) scan_edges++;

  // Record one sample of an output; known is 0 when any bit is X or Z
  task automatic sample(input int index, input logic known);
    checks[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Control outputs, mid-cycle of their clock
  always @(negedge clk_core) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(0, ^pkt_ready !== 1'bx);
      sample(1, ^pkt_status !== 1'bx);
    end
  end
  always @(negedge clk_ch0) if (ch0_edges >= SETTLE_EDGES) sample(2, ^ch0_out_valid !== 1'bx);
  always @(negedge clk_ch1) if (ch1_edges >= SETTLE_EDGES) sample(3, ^ch1_out_valid !== 1'bx);
  always @(negedge clk_ch2) if (ch2_edges >= SETTLE_EDGES) sample(4, ^ch2_out_valid !== 1'bx);
  always @(negedge clk_ch3) if (ch3_edges >= SETTLE_EDGES) sample(5, ^ch3_out_valid !== 1'bx);
  always @(negedge clk_bus) if (bus_edges >= SETTLE_EDGES) sample(6, ^cap_out_valid !== 1'bx);
  always @(negedge clk_scan) if (scan_edges >= SETTLE_EDGES) sample(7, ^scan_out !== 1'bx);

  // Data outputs, while their valid is high
  always @(negedge clk_ch0) if (ch0_out_valid === 1'b1) sample(8, ^ch0_out_data !== 1'bx);
  always @(negedge clk_ch1) if (ch1_out_valid === 1'b1) sample(9, ^ch1_out_data !== 1'bx);
  always @(negedge clk_ch2) if (ch2_out_valid === 1'b1) sample(10, ^ch2_out_data !== 1'bx);
  always @(negedge clk_ch3) if (ch3_out_valid === 1'b1) sample(11, ^ch3_out_data !== 1'bx);
  always @(negedge clk_bus) if (cap_out_valid === 1'b1) sample(12, ^cap_out_data !== 1'bx);

  // Input traffic once the reset is released
  always @(posedge clk_ch0) begin
    ch0_in_valid <= traffic && ($urandom % 3 == 0);
    ch0_in_data <= $urandom;
  end
  always @(posedge clk_ch1) begin
    ch1_in_valid <= traffic && ($urandom % 2 == 0);
    ch1_in_data <= $urandom;
  end
  always @(posedge clk_ch2) begin
    ch2_in_valid <= traffic;
    ch2_in_data <= $urandom;
  end
  always @(posedge clk_ch3) begin
    ch3_in_valid <= traffic && ($urandom % 3 == 0);
    ch3_in_data <= $urandom;
  end
  always @(posedge clk_bus) begin
    cap_in_valid <= traffic && ($urandom % 2 == 0);
    cap_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // Send one packet word, holding it until pkt_ready takes it
  task automatic send(input logic [31:0] word);
    pkt_data <= word;
    pkt_valid <= 1'b1;
    do @(posedge clk_core); while (pkt_ready !== 1'b1);
    pkt_valid <= 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [1:0] channel, input logic [7:0] addr,
                                         input logic [15:0] imm);
    return {kind, channel, 2'b00, addr, imm};
  endfunction

  initial begin
    names[0] = "pkt_ready";
    names[1] = "pkt_status";
    names[2] = "ch0_out_valid";
    names[3] = "ch1_out_valid";
    names[4] = "ch2_out_valid";
    names[5] = "ch3_out_valid";
    names[6] = "cap_out_valid";
    names[7] = "scan_out";
    names[8] = "ch0_out_data";
    names[9] = "ch1_out_data";
    names[10] = "ch2_out_data";
    names[11] = "ch3_out_data";
    names[12] = "cap_out_data";
    for (int index = 0; index < OUTPUTS; index++) begin
      checks[index] = 0;
      unknown[index] = 0;
    end

    // Assert the chip reset with every clock running, then release it off any edge
    $display("four state: clocks running, rst_n asserted at %0.1f ns for %0.1f ns", RESET_AT, RESET_LENGTH);
    $display("four state: control outputs checked from %0d rising edges of their own clock after rst_n falls",
             SETTLE_EDGES);
    #(RESET_AT);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    $display("four state: rst_n released at %0.1f ns", $realtime);
    traffic = 1'b1;

    // Load every coefficient word, with a unit gain in sections 0 and 4 of profile 0
    @(posedge clk_core);
    for (int address = 0; address < 128; address++) begin
      send(header(4'd2, 2'd0, 8'(address), 16'd0));
      send((address == 0 || address == 8) ? 32'h0000_4000 : 32'd0);
      send(32'd0);
    end
    $display("four state: coefficients loaded at %0.1f ns", $realtime);

    // One Doppler and one interpolator section, a line-of-sight gain on every path, then start
    send(header(4'd3, 2'd0, 8'd0, 16'h0011));
    for (int channel = 0; channel < 4; channel++) begin
      for (int path = 0; path < 4; path++) begin
        send(header(4'd1, 2'(channel), 8'h20 + 8'(path), 16'd0));
        send(32'h0000_4000);
      end
      send(header(4'd6, 2'(channel), 8'd0, 16'd0));
    end
    $display("four state: channels started at %0.1f ns", $realtime);

    #(END_AT - $realtime);

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checks[index] == 0) begin
        $display("four state: %-13s FAIL, never checked (its valid never rose)", names[index]);
        failures++;
      end else if (unknown[index] > 0) begin
        $display("four state: %-13s FAIL, X or Z in %0d of %0d checks, first at %0.1f ns", names[index],
                 unknown[index], checks[index], first_unknown[index]);
        failures++;
      end else begin
        $display("four state: %-13s known in all %0d checks", names[index], checks[index]);
      end
    end
    if (failures > 0) begin
      $display("four state: simulation FAIL, %0d of %0d outputs", failures, OUTPUTS);
      $fatal(1);
    end
    $display("four state: simulation PASS, %0d outputs", OUTPUTS);
    $finish;
  end

endmodule
