// Packet receiver

module fce_packet_rx
  import fce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [31:0]               pkt_data,
  input  logic                      pkt_valid,
  output logic                      pkt_ready,

  output logic [CHANNELS-1:0]       cfg_valid,
  output logic [7:0]                cfg_addr,
  output logic [31:0]               cfg_data,

  output logic                      coef_wr_req,
  output logic [6:0]                coef_wr_addr,
  output logic [47:0]               coef_wr_data,
  input  logic                      coef_wr_ack,

  output logic [NPATH*3-1:0]        path_profile,
  output logic [PROFILES*3-1:0]     prof_nd,
  output logic [PROFILES*3-1:0]     prof_ni,

  output logic                      seed_wr,
  output logic [1:0]                seed_ch,
  output logic                      seed_lane,
  output logic [95:0]               seed_data,

  output logic [CHANNELS-1:0]       ch_start,
  output logic [CHANNELS-1:0]       ch_gate_req
);

  logic [31:0] word;
  logic        word_valid;
  logic        blocked;
  logic        decode;
  logic        take_header;
  logic        take_data;
  logic        last_data;
  logic        coef_req_next;

  logic [1:0]  words_left;
  logic [3:0]  packet_type;
  logic [1:0]  packet_channel;
  logic [7:0]  packet_addr;
  logic [95:0] assembly;

  logic [3:0]  header_type;
  logic [1:0]  header_channel;
  logic [7:0]  header_addr;
  logic [2:0]  imm_low;
  logic [2:0]  imm_high;

  // header fields of the word in hand
  assign header_type = word[31:28];
  assign header_channel = word[27:26];
  assign header_addr = word[23:16];
  assign imm_low = word[2:0];
  assign imm_high = word[6:4];

  // decode stalls only behind a coefficient write that waits for the SRAM
  assign blocked = coef_wr_req & ~coef_wr_ack;
  assign decode = word_valid & ~blocked;
  assign take_header = decode & (words_left == 2'd0);
  assign take_data = decode & (words_left != 2'd0);
  assign last_data = take_data & (words_left == 2'd1);
  assign coef_req_next = blocked | (last_data & (packet_type == PKT_COEF));

  // Drive ready from a register: a word is accepted only in cycles with no write waiting,
  // so the word register is always emptied in the cycle that refills it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= ~coef_req_next;
    end
  end

  // input word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= (pkt_valid & pkt_ready) | (word_valid & blocked);
      if (pkt_valid & pkt_ready) begin
        word <= pkt_data;
      end
    end
  end

  // packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 2'd0;
      packet_type <= 4'd0;
      packet_channel <= 2'd0;
      packet_addr <= 8'd0;
    end else if (take_header) begin
      packet_type <= header_type;
      packet_channel <= header_channel;
      packet_addr <= header_addr;
      case (header_type)
        PKT_CFG: words_left <= 2'd1;
        PKT_COEF: words_left <= 2'd2;
        PKT_SEED: words_left <= 2'd3;
        default: words_left <= 2'd0;
      endcase
    end else if (take_data) begin
      words_left <= words_left - 2'd1;
    end
  end

  // collect data words, oldest in the upper bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (take_data & (packet_type != PKT_CFG)) begin
      assembly <= {assembly[63:0], word};
    end
  end

  // channel register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr <= 8'd0;
      cfg_data <= 32'd0;
    end else begin
      cfg_valid <= '0;
      if (last_data & (packet_type == PKT_CFG)) begin
        cfg_valid[packet_channel] <= 1'b1;
        cfg_addr <= packet_addr;
        cfg_data <= word;
      end
    end
  end

  // coefficient write request, held until the engine takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_req <= 1'b0;
      coef_wr_addr <= 7'd0;
    end else begin
      coef_wr_req <= coef_req_next;
      if (last_data & (packet_type == PKT_COEF)) begin
        coef_wr_addr <= packet_addr[6:0];
      end
    end
  end

  assign coef_wr_data = assembly[47:0];

  // seed write strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_wr <= 1'b0;
      seed_ch <= 2'd0;
      seed_lane <= 1'b0;
    end else begin
      seed_wr <= last_data & (packet_type == PKT_SEED);
      if (last_data & (packet_type == PKT_SEED)) begin
        seed_ch <= packet_channel;
        seed_lane <= packet_addr[0];
      end
    end
  end

  assign seed_data = assembly;

  // Write each profile through a constant slice. A slice at a variable offset becomes a shift by a
  // negative amount in the netlist, which Verilator evaluates wrongly when it simulates that netlist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_nd <= '0;
      prof_ni <= '0;
    end else begin
      for (int k = 0; k < PROFILES; k++) begin
        if (take_header & (header_type == PKT_PROFILE) & (header_addr[2:0] == 3'(k))) begin
          prof_nd[k*3 +: 3] <= (imm_low > 3'd4) ? 3'd4 : imm_low;
          prof_ni[k*3 +: 3] <= (imm_high > 3'd4) ? 3'd4 : imm_high;
        end
      end
    end
  end

  // path profile selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_profile <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PATHS; p++) begin
          if (take_header & (header_type == PKT_PATH_PROFILE) & (header_channel == 2'(c)) & (header_addr == 8'(p))) begin
            path_profile[(c*PATHS+p)*3 +: 3] <= imm_low;
          end
        end
      end
    end
  end

  // channel start and gate requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_start <= '0;
      ch_gate_req <= '0;
    end else if (take_header) begin
      if (header_type == PKT_START) begin
        ch_start[header_channel] <= 1'b1;
      end
      if (header_type == PKT_GATE) begin
        ch_gate_req[header_channel] <= imm_low[0];
      end
    end
  end

endmodule
