// ERIE-FCE top-level testbench

`timescale 1ns/1ps

module erie_fce_tb;

  import fce_pkg::*;
  import fce_model_pkg::*;

  // clock periods in ns
  localparam real CH_FAST_NS = 25.0;
  localparam real CH_SLOW_NS = 100.0;
  localparam real BUS_NS = 10.0;
  localparam real SCAN_NS = 40.0;

  // sustained rate in samples per microsecond
  localparam real RATE_MSPS = 140.0 / SAMPLE_CYCLES;

  // input frame in clk_ch cycles, 7 samples at 40 MHz
  localparam int FRAME = 2 * SAMPLE_CYCLES;

  // limits from the requirements
  localparam int STOP_DETECT_LIMIT = 32;
  localparam int RESTART_OUTPUT_LIMIT = 64;

  // overflow flag rules
  localparam int OVERFLOW_CLEAR = 0;
  localparam int OVERFLOW_EITHER = 1;
  localparam int OVERFLOW_SET = 2;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_ch [CHANNELS];
  logic         clk_bus = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  wire  [3:0]   scan_out;
  logic [31:0]  pkt_data = 32'd0;
  logic         pkt_valid = 1'b0;
  wire          pkt_ready;
  wire  [7:0]   pkt_status;
  logic [31:0]  ch_in_data [CHANNELS];
  logic         ch_in_valid [CHANNELS];
  wire  [31:0]  ch_out_data [CHANNELS];
  wire          ch_out_valid [CHANNELS];
  logic [127:0] cap_in_data = 128'd0;
  logic         cap_in_valid = 1'b0;
  wire  [127:0] cap_out_data;
  wire          cap_out_valid;

  erie_fce dut (
    .clk_core(clk_core),
    .clk_ch0(clk_ch[0]),
    .clk_ch1(clk_ch[1]),
    .clk_ch2(clk_ch[2]),
    .clk_ch3(clk_ch[3]),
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
    .ch0_in_data(ch_in_data[0]),
    .ch0_in_valid(ch_in_valid[0]),
    .ch0_out_data(ch_out_data[0]),
    .ch0_out_valid(ch_out_valid[0]),
    .ch1_in_data(ch_in_data[1]),
    .ch1_in_valid(ch_in_valid[1]),
    .ch1_out_data(ch_out_data[1]),
    .ch1_out_valid(ch_out_valid[1]),
    .ch2_in_data(ch_in_data[2]),
    .ch2_in_valid(ch_in_valid[2]),
    .ch2_out_data(ch_out_data[2]),
    .ch2_out_valid(ch_out_valid[2]),
    .ch3_in_data(ch_in_data[3]),
    .ch3_in_valid(ch_in_valid[3]),
    .ch3_out_data(ch_out_data[3]),
    .ch3_out_valid(ch_out_valid[3]),
    .cap_in_data(cap_in_data),
    .cap_in_valid(cap_in_valid),
    .cap_out_data(cap_out_data),
    .cap_out_valid(cap_out_valid)
  );

  // run control
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 7.142;
  int unsigned errors = 0;
  bit          checking = 1'b0;
  longint      core_cycles = 0;
  fce_model    model;

  // channel clocks
  real         ch_period [CHANNELS] = '{default: CH_FAST_NS};
  bit          ch_hold_request [CHANNELS];
  bit          ch_hold_level [CHANNELS];
  bit          ch_running [CHANNELS];
  int unsigned ch_rises [CHANNELS];
  realtime     rise_ring [CHANNELS][256];
  realtime     rise_time [CHANNELS];
  longint      rise_core [CHANNELS];

  // channel inputs
  bit          in_enable [CHANNELS];
  bit          in_hold [CHANNELS];
  int          per_frame [CHANNELS];
  int          frame_position [CHANNELS];
  int          burst_left [CHANNELS];
  int          burst_index [CHANNELS];
  int          offer_budget [CHANNELS];
  bit          loud_input [CHANNELS];
  int unsigned offered [CHANNELS];
  bit [31:0]   held [CHANNELS][$];
  int unsigned held_rise [CHANNELS][$];
  bit [31:0]   expected [CHANNELS][$];
  realtime     expected_time [CHANNELS][$];

  // channel outputs
  bit          resolve_mode [CHANNELS];
  bit          collect_mode [CHANNELS];
  bit [31:0]   observed [CHANNELS][$];
  bit          gated_quiet [CHANNELS];
  bit          awaiting_first [CHANNELS];
  int unsigned restart_rise [CHANNELS];
  int unsigned status_stop_rise [CHANNELS];
  realtime     status_stop_time [CHANNELS];
  bit          reset_bound [CHANNELS];
  int unsigned outputs [CHANNELS];
  int unsigned matched [CHANNELS];
  int unsigned mismatched [CHANNELS];
  int unsigned out_index [CHANNELS];
  int unsigned full_scale [CHANNELS];
  int unsigned restarts [CHANNELS];
  realtime     max_latency [CHANNELS];
  int          max_restart_cycles [CHANNELS];
  bit          record_times = 1'b0;
  realtime     match_times [CHANNELS][$];

  // torn-sample watch
  localparam int TORN_BOTH = 0;
  localparam int TORN_OLD = 1;
  localparam int TORN_NEW = 2;
  localparam int TORN_FIRST = 3;
  bit          torn_watch [CHANNELS];
  fce_model    model_old [CHANNELS];
  fce_model    model_first [CHANNELS];
  fce_model    model_new [CHANNELS];
  bit [31:0]   expected_old [CHANNELS][$];
  bit [31:0]   expected_first [CHANNELS][$];
  bit [31:0]   expected_new [CHANNELS][$];
  int          torn_class [CHANNELS][$];
  int          torn_stage [CHANNELS];
  int unsigned torn_samples [CHANNELS];
  int unsigned torn_telling [CHANNELS];

  // flags, inputs and outputs of a restart-stop trial
  bit          restart_watch [CHANNELS];
  int unsigned restart_first_rise [CHANNELS];
  realtime     flag_rise_times [CHANNELS][$];
  realtime     flag_fall_times [CHANNELS][$];
  int unsigned flag_fall_rise [CHANNELS];
  bit          run_open [CHANNELS];
  int unsigned release_rise [CHANNELS];
  int unsigned run_accepted [CHANNELS];
  realtime     held_time [CHANNELS][$];
  realtime     observed_time [CHANNELS][$];

  // output edge monitor
  bit          edge_watch [CHANNELS];
  int unsigned edge_changes [CHANNELS];
  int unsigned edge_misses [CHANNELS];

  // status flags
  bit          stop_allowed [CHANNELS];
  bit          stop_until_clear [CHANNELS];
  int          overflow_rule [CHANNELS];
  bit          status_stop [CHANNELS];
  bit          status_overflow [CHANNELS];
  bit          stop_seen [CHANNELS];
  bit          clear_seen [CHANNELS];
  longint      stop_shown_cycle [CHANNELS];
  realtime     clear_time [CHANNELS];
  int          stop_run_length [CHANNELS];
  int          stop_length [CHANNELS];
  int          max_detect_cycles [CHANNELS];
  int unsigned rises_at_release [CHANNELS];

  // stop-restart tallies
  int unsigned stops [CHANNELS];
  int unsigned pauses [CHANNELS];
  int unsigned gates [CHANNELS];
  int unsigned paired_stops [CHANNELS];
  int unsigned job_stops [CHANNELS];
  int unsigned second_stops [CHANNELS];
  int unsigned fast_restarts [CHANNELS];
  int unsigned slow_restarts [CHANNELS];
  int unsigned new_rate_restarts [CHANNELS];
  int unsigned period_picks [CHANNELS];

  // first new gain after the chip reset, in core cycles from the release
  bit          first_gain_watch = 1'b0;
  longint      first_in_cycle [CHANNELS][$];
  longint      first_out_cycle [CHANNELS][$];

  // capture bus
  bit          capture_enable = 1'b0;
  int          capture_pattern = 0;
  int unsigned capture_checked = 0;
  logic [1:0]  bus_reset_shadow = 2'b00;
  logic        stage1_valid = 1'b0;
  logic        stage2_valid = 1'b0;
  logic [127:0] stage1_data = 128'd0;
  logic [127:0] stage2_data = 128'd0;
  wire         bus_reset_n_shadow = bus_reset_shadow[1];

  // core reset as the top's synchronizer releases it
  logic [1:0]  core_reset_shadow = 2'b00;

  // packet port
  class packet_item;
    bit [31:0] words[$];
  endclass

  packet_item  packet_queue[$];
  int          packet_word = 0;
  int unsigned packets_posted = 0;
  int unsigned packets_retired = 0;
  bit          background_packets = 1'b0;

  // coefficient writes with the next word already taken, by the number of cycles pkt_ready stays low
  longint      coef_last_cycle = -10;
  bit          coef_watch = 1'b0;
  int          coef_low = 0;
  int unsigned coef_stalls [4];

  // reset bookkeeping
  realtime     reset_release_time = 0;
  longint      release_core_cycle = 0;
  bit          first_word_pending = 1'b0;
  int unsigned resets = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      clk_ch[c] = 1'b0;
      ch_in_data[c] = 32'd0;
      ch_in_valid[c] = 1'b0;
      ch_period[c] = CH_FAST_NS;
      ch_hold_request[c] = 1'b0;
      ch_hold_level[c] = 1'b0;
      ch_running[c] = 1'b1;
      ch_rises[c] = 0;
      rise_time[c] = 0;
      rise_core[c] = 0;
      for (int i = 0; i < 256; i++) begin
        rise_ring[c][i] = 0;
      end
      in_enable[c] = 1'b0;
      in_hold[c] = 1'b0;
      per_frame[c] = 7;
      frame_position[c] = 0;
      burst_left[c] = 0;
      burst_index[c] = 0;
      offer_budget[c] = -1;
      loud_input[c] = 1'b0;
      offered[c] = 0;
      resolve_mode[c] = 1'b0;
      collect_mode[c] = 1'b0;
      gated_quiet[c] = 1'b0;
      awaiting_first[c] = 1'b0;
      restart_rise[c] = 0;
      status_stop_rise[c] = 0;
      status_stop_time[c] = 0;
      reset_bound[c] = 1'b0;
      outputs[c] = 0;
      matched[c] = 0;
      mismatched[c] = 0;
      out_index[c] = 0;
      full_scale[c] = 0;
      restarts[c] = 0;
      max_latency[c] = 0;
      max_restart_cycles[c] = 0;
      stop_allowed[c] = 1'b1;
      stop_until_clear[c] = 1'b0;
      overflow_rule[c] = OVERFLOW_CLEAR;
      status_stop[c] = 1'b0;
      status_overflow[c] = 1'b0;
      stop_seen[c] = 1'b0;
      clear_seen[c] = 1'b0;
      stop_shown_cycle[c] = 0;
      clear_time[c] = 0;
      stop_run_length[c] = 0;
      stop_length[c] = 0;
      max_detect_cycles[c] = 0;
      rises_at_release[c] = 0;
      stops[c] = 0;
      pauses[c] = 0;
      gates[c] = 0;
      paired_stops[c] = 0;
      job_stops[c] = 0;
      second_stops[c] = 0;
      fast_restarts[c] = 0;
      slow_restarts[c] = 0;
      new_rate_restarts[c] = 0;
      period_picks[c] = 0;
      torn_watch[c] = 1'b0;
      torn_stage[c] = 0;
      torn_samples[c] = 0;
      torn_telling[c] = 0;
      edge_watch[c] = 1'b0;
      edge_changes[c] = 0;
      edge_misses[c] = 0;
      restart_watch[c] = 1'b0;
      restart_first_rise[c] = 0;
      flag_fall_rise[c] = 0;
      run_open[c] = 1'b0;
      release_rise[c] = 0;
      run_accepted[c] = 0;
    end
  end

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (errors == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic string iq(bit [31:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[31:16]), $signed(sample[15:0]));
  endfunction

  // Clocks

  initial begin
    #(1.0 + $urandom_range(0, 7000) / 1000.0);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    core_cycles++;
  end

  initial begin
    #($urandom_range(0, 10000) / 1000.0);
    forever begin
      #(BUS_NS / 2.0);
      clk_bus = ~clk_bus;
    end
  end

  initial begin
    #($urandom_range(0, 40000) / 1000.0);
    forever begin
      #(SCAN_NS / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // A channel clock stops at the requested level and restarts on release, at the new period.
  for (genvar g = 0; g < CHANNELS; g++) begin : gen_channel
    initial begin
      #(1.0 + $urandom_range(0, 25000) / 1000.0);
      forever begin
        #(ch_period[g] / 2.0);
        if (ch_hold_request[g] && clk_ch[g] == ch_hold_level[g]) begin
          ch_running[g] = 1'b0;
          wait (!ch_hold_request[g]);
          ch_running[g] = 1'b1;
        end
        clk_ch[g] = ~clk_ch[g];
        if (clk_ch[g]) begin
          ch_rises[g]++;
          rise_ring[g][ch_rises[g] % 256] = $realtime;
          rise_time[g] = $realtime;
          rise_core[g] = core_cycles;
        end
      end
    end

    // drive inputs and check outputs away from the rising edge
    always @(negedge clk_ch[g]) begin
      check_output(g);
      drive_input(g);
    end

    // outputs move only with a clk_ch rising edge
    always @(ch_out_valid[g] or ch_out_data[g]) begin
      if (edge_watch[g] && rst_n && ch_running[g]) begin
        edge_changes[g]++;
        if ($realtime != rise_time[g]) begin
          edge_misses[g]++;
          fail($sformatf("ch%0d: ch%0d_out_valid %b, ch%0d_out_data %h at %0.3f ns, %0.3f ns after the last clk_ch%0d rising edge",
                         g, g, ch_out_valid[g], g, ch_out_data[g], $realtime, $realtime - rise_time[g], g));
        end
      end
    end

    // clk_ch rising edges counted when pkt_status shows a stop
    always @(posedge pkt_status[g]) begin
      status_stop_rise[g] = ch_rises[g];
      status_stop_time[g] = $realtime;
      if (restart_watch[g]) begin
        restart_flag_rise(g);
      end
    end

    always @(negedge pkt_status[g]) begin
      if (restart_watch[g]) begin
        restart_flag_fall(g);
      end
    end

    // choose the input for the next falling edge
    always @(posedge clk_ch[g]) begin
      if (restart_watch[g]) begin
        restart_offer(g);
      end
    end
  end

  // Reset shadows

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_shadow <= 2'b00;
    end else begin
      core_reset_shadow <= {core_reset_shadow[0], 1'b1};
    end
  end

  always @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      bus_reset_shadow <= 2'b00;
    end else begin
      bus_reset_shadow <= {bus_reset_shadow[0], 1'b1};
    end
  end

  // Capture bus reference and check

  always @(posedge clk_bus or negedge bus_reset_n_shadow) begin
    if (!bus_reset_n_shadow) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= cap_in_valid;
      stage1_data <= cap_in_data;
      stage2_valid <= stage1_valid;
      stage2_data <= stage1_data;
    end
  end

  always @(negedge clk_bus) begin
    if (checking) begin
      if (cap_out_valid !== stage2_valid) begin
        fail($sformatf("cap_out_valid is %b, expected %b", cap_out_valid, stage2_valid));
      end else if (stage2_valid && cap_out_data !== stage2_data) begin
        fail($sformatf("cap_out_data is %h, expected %h", cap_out_data, stage2_data));
      end else if (stage2_valid) begin
        capture_checked++;
      end
    end
    drive_capture();
  end

  function automatic void drive_capture();
    bit valid;
    case (capture_pattern)
      0: valid = ($urandom_range(0, 1) == 1);
      1: valid = 1'b1;
      2: valid = ~cap_in_valid;
      3: valid = ($urandom_range(0, 7) == 0);
      default: valid = 1'b0;
    endcase
    cap_in_valid = capture_enable && valid;
    cap_in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Packet port driver

  // Words are driven on the falling edge and ready is sampled just before the rising edge.
  initial begin
    forever begin
      @(negedge clk_core);
      if (packet_queue.size() > 0) begin
        pkt_valid = 1'b1;
        pkt_data = packet_queue[0].words[packet_word];
      end else begin
        pkt_valid = 1'b0;
      end
      #(core_period / 2.0 - 0.05);
      if (checking && !core_reset_shadow[1] && pkt_ready !== 1'b0) begin
        fail("pkt_ready is not low while the core reset is asserted");
      end
      if (checking && core_reset_shadow[1] && $isunknown(pkt_ready)) begin
        fail("pkt_ready is unknown");
      end
      watch_coef_stall();
      if (pkt_valid && pkt_ready === 1'b1 && packet_queue.size() > 0) begin
        if (core_cycles == coef_last_cycle + 1) begin
          coef_watch = 1'b1;
          coef_low = 0;
        end
        if (first_word_pending) begin
          first_word_pending = 1'b0;
          $display("%0.3f ns: first packet word after the reset taken on core edge %0d after the release",
                   $realtime, core_cycles - release_core_cycle + 1);
        end
        packet_word++;
        if (packet_word == packet_queue[0].words.size()) begin
          if (packet_queue[0].words[0][31:28] == PKT_COEF) begin
            coef_last_cycle = core_cycles;
          end
          model.packet(packet_queue[0].words);
          void'(packet_queue.pop_front());
          packet_word = 0;
          packets_retired++;
        end
      end
    end
  end

  // count the cycles that pkt_ready stays low behind a coefficient write with the next word taken
  function automatic void watch_coef_stall();
    if (!coef_watch || core_cycles < coef_last_cycle + 2) begin
      return;
    end
    if (pkt_ready === 1'b0) begin
      coef_low++;
      return;
    end
    coef_watch = 1'b0;
    if (coef_low < 4) begin
      coef_stalls[coef_low]++;
    end
  endfunction

  function automatic int unsigned post(bit [31:0] words[$]);
    packet_item item = new();
    item.words = words;
    packet_queue.push_back(item);
    packets_posted++;
    return packets_posted;
  endfunction

  task automatic wait_packets(int unsigned ticket);
    realtime deadline = $realtime + 40000.0;
    while (packets_retired < ticket) begin
      @(negedge clk_core);
      if ($realtime > deadline) begin
        fail("packet port stalled");
        return;
      end
    end
  endtask

  task automatic send(bit [31:0] words[$]);
    int unsigned ticket = post(words);
    wait_packets(ticket);
  endtask

  function automatic bit [31:0] header(logic [3:0] kind, int channel, int address, int immediate);
    return {kind, 2'(channel), 2'b00, 8'(address), 16'(immediate)};
  endfunction

  function automatic int unsigned post_cfg(int channel, int address, bit [31:0] data);
    return post('{header(PKT_CFG, channel, address, 0), data});
  endfunction

  // Fields that the packet format leaves unused carry random bits, which must be ignored.
  function automatic int unsigned post_start(int channel);
    return post('{header(PKT_START, channel, 0, $urandom())});
  endfunction

  function automatic int unsigned post_gate(int channel, bit gated);
    return post('{header(PKT_GATE, channel, 0, {15'($urandom()), gated})});
  endfunction

  function automatic int unsigned post_seed(int channel, int lane, bit [95:0] value);
    return post('{header(PKT_SEED, channel, lane, 0), value[95:64], value[63:32], value[31:0]});
  endfunction

  function automatic int unsigned post_profile(int profile, int sections_doppler, int sections_interp);
    return post('{header(PKT_PROFILE, 0, profile, {9'($urandom()), 3'(sections_interp), 1'($urandom()), 3'(sections_doppler)})});
  endfunction

  function automatic int unsigned post_path_profile(int channel, int path, int profile);
    return post('{header(PKT_PATH_PROFILE, channel, path, {13'($urandom()), 3'(profile)})});
  endfunction

  function automatic int unsigned post_coef(int address, bit [47:0] value);
    return post('{header(PKT_COEF, 0, address, 0), {16'($urandom()), value[47:32]}, value[31:0]});
  endfunction

  function automatic bit [31:0] delay_word(int delay, int fraction);
    return {4'($urandom()), 12'(fraction), 6'($urandom()), 10'(delay)};
  endfunction

  function automatic bit [31:0] rate_word(int log_r1, int log_r2);
    return {25'($urandom()), 3'(log_r2), 1'($urandom()), 3'(log_r1)};
  endfunction

  // Channel inputs

  // Position 0 is always a slot, so input starts on the first edge after it is enabled.
  function automatic bit slot(int position, int count);
    return (position * count) % FRAME < count;
  endfunction

  function automatic int pattern_for(real period);
    int count = $rtoi(FRAME * RATE_MSPS * period / 1000.0 + 1.0e-6);
    if (count > FRAME) count = FRAME;
    if (count < 1) count = 1;
    return count;
  endfunction

  function automatic bit [31:0] random_sample();
    int i_part;
    int q_part;
    if ($urandom_range(0, 15) == 0) begin
      return $urandom();
    end
    i_part = int'($urandom_range(0, 16383)) - 8192;
    q_part = int'($urandom_range(0, 16383)) - 8192;
    return {i_part[15:0], q_part[15:0]};
  endfunction

  // Reset bursts carry distinct values inside the range where the Farrow output equals its input.
  function automatic bit [31:0] burst_sample(int channel, int index);
    int i_part = -6000 + 97 * index + 11 * channel;
    int q_part = 3000 - 131 * index - 7 * channel + resets;
    return {i_part[15:0], q_part[15:0]};
  endfunction

  function automatic void accept(int c, bit [31:0] sample, realtime sent);
    expected[c].push_back(model.push_sample(c, sample));
    if (torn_watch[c]) begin
      expected_old[c].push_back(model_old[c].push_sample(c, sample));
      expected_new[c].push_back(model_new[c].push_sample(c, sample));
      if (model_first[c] != null) begin
        expected_first[c].push_back(model_first[c].push_sample(c, sample));
      end
    end
    expected_time[c].push_back(sent);
    if (first_gain_watch) begin
      first_in_cycle[c].push_back(core_cycles - release_core_cycle);
    end
  endfunction

  function automatic void offer(int c, bit [31:0] sample);
    ch_in_valid[c] = 1'b1;
    ch_in_data[c] = sample;
    offered[c]++;
    if (in_hold[c]) begin
      held[c].push_back(sample);
      held_rise[c].push_back(ch_rises[c] + 1);
      if (restart_watch[c]) begin
        held_time[c].push_back($realtime);
      end
    end else begin
      accept(c, sample, $realtime);
    end
  endfunction

  function automatic void drive_input(int c);
    ch_in_valid[c] = 1'b0;
    frame_position[c] = (frame_position[c] + 1) % FRAME;
    if (!rst_n) begin
      return;
    end
    if (burst_left[c] > 0) begin
      burst_left[c]--;
      offer(c, burst_sample(c, burst_index[c]));
      burst_index[c]++;
    end else if (in_enable[c] && offer_budget[c] != 0 && slot(frame_position[c], per_frame[c])) begin
      offer(c, loud_input[c] ? $urandom() : random_sample());
      if (offer_budget[c] > 0) begin
        offer_budget[c]--;
      end
    end
  endfunction

  // accept count held samples from first, drop the rest
  function automatic void release_held(int c, int first, int count);
    for (int i = first; i < held[c].size() && i < first + count; i++) begin
      accept(c, held[c][i], $realtime);
    end
    held[c].delete();
    held_rise[c].delete();
    in_hold[c] = 1'b0;
  endfunction

  function automatic void flush(int c);
    expected[c].delete();
    expected_time[c].delete();
    expected_old[c].delete();
    expected_first[c].delete();
    expected_new[c].delete();
    held[c].delete();
    held_rise[c].delete();
    observed[c].delete();
    out_index[c] = 0;
  endfunction

  // Channel outputs

  function automatic void compare(int c, bit [31:0] got);
    bit [31:0] want;
    realtime sent;
    bit good;
    if (expected[c].size() == 0) begin
      fail($sformatf("ch%0d: unexpected output %s", c, iq(got)));
      return;
    end
    want = expected[c].pop_front();
    sent = expected_time[c].pop_front();
    if (first_gain_watch) begin
      first_out_cycle[c].push_back(core_cycles - release_core_cycle);
    end
    if (torn_watch[c] && expected_old[c].size() > 0) begin
      good = compare_torn(c, got);
    end else begin
      good = (got === want);
      if (!good) begin
        fail($sformatf("ch%0d: output %0d after the last reset is %s, model gives %s",
                       c, out_index[c], iq(got), iq(want)));
      end
    end
    if (!good) begin
      mismatched[c]++;
    end else begin
      matched[c]++;
      if (got[31:16] == 16'h7fff || got[31:16] == 16'h8000 || got[15:0] == 16'h7fff || got[15:0] == 16'h8000) begin
        full_scale[c]++;
      end
      if ($realtime - sent > max_latency[c]) begin
        max_latency[c] = $realtime - sent;
      end
      if (record_times) begin
        match_times[c].push_back($realtime);
      end
    end
    out_index[c]++;
  endfunction

  // Accept an output only if it equals the model with every old register value or with every new one,
  // and once a sample has taken the new values, hold every later sample to them. Where two packets
  // write, the model with only the first write is a third stage between the two; a sample with the
  // second write but not the first matches none of the three.
  function automatic bit compare_torn(int c, bit [31:0] got);
    bit [31:0] stages [3];
    bit        staged = model_first[c] != null;
    int        stage = -1;
    int        behind = -1;
    stages[0] = expected_old[c].pop_front();
    stages[2] = expected_new[c].pop_front();
    stages[1] = staged ? expected_first[c].pop_front() : stages[2];
    torn_samples[c]++;
    if (stages[0] != stages[2]) begin
      torn_telling[c]++;
    end

    // lowest stage at or above the last one reached
    for (int s = 2; s >= 0; s--) begin
      if ((s != 1 || staged) && got === stages[s]) begin
        if (s >= torn_stage[c]) begin
          stage = s;
        end else if (behind < 0) begin
          behind = s;
        end
      end
    end

    if (stage < 0 && behind < 0) begin
      torn_class[c].push_back(-1);
      if (staged) begin
        fail($sformatf("ch%0d: output %0d after the last reset is %h %s, torn: the model gives %h %s with the old registers, %h %s with the first write only and %h %s with both",
                       c, out_index[c], got, iq(got), stages[0], iq(stages[0]), stages[1], iq(stages[1]),
                       stages[2], iq(stages[2])));
      end else begin
        fail($sformatf("ch%0d: output %0d after the last reset is %h %s, torn: the model gives %h %s with the old registers and %h %s with the new",
                       c, out_index[c], got, iq(got), stages[0], iq(stages[0]), stages[2], iq(stages[2])));
      end
      return 1'b0;
    end

    if (got === stages[2]) begin
      torn_class[c].push_back(stages[0] == stages[2] ? TORN_BOTH : TORN_NEW);
    end else if (stage == 1 || behind == 1) begin
      torn_class[c].push_back(TORN_FIRST);
    end else begin
      torn_class[c].push_back(TORN_OLD);
    end
    if (stage < 0) begin
      fail($sformatf("ch%0d: output %0d after the last reset is %h, the sample of %s, after a sample that took %s (new gives %h)",
                     c, out_index[c], got, behind == 0 ? "the old registers" : "the first write only",
                     torn_stage[c] == 2 ? "the new ones" : "the first write", stages[2]));
      return 1'b0;
    end
    torn_stage[c] = stage;
    return 1'b1;
  endfunction

  function automatic void check_output(int c);
    bit [31:0] got;
    int cycles;
    if (!checking) begin
      return;
    end
    if (!rst_n) begin
      if (ch_out_valid[c] !== 1'b0) begin
        fail($sformatf("ch%0d_out_valid is %b during chip reset", c, ch_out_valid[c]));
      end
      return;
    end
    if ($isunknown(ch_out_valid[c])) begin
      fail($sformatf("ch%0d_out_valid is unknown", c));
      return;
    end
    if (!ch_out_valid[c]) begin
      return;
    end
    got = ch_out_data[c];
    outputs[c]++;
    if (reset_bound[c] && ch_rises[c] >= status_stop_rise[c] + 3) begin
      fail($sformatf("ch%0d: output %s on clk_ch rising edge %0d after pkt_status[%0d] rose at %0.3f ns, after the converter reset",
                     c, iq(got), ch_rises[c] - status_stop_rise[c], c, status_stop_time[c]));
      return;
    end
    if (awaiting_first[c]) begin
      awaiting_first[c] = 1'b0;
      cycles = ch_rises[c] - restart_rise[c];
      if (cycles > max_restart_cycles[c]) begin
        max_restart_cycles[c] = cycles;
      end
      if (cycles > RESTART_OUTPUT_LIMIT) begin
        fail($sformatf("ch%0d: first output %0d clk_ch cycles after the restart", c, cycles));
      end
    end
    if (gated_quiet[c]) begin
      fail($sformatf("ch%0d: output %s while the channel is gated", c, iq(got)));
    end
    if (resolve_mode[c]) begin
      observed[c].push_back(got);
      resolve_burst(c);
      return;
    end
    if (collect_mode[c]) begin
      observed[c].push_back(got);
      if (restart_watch[c]) begin
        observed_time[c].push_back($realtime);
      end
      return;
    end
    compare(c, got);
  endfunction

  // The reset test sets path 0 to a unit line-of-sight tap with no delay and every other tap to zero,
  // so output 1 after the reset equals the first accepted input.
  function automatic void resolve_burst(int c);
    int first = -1;
    int early;
    int late;
    realtime accepted_at;
    realtime window_start;
    realtime window_end;
    int unsigned rise;
    bit [31:0] pending[$];
    if (observed[c].size() < 2) begin
      return;
    end
    for (int i = 0; i < held[c].size(); i++) begin
      if (held[c][i] == observed[c][1]) begin
        first = i;
        break;
      end
    end
    resolve_mode[c] = 1'b0;
    if (first < 0) begin
      fail($sformatf("ch%0d: output 1 after reset %s is none of the offered inputs", c, iq(observed[c][1])));
      first = 0;
    end else begin
      // count the rising edges between the flag release window and the accepting edge
      accepted_at = rise_ring[c][held_rise[c][first] % 256];
      window_start = clear_time[c] - 4.0 * core_period;
      window_end = clear_time[c] - 0.5 * core_period;
      early = 0;
      late = 0;
      rise = held_rise[c][first] - 1;
      while (rise > 0 && rise_ring[c][rise % 256] > window_start && early < 8) begin
        early++;
        if (rise_ring[c][rise % 256] > window_end) begin
          late++;
        end
        rise--;
      end
      $display("%0.3f ns: ch%0d first accepted input is burst word %0d of %0d, taken at %0.3f ns, clk_ch edge %0d to %0d after the stop flag cleared",
               $realtime, c, first, held[c].size(), accepted_at, late + 1, early + 1);
      if (first == 0) begin
        fail($sformatf("ch%0d: the first burst word was accepted, so the burst did not start inside the reset", c));
      end
      if (late > 2 || early < 2) begin
        fail($sformatf("ch%0d: first input accepted %0d to %0d clk_ch edges after the stop flag cleared, expected the third edge",
                       c, late + 1, early + 1));
      end
    end
    release_held(c, first, held[c].size());
    pending = observed[c];
    observed[c].delete();
    foreach (pending[i]) begin
      compare(c, pending[i]);
    end
  endfunction

  // Status monitor

  always @(negedge clk_core) begin
    if (checking && rst_n && core_reset_shadow[1]) begin
      sample_status();
    end
  end

  function automatic void sample_status();
    logic [7:0] status = pkt_status;
    if ($isunknown(status)) begin
      fail($sformatf("pkt_status is %b", status));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (status[c]) begin
        if (!status_stop[c]) begin
          stop_shown_cycle[c] = core_cycles;
          stop_run_length[c] = 0;
          if (!stop_allowed[c]) begin
            fail($sformatf("ch%0d: stop flag set on a running channel", c));
          end
        end
        stop_seen[c] = 1'b1;
        stop_run_length[c]++;
      end else if (status_stop[c]) begin
        clear_seen[c] = 1'b1;
        clear_time[c] = $realtime - core_period / 2.0;
        stop_length[c] = stop_run_length[c];
        // The toggle flop leaves reset on the second clk_ch edge and flips on the third.
        if (stop_until_clear[c]) begin
          stop_until_clear[c] = 1'b0;
          stop_allowed[c] = 1'b0;
          if (ch_rises[c] - rises_at_release[c] < 3) begin
            fail($sformatf("ch%0d: stop flag cleared %0d clk_ch edges after the chip reset, before a toggle could be seen",
                           c, ch_rises[c] - rises_at_release[c]));
          end
        end
      end
      status_stop[c] = status[c];
      case (overflow_rule[c])
        OVERFLOW_CLEAR: begin
          if (status[4 + c]) begin
            fail($sformatf("ch%0d: input overflow flag set", c));
            overflow_rule[c] = OVERFLOW_EITHER;
          end
        end
        OVERFLOW_SET: begin
          if (!status[4 + c]) begin
            fail($sformatf("ch%0d: input overflow flag cleared without a channel reset", c));
            overflow_rule[c] = OVERFLOW_EITHER;
          end
        end
        default: begin
        end
      endcase
      status_overflow[c] = status[4 + c];
    end
  endfunction

  // Waits

  task automatic wait_rises(int c, int count);
    int unsigned target = ch_rises[c] + count;
    realtime deadline = $realtime + (count + 2) * 110.0;
    while (ch_rises[c] < target) begin
      #5;
      if ($realtime > deadline) begin
        fail($sformatf("ch%0d: clock not running", c));
        return;
      end
    end
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_outputs(int c, int count);
    int unsigned target = matched[c] + mismatched[c] + count;
    realtime deadline = $realtime + count * 2.0 * FRAME * ch_period[c] / per_frame[c] + 20000.0;
    while (matched[c] + mismatched[c] < target) begin
      #50;
      if ($realtime > deadline) begin
        fail($sformatf("ch%0d: %0d outputs missing", c, target - matched[c] - mismatched[c]));
        return;
      end
    end
  endtask

  task automatic wait_drain(int c);
    realtime deadline = $realtime + 20000.0;
    while (expected[c].size() > 0 || held[c].size() > 0) begin
      #50;
      if ($realtime > deadline) begin
        fail($sformatf("ch%0d: %0d outputs did not arrive", c, expected[c].size()));
        flush(c);
        return;
      end
    end
  endtask

  task automatic wait_stop_shown(int c, int limit);
    int count = 0;
    while (!stop_seen[c] && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (!stop_seen[c]) begin
      fail($sformatf("ch%0d: stop flag not shown within %0d core cycles", c, limit));
    end
  endtask

  task automatic wait_clear_shown(int c, int limit);
    int count = 0;
    while (!clear_seen[c] && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (!clear_seen[c]) begin
      fail($sformatf("ch%0d: stop flag not cleared within %0d core cycles", c, limit));
    end
  endtask

  // Chip reset

  task automatic reset_assert();
    rst_n = 1'b0;
    resets++;
    $display("%0.3f ns: chip reset asserted", $realtime);
    background_packets = 1'b0;
    packets_retired += packet_queue.size();
    packet_queue.delete();
    packet_word = 0;
    coef_watch = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      flush(c);
      in_enable[c] = 1'b0;
      in_hold[c] = 1'b0;
      burst_left[c] = 0;
      resolve_mode[c] = 1'b0;
      gated_quiet[c] = 1'b0;
      awaiting_first[c] = 1'b0;
      restart_watch[c] = 1'b0;
      stop_allowed[c] = 1'b1;
      stop_until_clear[c] = 1'b1;
      stop_seen[c] = 1'b0;
      clear_seen[c] = 1'b0;
      status_stop[c] = 1'b0;
      overflow_rule[c] = OVERFLOW_CLEAR;
    end
    model.chip_reset();
  endtask

  // Release the reset away from core and bus edges, so that the shadows count edges as the synchronizers do.
  task automatic reset_release();
    @(negedge clk_bus);
    #(1.0 + $urandom_range(0, 2000) / 1000.0);
    while (!clk_core_edge_clear()) begin
      #0.4;
    end
    rst_n = 1'b1;
    reset_release_time = $realtime;
    release_core_cycle = core_cycles;
    first_word_pending = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      rises_at_release[c] = ch_rises[c];
    end
    $display("%0.3f ns: chip reset released", $realtime);
  endtask

  realtime last_core_edge = 0;

  always @(posedge clk_core or negedge clk_core) begin
    last_core_edge = $realtime;
  end

  function automatic bit clk_core_edge_clear();
    realtime since = $realtime - last_core_edge;
    return since > 0.3 && since < core_period / 2.0 - 0.3;
  endfunction

  task automatic wait_running_after_reset(int c);
    wait_clear_shown(c, 400);
  endtask

  task automatic wait_all_running();
    fork
      wait_running_after_reset(0);
      wait_running_after_reset(1);
      wait_running_after_reset(2);
      wait_running_after_reset(3);
    join
    fork
      wait_rises(0, 4);
      wait_rises(1, 4);
      wait_rises(2, 4);
      wait_rises(3, 4);
    join
  endtask

  // Leave shift mode only once rst_n is low. Every synchronized reset then falls after the random
  // start, before the first clock edge, so no flop of a netlist or of the RTL keeps its start value.
  task automatic power_on_reset();
    #1;
    reset_assert();
    #0.5;
    test_mode = 1'b0;
    $display("%0.3f ns: test_mode low with the chip reset asserted", $realtime);
    #1.5;
    checking = 1'b1;
  endtask

  task automatic power_up();
    power_on_reset();
    #(300.0 + $urandom_range(0, 100));
    reset_release();
    wait_all_running();
  endtask

  // Profiles and channel configuration

  // stable Q2.16 biquads, Doppler 0 to 3, interpolator 4 to 7
  function automatic bit [95:0] section_record(int profile, int section);
    bit [17:0] g;
    bit [17:0] a1;
    bit [17:0] a2;
    bit [17:0] b1;
    bit [17:0] b2;
    bit [3:0] shift;
    int scale[8] = '{0, 1, 2, -1, 3, -2, 1, 0};
    case (section)
      0: {g, a1, a2, b1, b2, shift} = {18'h10000, 18'h2538f, 18'h0cf5c, 18'h08000, 18'h3c000, 4'd0};
      1: {g, a1, a2, b1, b2, shift} = {18'h13333, 18'h29fea, 18'h0b8f6, 18'h10000, 18'h08000, 4'd1};
      2: {g, a1, a2, b1, b2, shift} = {18'h0999a, 18'h30f3e, 18'h0a3d7, 18'h00000, 18'h00000, 4'd0};
      3: {g, a1, a2, b1, b2, shift} = {18'h04000, 18'h29e03, 18'h07d71, 18'h38000, 18'h04000, 4'd0};
      4: {g, a1, a2, b1, b2, shift} = {18'h10000, 18'h25a79, 18'h0b8f6, 18'h18000, 18'h08000, 4'd2};
      5: {g, a1, a2, b1, b2, shift} = {18'h0cccd, 18'h27a72, 18'h0a3d7, 18'h10000, 18'h00000, 4'd1};
      6: {g, a1, a2, b1, b2, shift} = {18'h04ccd, 18'h292cb, 18'h09000, 18'h00000, 18'h00000, 4'd0};
      default: {g, a1, a2, b1, b2, shift} = {18'h0599a, 18'h29c6d, 18'h07d71, 18'h08000, 18'h00000, 4'd0};
    endcase
    g = g + 18'((int'(g) * scale[profile % 8]) / 8);

    // Profile 7 uses near-unstable resonators with large zeros, so that the state saturates.
    if (profile == 7) begin
      {g, a1, a2, b1, b2, shift} = {18'h1e666, 18'h21b7e, 18'h0fd72, 18'h1e666, 18'h1e666, 4'd0};
    end
    // the reserved bits carry the profile number and must be ignored
    return {g, a1, a2, b1, b2, 2'(profile), shift};
  endfunction

  task automatic load_coefficients(int first_profile, int last_profile);
    bit [95:0] record;
    int unsigned ticket = packets_posted;
    for (int profile = first_profile; profile <= last_profile; profile++) begin
      for (int section = 0; section < 8; section++) begin
        record = section_record(profile, section);
        ticket = post_coef(profile * 16 + section * 2, record[95:48]);
        ticket = post_coef(profile * 16 + section * 2 + 1, record[47:0]);
      end
    end
    wait_packets(ticket);
  endtask

  // Section counts of profiles 0 to 6; profile 6 is written as 7 and 5 and saturates to 4 and 4.
  int profile_doppler[7] = '{2, 1, 0, 4, 3, 2, 7};
  int profile_interp[7] = '{2, 3, 1, 4, 0, 4, 5};

  task automatic load_profiles();
    int unsigned ticket = packets_posted;
    for (int profile = 0; profile < 7; profile++) begin
      ticket = post_profile(profile, profile_doppler[profile], profile_interp[profile]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < PATHS; p++) begin
        ticket = post_path_profile(c, p, (c + p) % 7);
      end
    end
    wait_packets(ticket);
  endtask

  // random path settings
  // With unit_tap, path 0 passes the input straight through and the other taps are zero until the first gain.
  task automatic configure_channel(int c, bit unit_tap);
    int unsigned ticket = packets_posted;
    int delay;
    int fraction;
    int los_i;
    int los_q;
    for (int p = 0; p < PATHS; p++) begin
      delay = $urandom_range(0, 24);
      fraction = $urandom_range(0, 4095);
      los_i = 0;
      los_q = 0;
      if (unit_tap && p == 0) begin
        delay = 0;
        fraction = 0;
        los_i = 65536;
      end else if (!unit_tap && $urandom_range(0, 1) == 1) begin
        los_i = int'($urandom_range(0, 40000)) - 20000;
        los_q = int'($urandom_range(0, 40000)) - 20000;
      end
      ticket = post_cfg(c, CFG_DELAY + p, delay_word(delay, fraction));
      ticket = post_cfg(c, CFG_SHIFT + p, {28'($urandom()), 4'($urandom_range(0, 2))});
      ticket = post_cfg(c, CFG_LOS_I + p, {14'($urandom()), 18'(los_i)});
      ticket = post_cfg(c, CFG_LOS_Q + p, {14'($urandom()), 18'(los_q)});
    end
    wait_packets(ticket);
  endtask

  task automatic start_channel(int c);
    wait_packets(post_start(c));
  endtask

  task automatic bring_up();
    load_coefficients(0, 6);
    load_profiles();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      start_channel(c);
    end
  endtask

  function automatic void enable_input(int c);
    per_frame[c] = pattern_for(ch_period[c]);
    frame_position[c] = FRAME - 1;
    in_enable[c] = 1'b1;
  endfunction

  // Resume input after samples were kept in the input buffer. A clock slower than the sample rate
  // resumes at once, so the buffer drains while new samples arrive on every edge; at the full rate
  // the backlog would never drain, so it is waited for.
  task automatic resume_input(int c);
    if (1000.0 / ch_period[c] >= RATE_MSPS) begin
      wait_drain(c);
    end
    enable_input(c);
  endtask

  // Channel events

  // Stop the channel clock at a level (random for -1), wait, and restart it at a new period.
  // With short set, the restart comes 24 to 40 core cycles after the last rising edge. With settle
  // set, the task returns once the converter side has left reset, else as soon as the flag clears.
  task automatic clock_hold(int c, realtime hold, real period, bit short, int level, bit settle);
    longint last_rise_core;
    realtime restart_at;
    int detect;
    real old_period = ch_period[c];
    stop_allowed[c] = 1'b1;
    stop_seen[c] = 1'b0;
    clear_seen[c] = 1'b0;
    in_enable[c] = 1'b0;
    ch_hold_level[c] = (level < 0) ? 1'($urandom_range(0, 1)) : 1'(level);
    ch_hold_request[c] = 1'b1;
    wait (!ch_running[c]);
    last_rise_core = rise_core[c];
    $display("%0.3f ns: ch%0d clock held %0s, last rising edge at %0.3f ns, %0d outputs pending",
             $realtime, c, ch_hold_level[c] ? "high" : "low", rise_time[c], expected[c].size());
    if (short) begin
      restart_at = rise_time[c] + ($urandom_range(24000, 40000) / 1000.0) * core_period;
    end else begin
      restart_at = $realtime + hold;
    end
    fork
      begin
        wait_stop_shown(c, 80);
        detect = stop_shown_cycle[c] - last_rise_core;
        if (detect > max_detect_cycles[c]) begin
          max_detect_cycles[c] = detect;
        end
        if (detect > STOP_DETECT_LIMIT) begin
          fail($sformatf("ch%0d: stop shown %0d core cycles after the last clk_ch edge", c, detect));
        end
        model.channel_restart(c);
        restarts[c]++;
        stops[c]++;
      end
      begin
        if (restart_at > $realtime) begin
          #(restart_at - $realtime);
        end
        ch_period[c] = period;
        restart_rise[c] = ch_rises[c];
        ch_hold_request[c] = 1'b0;
        wait (ch_running[c]);
        $display("%0.3f ns: ch%0d clock restarted with a period of %0.3f ns", $realtime, c, period);
      end
    join

    // The converter side enters reset only at a clk_ch edge after the clock returns, so the samples
    // that it holds may still leave and must match the old queue.
    wait_converter_reset(c);
    flush(c);
    if (period <= CH_FAST_NS + 0.001) fast_restarts[c]++;
    if (period >= CH_SLOW_NS - 0.001) slow_restarts[c]++;
    if (period > old_period + 0.001 || period < old_period - 0.001) new_rate_restarts[c]++;
    wait_clear_shown(c, 400 + $rtoi(4.0 * period / core_period));
    if (settle) begin
      wait_rises(c, 4);
    end
    reset_bound[c] = 1'b0;
  endtask

  task automatic clock_stop(int c, realtime hold, real period, bit short, int level = -1);
    clock_hold(c, hold, period, short, level, 1'b1);
    stop_allowed[c] = 1'b0;
    awaiting_first[c] = 1'b1;
    enable_input(c);
  endtask

  // Restart periods: 10 and 40 MHz first, then random ones, each at least 10 ns from the period before the stop
  function automatic real next_period(int c);
    real period;
    if (period_picks[c] < 2) begin
      period = (ch_period[c] < (CH_FAST_NS + CH_SLOW_NS) / 2.0) ? CH_SLOW_NS : CH_FAST_NS;
    end else begin
      do begin
        period = CH_FAST_NS + $urandom_range(0, 75000) / 1000.0;
      end while (period > ch_period[c] - 10.0 && period < ch_period[c] + 10.0);
    end
    period_picks[c]++;
    return period;
  endfunction

  // Wait for the accepted input that takes a new gain entry (n mod R1 x R2 = 0). A clock held high
  // right after it writes that sample, so the stop is flagged while the job behind the gain request runs.
  task automatic wait_gain_request(int c);
    realtime deadline = $realtime + 40000.0;
    do begin
      @(negedge clk_ch[c]);
      #1;
    end while (model.samples(c) % model.gain_period(c) != 1 && $realtime < deadline);
    if (model.samples(c) % model.gain_period(c) != 1) begin
      fail($sformatf("ch%0d: no gain request seen", c));
    end
  endtask

  // Restart just after the stop is flagged, and stop again as soon as the flag clears, while the
  // engine is still draining and reinitializing the channel for the first stop.
  task automatic double_stop(int c);
    clock_hold(c, 0, ch_period[c], 1'b1, -1, 1'b0);
    second_stops[c]++;
    $display("%0.3f ns: ch%0d second stop right after the flag cleared", $realtime, c);
    clock_stop(c, 300.0 + $urandom_range(0, 700), next_period(c), 1'b0);
  endtask

  // Hold the clock so that two rising edges are gap core cycles apart. The stop flag sets at 20 idle
  // core cycles and at most 25 after the last rising edge, so a gap up to PAUSE_QUIET must pass
  // unflagged, a gap from PAUSE_FLAGGED must be flagged, and either outcome is allowed between.
  localparam int PAUSE_QUIET = 17;
  localparam int PAUSE_FLAGGED = 26;

  task automatic clock_pause(int c, int gap);
    longint last_rise_core;
    realtime release_at;
    int detect;
    in_enable[c] = 1'b0;
    stop_allowed[c] = 1'b1;
    stop_seen[c] = 1'b0;
    clear_seen[c] = 1'b0;
    @(posedge clk_ch[c]);
    #0.01;
    ch_hold_level[c] = 1'b0;
    ch_hold_request[c] = 1'b1;
    last_rise_core = rise_core[c];
    release_at = rise_time[c] + gap * core_period;
    wait (!ch_running[c]);
    if (release_at > $realtime) begin
      #(release_at - $realtime);
    end
    restart_rise[c] = ch_rises[c];
    ch_hold_request[c] = 1'b0;

    // a flag, if any, shows within the limit after the last rising edge
    wait_core(STOP_DETECT_LIMIT + 8);
    if (stop_seen[c]) begin
      detect = stop_shown_cycle[c] - last_rise_core;
      if (detect > max_detect_cycles[c]) begin
        max_detect_cycles[c] = detect;
      end
      if (gap <= PAUSE_QUIET) begin
        fail($sformatf("ch%0d: stop flagged after a pause of %0d core cycles between rising edges", c, gap));
      end
      $display("%0.3f ns: ch%0d pause of %0d core cycles flagged after %0d", $realtime, c, gap, detect);
      flush(c);
      model.channel_restart(c);
      restarts[c]++;
      stops[c]++;
      wait_clear_shown(c, 400);
      wait_rises(c, 4);
      awaiting_first[c] = 1'b1;
    end else begin
      if (gap >= PAUSE_FLAGGED) begin
        fail($sformatf("ch%0d: no stop flagged after a pause of %0d core cycles between rising edges", c, gap));
      end
      $display("%0.3f ns: ch%0d pause of %0d core cycles not flagged", $realtime, c, gap);
      pauses[c]++;
    end
    stop_allowed[c] = 1'b0;
    enable_input(c);
  endtask

  // gate, offer samples while gated, ungate
  task automatic gate_cycle(int c, int gated_samples, realtime gated_time);
    in_enable[c] = 1'b0;
    wait_drain(c);
    $display("%0.3f ns: ch%0d gated, %0d inputs to offer while gated", $realtime, c, gated_samples);
    wait_packets(post_gate(c, 1'b1));
    wait_core(300);
    gated_quiet[c] = 1'b1;
    if (gated_samples > 0) begin
      offer_count(c, gated_samples);
    end
    #(gated_time);
    gated_quiet[c] = 1'b0;
    wait_packets(post_gate(c, 1'b0));
    gates[c]++;
    resume_input(c);
  endtask

  // write CFG_RATE, restarting on a change
  task automatic rate_write(int c, int log_r1, int log_r2, bit restart);
    if (!restart) begin
      wait_packets(post_cfg(c, CFG_RATE, rate_word(log_r1, log_r2)));
      wait_core(200);
      return;
    end
    in_enable[c] = 1'b0;
    wait_rises(c, 1);
    rate_restart(c, log_r1, log_r2);
    awaiting_first[c] = 1'b1;
    enable_input(c);
  endtask

  // Keep the old queue until the converter reset, which a restart asserts on a clk_ch edge: samples
  // already in the output buffer still leave and match the old queue. By the third rising edge after
  // pkt_status shows the flag the reset has asserted, so the output stays low.
  task automatic wait_converter_reset(int c);
    reset_bound[c] = 1'b1;
    while (ch_rises[c] < status_stop_rise[c] + 3) begin
      @(negedge clk_ch[c]);
    end

    // let this edge's output check run before the flush
    #1;
  endtask

  // write a changed rate and follow the restart until the converter side has left reset
  task automatic rate_restart(int c, int log_r1, int log_r2);
    int unsigned shown_outputs;
    stop_allowed[c] = 1'b1;
    stop_seen[c] = 1'b0;
    clear_seen[c] = 1'b0;
    wait_packets(post_cfg(c, CFG_RATE, rate_word(log_r1, log_r2)));
    wait_stop_shown(c, 20);
    restart_rise[c] = ch_rises[c];
    shown_outputs = outputs[c];
    wait_converter_reset(c);
    $display("%0.3f ns: ch%0d rate change restart, old outputs after the stop flag %0d, flushed %0d",
             $realtime, c, outputs[c] - shown_outputs, expected[c].size());
    flush(c);
    model.channel_restart(c);
    restarts[c]++;
    wait_clear_shown(c, RESTART_HOLD + 400);
    if (clear_seen[c] && stop_length[c] < RESTART_HOLD) begin
      fail($sformatf("ch%0d: rate change held the stop flag for %0d core cycles", c, stop_length[c]));
    end
    wait_rises(c, 4);
    stop_allowed[c] = 1'b0;
    reset_bound[c] = 1'b0;
  endtask

  // Tests

  task automatic test_workload();
    realtime frame_ns = FRAME * CH_FAST_NS;
    realtime window;
    real rate;
    real lowest = 1.0e9;
    int frames = 1000000;
    int count;
    realtime start;
    power_up();
    bring_up();

    // run every channel and the capture bus
    $display("%0.3f ns: workload on every channel, %0d samples in %0d clk_ch cycles", $realtime, pattern_for(CH_FAST_NS), FRAME);
    record_times = 1'b1;
    capture_enable = 1'b1;
    capture_pattern = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    fork
      wait_outputs(0, 1200);
      wait_outputs(1, 1200);
      wait_outputs(2, 1200);
      wait_outputs(3, 1200);
    join
    quiesce();

    // Measure whole input frames, starting half way between two outputs after the first hundred.
    for (int c = 0; c < CHANNELS; c++) begin
      if (match_times[c].size() < 300) begin
        fail($sformatf("ch%0d: only %0d matching outputs", c, match_times[c].size()));
        frames = 0;
      end else begin
        start = (match_times[c][99] + match_times[c][100]) / 2.0;
        count = $rtoi((match_times[c][match_times[c].size() - 2] - start) / frame_ns);
        if (count < frames) frames = count;
      end
    end
    if (frames > 0) begin
      window = frames * frame_ns;
      for (int c = 0; c < CHANNELS; c++) begin
        start = (match_times[c][99] + match_times[c][100]) / 2.0;
        count = 0;
        foreach (match_times[c][i]) begin
          if (match_times[c][i] >= start && match_times[c][i] < start + window) begin
            count++;
          end
        end
        rate = count * 1000.0 / window;
        $display("ch%0d: %0d matching outputs in %0d frames of %0.1f ns, %0.4f MS/s, latency up to %0.1f ns",
                 c, count, frames, frame_ns, rate, max_latency[c]);
        if (rate < lowest) lowest = rate;
      end
      $display("capture bus: %0d words checked", capture_checked);
      $display("FIGURE channel_msps %0.3f", lowest);
    end
  endtask

  // Eight stops and eight gates in random order. Half of the stops come right after a gain request.
  task automatic stop_gate_events(int c);
    bit events[$];
    int pick;
    bit kind;
    for (int i = 0; i < 8; i++) begin
      events.push_back(1'b1);
      events.push_back(1'b0);
    end
    while (events.size() > 0) begin
      pick = $urandom_range(0, events.size() - 1);
      kind = events[pick];
      events.delete(pick);
      wait_outputs(c, $urandom_range(40, 160));
      if (kind && $urandom_range(0, 1) == 1) begin
        wait_gain_request(c);
        job_stops[c]++;
        clock_stop(c, 300.0 + $urandom_range(0, 2000), next_period(c), 1'b0, 1);
      end else if (kind) begin
        #($urandom_range(0, 3000) / 10.0);
        clock_stop(c, 300.0 + $urandom_range(0, 2000), next_period(c), 1'b0);
      end else begin
        #($urandom_range(0, 3000) / 10.0);
        gate_cycle(c, $urandom_range(0, 6), 100.0 + $urandom_range(0, 1500));
      end
      $display("%0.3f ns: ch%0d %s done, %0d outputs matched", $realtime, c, kind ? "stop" : "gate", matched[c]);
    end
    wait_outputs(c, 150);
  endtask

  // stop two clocks in the same time step while the other two channels run on
  task automatic paired_stop(int first, int second);
    $display("%0.3f ns: ch%0d and ch%0d stopped together", $realtime, first, second);
    fork
      clock_stop(first, 300.0 + $urandom_range(0, 1500), next_period(first), 1'b0);
      clock_stop(second, 300.0 + $urandom_range(0, 1500), next_period(second), 1'b0);
    join
    paired_stops[first]++;
    paired_stops[second]++;
    fork
      wait_outputs(first, 60);
      wait_outputs(second, 60);
    join
  endtask

  // pauses across the detection window in random order, and a stop during a reinitialization
  task automatic window_events(int c);
    int gaps[$] = '{10, 14, 17, 19, 20, 21, 22, 23, 24, 26, 30};
    int pick;
    int gap;
    while (gaps.size() > 0) begin
      pick = $urandom_range(0, gaps.size() - 1);
      gap = gaps[pick];
      gaps.delete(pick);
      wait_outputs(c, $urandom_range(20, 60));
      if (gap * core_period > ch_period[c] + 1.0) begin
        clock_pause(c, gap);
      end
      if (gaps.size() % 4 == 0) begin
        wait_outputs(c, 40);
        double_stop(c);
      end
    end
    wait_outputs(c, 100);
  endtask

  task automatic report_stop_restart();
    int unsigned total_stops = 0;
    int unsigned total_restarts = 0;
    int unsigned total_gates = 0;
    int unsigned total_matched = 0;
    int unsigned total_mismatched = 0;
    int worst_detect = 0;
    int worst_restart = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      $display("stop-restart summary ch%0d: %0d stops (%0d with another channel, %0d right after a gain request, %0d right after a restart), %0d pauses not flagged, %0d gates, %0d restarts (%0d at 40 MHz, %0d at 10 MHz, %0d at a new rate), stop shown within %0d core cycles, first output within %0d clk_ch cycles, %0d outputs matched, %0d mismatched",
               c, stops[c], paired_stops[c], job_stops[c], second_stops[c], pauses[c], gates[c], restarts[c],
               fast_restarts[c], slow_restarts[c], new_rate_restarts[c], max_detect_cycles[c], max_restart_cycles[c],
               matched[c], mismatched[c]);
      total_stops += stops[c];
      total_restarts += restarts[c];
      total_gates += gates[c];
      total_matched += matched[c];
      total_mismatched += mismatched[c];
      if (max_detect_cycles[c] > worst_detect) worst_detect = max_detect_cycles[c];
      if (max_restart_cycles[c] > worst_restart) worst_restart = max_restart_cycles[c];
    end
    $display("stop-restart summary: %0d stops, %0d restarts, %0d gates, stop shown within %0d core cycles (limit %0d), first output within %0d clk_ch cycles (limit %0d), %0d outputs matched, %0d mismatched",
             total_stops, total_restarts, total_gates, worst_detect, STOP_DETECT_LIMIT, worst_restart,
             RESTART_OUTPUT_LIMIT, total_matched, total_mismatched);
  endtask

  task automatic test_stop_restart();
    power_up();
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    fork
      stop_gate_events(0);
      stop_gate_events(1);
      stop_gate_events(2);
      stop_gate_events(3);
    join
    paired_stop(0, 1);
    paired_stop(2, 3);
    paired_stop(0, 3);
    paired_stop(1, 2);
    paired_stop(0, 2);
    paired_stop(1, 3);
    fork
      window_events(0);
      window_events(1);
      window_events(2);
      window_events(3);
    join
    report_stop_restart();
  endtask

  task automatic short_stops(int c);
    for (int i = 0; i < 8; i++) begin
      wait_outputs(c, $urandom_range(40, 200));
      #($urandom_range(0, 3000) / 10.0);
      clock_stop(c, 0, ch_period[c], 1'b1);
      $display("%0.3f ns: ch%0d short stop %0d done", $realtime, c, i);
    end
    wait_outputs(c, 200);
  endtask

  task automatic test_short_stop();
    power_up();
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    fork
      short_stops(0);
      short_stops(1);
      short_stops(2);
      short_stops(3);
    join
  endtask

  // Each channel first settles on (3, 3) through a same-value write, then changes L1 and L2 and clamps.
  task automatic rate_changes(int c);
    wait_outputs(c, 120);
    rate_write(c, 3, 3, 1'b0);
    wait_outputs(c, 80);
    rate_write(c, 4, 3, 1'b1);
    wait_outputs(c, 200);
    rate_write(c, 4, 3, 1'b0);
    wait_outputs(c, 60);
    rate_write(c, 4, 7, 1'b1);
    wait_outputs(c, 150);
    rate_write(c, 4, 6, 1'b0);
    wait_outputs(c, 60);
    rate_write(c, 0, 3, 1'b1);
    wait_outputs(c, 250);
    $display("%0.3f ns: ch%0d rate changes done", $realtime, c);
  endtask

  task automatic test_rate_change();
    power_up();
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    fork
      rate_changes(0);
      rate_changes(1);
      rate_changes(2);
      rate_changes(3);
    join
  endtask

  // send harmless packets: ignored addresses and types, unused profile 7
  task automatic background_traffic();
    forever begin
      if (!background_packets) begin
        wait_core(10);
      end else begin
        case ($urandom_range(0, 4))
          0: send('{header(PKT_CFG, $urandom_range(0, 3), 8'h50, 0), $urandom()});
          1: send('{header(PKT_COEF, 0, 112 + $urandom_range(0, 15), 0), $urandom(), $urandom()});
          2: send('{header(PKT_PATH_PROFILE, $urandom_range(0, 3), 7, 1)});
          3: send('{header(4'($urandom_range(8, 15)), 0, 0, 0)});
          default: send('{header(PKT_CFG, $urandom_range(0, 3), 8'h41, 0), $urandom()});
        endcase
        wait_core($urandom_range(0, 20));
      end
    end
  endtask

  // Reset with traffic on every port, then offer an input on every clk_ch edge from the release.
  task automatic reset_in_traffic(real period, bit first);
    int unsigned ticket;
    if (!first) begin
      // move every channel clock to the new period and run
      for (int c = 0; c < CHANNELS; c++) begin
        ch_period[c] = period;
        per_frame[c] = pattern_for(period);
      end
      fork
        wait_outputs(0, 60);
        wait_outputs(1, 60);
        wait_outputs(2, 60);
        wait_outputs(3, 60);
      join

      // reset in mid-traffic
      #($urandom_range(0, 1000) / 10.0);
      reset_assert();
      #($urandom_range(50, 300));
    end
    // the first packet after the reset is driven while the reset is still asserted
    ticket = post_cfg(0, CFG_LOS_I, 32'd65536);
    reset_release();

    // offer an input on every edge from the release
    for (int c = 0; c < CHANNELS; c++) begin
      in_hold[c] = 1'b1;
      resolve_mode[c] = 1'b1;
      burst_left[c] = 12;
      burst_index[c] = 0;
    end
    wait_packets(ticket);

    // configure the unit tap, start, and find the first accepted input
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b1);
      start_channel(c);
    end
    wait_all_running();
    fork
      wait_resolved(0);
      wait_resolved(1);
      wait_resolved(2);
      wait_resolved(3);
    join
    background_packets = 1'b1;
    run_all(200);
  endtask

  task automatic wait_resolved(int c);
    realtime deadline = $realtime + 20000.0;
    while (resolve_mode[c] && $realtime < deadline) begin
      #50;
    end
    if (resolve_mode[c]) begin
      fail($sformatf("ch%0d: no output after the reset burst (%0d offered inputs held)", c, held[c].size()));
      resolve_mode[c] = 1'b0;
      release_held(c, 0, 0);
    end
    wait_drain(c);
    enable_input(c);
  endtask

  task automatic run_all(int count);
    fork
      wait_outputs(0, count);
      wait_outputs(1, count);
      wait_outputs(2, count);
      wait_outputs(3, count);
    join
  endtask

  task automatic test_reset();
    fork
      background_traffic();
    join_none
    capture_enable = 1'b1;
    capture_pattern = 0;
    power_on_reset();
    #(300.0 + $urandom_range(0, 100));
    reset_in_traffic(CH_FAST_NS, 1'b1);
    reset_in_traffic(CH_SLOW_NS, 1'b0);
    run_all(100);
    reset_in_traffic(CH_FAST_NS, 1'b0);
    $display("capture bus: %0d words checked", capture_checked);
  endtask

  task automatic test_capture();
    power_up();
    capture_enable = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        capture_pattern = pattern;
        repeat ($urandom_range(60, 160)) @(posedge clk_bus);
      end
      #($urandom_range(0, 100) / 10.0);
      reset_assert();
      repeat ($urandom_range(3, 12)) @(posedge clk_bus);
      capture_pattern = 1;
      reset_release();
      repeat (10) @(posedge clk_bus);
      capture_pattern = 0;
      wait_all_running();
    end
    capture_pattern = 0;
    repeat (400) @(posedge clk_bus);
    $display("capture bus: %0d words checked", capture_checked);
    if (capture_checked < 500) begin
      fail("too few capture words");
    end
  endtask

  // offer samples to a holding channel
  task automatic offer_held(int c, int count);
    in_hold[c] = 1'b1;
    offer_count(c, count);
  endtask

  task automatic offer_count(int c, int count);
    realtime deadline = $realtime + 20000.0;
    offer_budget[c] = count;
    enable_input(c);
    while (offer_budget[c] > 0 && $realtime < deadline) begin
      #5;
    end
    if (offer_budget[c] > 0) begin
      fail($sformatf("ch%0d: inputs not offered", c));
    end
    in_enable[c] = 1'b0;
    offer_budget[c] = -1;
  endtask

  task automatic overflow_idle(int c);
    offer_held(c, 8);
    wait_core(200);
    overflow_rule[c] = OVERFLOW_EITHER;
    offer_held(c, 4);
    wait_core(200);
    if (!status_overflow[c]) begin
      fail($sformatf("ch%0d: overflow flag not set after 12 inputs to a channel that is not started", c));
    end
    overflow_rule[c] = OVERFLOW_SET;
    start_channel(c);
    release_held(c, 0, 8);
    wait_drain(c);
    enable_input(c);
    wait_outputs(c, 80);
  endtask

  task automatic overflow_gated(int c);
    in_enable[c] = 1'b0;
    wait_drain(c);
    wait_packets(post_gate(c, 1'b1));
    wait_core(300);
    gated_quiet[c] = 1'b1;
    offer_held(c, 8);
    wait_core(200);
    overflow_rule[c] = OVERFLOW_EITHER;
    offer_held(c, 3);
    wait_core(200);
    if (!status_overflow[c]) begin
      fail($sformatf("ch%0d: overflow flag not set after 11 inputs to a gated channel", c));
    end
    overflow_rule[c] = OVERFLOW_SET;
    gated_quiet[c] = 1'b0;
    wait_packets(post_gate(c, 1'b0));
    release_held(c, 0, 8);

    // The full buffer's writer sees the freed entries a few clk_ch cycles late, so wait for the drain.
    wait_drain(c);
    enable_input(c);
    wait_outputs(c, 80);

    // gate again with six samples kept
    gate_cycle(c, 6, 500.0);
    wait_outputs(c, 120);
  endtask

  // Clear the sticky overflow flag with a channel reset: a clock stop or a rate change.
  // Channels 1 and 3 come back at 10 MHz, slower than the sample rate, for the gated part.
  task automatic overflow_clear(int c, bit by_rate, real period);
    overflow_rule[c] = OVERFLOW_EITHER;
    if (by_rate) begin
      rate_write(c, 4, 3, 1'b1);
    end else begin
      clock_stop(c, 300.0, period, 1'b0);
    end
    wait_core(20);
    if (status_overflow[c]) begin
      fail($sformatf("ch%0d: overflow flag still set after the channel reset", c));
    end
    overflow_rule[c] = OVERFLOW_CLEAR;
    wait_outputs(c, 80);
  endtask

  task automatic overflow_sequence(int c);
    overflow_idle(c);
    overflow_clear(c, c == 2, (c % 2 == 1) ? CH_SLOW_NS : CH_FAST_NS);
    overflow_gated(c);
    overflow_clear(c, 1'b0, CH_FAST_NS);
  endtask

  task automatic test_overflow();
    power_up();
    load_coefficients(0, 6);
    load_profiles();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b0);
    end
    fork
      overflow_sequence(0);
      overflow_sequence(1);
      overflow_sequence(2);
      overflow_sequence(3);
    join
  endtask

  task automatic test_start();
    int order[$] = '{2, 0, 3, 1};
    power_up();

    // leave inputs waiting with no packet for 100 us
    for (int c = 0; c < CHANNELS; c++) begin
      offer_held(c, 5);
    end
    $display("%0.3f ns: inputs waiting, no packets until 100 us after the reset", $realtime);
    while ($realtime < reset_release_time + 100000.0) begin
      #1000;
    end
    load_coefficients(0, 6);
    load_profiles();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b0);
    end

    // start one channel at a time while the others stay silent
    foreach (order[i]) begin
      start_channel(order[i]);
      $display("%0.3f ns: ch%0d started", $realtime, order[i]);
      release_held(order[i], 0, 5);
      enable_input(order[i]);
      wait_outputs(order[i], 60);
    end
    run_all(300);
  endtask

  task automatic test_full_rate();
    int unsigned ticket;
    power_up();
    bring_up();

    // reset in mid-traffic
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    run_all(100);
    #($urandom_range(0, 1000) / 10.0);
    reset_assert();
    #($urandom_range(50, 200));

    // Profile 0 with four Doppler and four interpolator sections on every path gives the longest jobs.
    // Its coefficients stay in the SRAM through the reset. The packets wait at the port during the
    // reset, so every channel is started right after the release and needs its first gains early.
    ticket = post_profile(0, 4, 4);
    for (int c = 0; c < CHANNELS; c++) begin
      ticket = post_cfg(c, CFG_LOS_I + c, 32'd20000);
      ticket = post_cfg(c, CFG_SHIFT + 1, 32'd1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ticket = post_start(c);
    end
    reset_release();

    // offer inputs at the full rate once each converter side is out of reset
    wait_all_running();
    for (int c = 0; c < CHANNELS; c++) begin
      first_in_cycle[c].delete();
      first_out_cycle[c].delete();
    end
    first_gain_watch = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    wait_packets(ticket);
    run_all(500);
    first_gain_watch = 1'b0;
    report_first_gains();
    coef_rounds();
    run_all(100);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("ch%0d: latency up to %0.1f ns", c, max_latency[c]);
    end
  endtask

  // Sample R1 x R2 (64) is the first to need a new gain entry on every path, and its period waits
  // for it. The gain bus is not visible here, so the bench takes that sample's latency from input to
  // output against the samples before it: a late gain shows as extra latency.
  localparam int FIRST_GAIN_LOOKBACK = 16;
  localparam int FIRST_GAIN_SLACK = 4;

  task automatic report_first_gains();
    int n;
    longint latency;
    longint earlier;
    for (int c = 0; c < CHANNELS; c++) begin
      n = model.gain_period(c);
      if (first_in_cycle[c].size() <= n || first_out_cycle[c].size() <= n) begin
        fail($sformatf("ch%0d: only %0d inputs and %0d outputs after the reset, too few to see sample %0d",
                       c, first_in_cycle[c].size(), first_out_cycle[c].size(), n));
        continue;
      end
      earlier = 0;
      for (int k = n - FIRST_GAIN_LOOKBACK; k < n; k++) begin
        if (first_out_cycle[c][k] - first_in_cycle[c][k] > earlier) begin
          earlier = first_out_cycle[c][k] - first_in_cycle[c][k];
        end
      end
      latency = first_out_cycle[c][n] - first_in_cycle[c][n];
      $display("ch%0d first new gain: needed by sample %0d, input %0d core cycles after the release; output due by %0d, seen at %0d (latency %0d, at most %0d for samples %0d to %0d), margin %0d cycles",
               c, n, first_in_cycle[c][n], first_in_cycle[c][n] + earlier, first_out_cycle[c][n], latency, earlier,
               n - FIRST_GAIN_LOOKBACK, n - 1, earlier - latency);
      if (latency > earlier + FIRST_GAIN_SLACK) begin
        fail($sformatf("ch%0d: sample %0d waited %0d core cycles for its first new gain", c, n, latency - earlier));
      end
    end
  endtask

  // Repeat until coefficient writes that waited one and two cycles for the SRAM port, with the next
  // word already taken, have been seen twice each.
  task automatic coef_rounds();
    int round = 0;
    while ((coef_stalls[2] < 2 || coef_stalls[3] < 2) && round < 8) begin
      coef_round((round % 2 == 0) ? 3 : 1);
      round++;
    end
    $display("%0.3f ns: %0d rounds of coefficient writes; with a word behind them pkt_ready stayed low for 1, 2 and 3 cycles %0d, %0d and %0d times",
             $realtime, round, coef_stalls[1], coef_stalls[2], coef_stalls[3]);
    if (coef_stalls[2] == 0 || coef_stalls[3] == 0) begin
      fail("no coefficient write waited one and two cycles for the SRAM port");
    end
  endtask

  // Park one channel while the others keep the engine busy, and write each of its path registers
  // right behind a coefficient write to an unused profile. A word lost behind a waiting write shows
  // in the parked channel's outputs once it runs again.
  task automatic coef_round(int c);
    int unsigned ticket;
    int path;
    in_enable[c] = 1'b0;
    wait_drain(c);
    for (int i = 0; i < 4 * PATHS; i++) begin
      path = i / 4;
      ticket = post_coef(16 + $urandom_range(0, 111), {$urandom(), $urandom()});
      case (i % 4)
        0: ticket = post_cfg(c, CFG_LOS_I + path, {14'($urandom()), 18'(int'($urandom_range(0, 40000)) - 20000)});
        1: ticket = post_cfg(c, CFG_LOS_Q + path, {14'($urandom()), 18'(int'($urandom_range(0, 40000)) - 20000)});
        2: ticket = post_cfg(c, CFG_DELAY + path, delay_word($urandom_range(0, 24), $urandom_range(0, 4095)));
        default: ticket = post_cfg(c, CFG_SHIFT + path, {28'($urandom()), 4'($urandom_range(0, 2))});
      endcase
      wait_packets(ticket);
      wait_core($urandom_range(0, 9));
    end
    enable_input(c);
    wait_outputs(c, 60);
  endtask

  // every packet type, delay limits, configuration of gated and stopped channels
  task automatic test_config();
    int unsigned ticket;
    power_up();
    load_coefficients(0, 7);

    // mix in ignored packet types
    ticket = post('{header(4'd0, 1, 8'h12, 16'h3456)});
    ticket = post('{header(4'd8, 2, 0, 0)});
    load_profiles();
    ticket = post('{header(4'd15, 3, 8'hff, 16'hffff)});
    ticket = post_profile(7, 1, 2);
    ticket = post_path_profile(0, 0, 7);
    ticket = post_path_profile(3, 3, 7);
    ticket = post_path_profile(0, PATHS, 5);
    ticket = post_path_profile(0, 6, 5);
    ticket = post_path_profile(0, 7, 5);

    // write custom seeds, then an all-zero seed that falls back to the default
    ticket = post_seed(1, 0, 96'h1234_5678_9abc_def0_0fed_cba9);
    ticket = post_seed(1, 1, 96'h8000_0000_0000_0000_0000_0001);
    ticket = post_seed(2, 0, 96'h0bad_5eed_0bad_5eed_0bad_5eed);
    ticket = post_seed(2, 0, 96'd0);
    ticket = post_seed(3, 1, 96'hffff_ffff_ffff_ffff_ffff_ffff);
    wait_packets(ticket);

    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b0);
    end

    // set delays 0, 1, 1020 and 1023 and extreme line-of-sight taps
    ticket = post_cfg(0, CFG_DELAY + 0, delay_word(0, 0));
    ticket = post_cfg(0, CFG_DELAY + 1, delay_word(1, 2048));
    ticket = post_cfg(0, CFG_DELAY + 2, delay_word(1020, 0));
    ticket = post_cfg(0, CFG_DELAY + 3, delay_word(1023, 1000));
    ticket = post_cfg(0, CFG_LOS_I + 2, 32'h0001_ffff);
    ticket = post_cfg(0, CFG_LOS_Q + 2, 32'h0002_0000);
    ticket = post_cfg(0, CFG_LOS_I + 3, 32'd30000);
    ticket = post_cfg(0, CFG_SHIFT + 3, 32'd15);

    // change rate factors, two clamped
    for (int c = 1; c < CHANNELS; c++) begin
      stop_allowed[c] = 1'b1;
      stop_seen[c] = 1'b0;
      clear_seen[c] = 1'b0;
    end
    ticket = post_cfg(1, CFG_RATE, rate_word(4, 3));
    ticket = post_cfg(2, CFG_RATE, rate_word(3, 5));
    ticket = post_cfg(3, CFG_RATE, rate_word(7, 0));

    // write ignored addresses
    ticket = post_cfg(0, CFG_DELAY + PATHS, delay_word(5, 5));
    ticket = post_cfg(2, CFG_LOS_I + PATHS, 32'd20000);
    ticket = post_cfg(0, 8'h06, delay_word(5, 5));
    ticket = post_cfg(1, 8'h17, 32'd3);
    ticket = post_cfg(2, 8'h2e, 32'd12345);
    ticket = post_cfg(3, 8'h3f, 32'd12345);
    ticket = post_cfg(0, 8'h41, 32'd0);
    ticket = post_cfg(1, 8'hff, 32'hffff_ffff);
    wait_packets(ticket);

    for (int c = 1; c < CHANNELS; c++) begin
      wait_clear_shown(c, RESTART_HOLD + 400);
      if (!stop_seen[c]) begin
        fail($sformatf("ch%0d: rate write did not restart the channel", c));
      end
      stop_allowed[c] = 1'b0;
      model.channel_restart(c);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      start_channel(c);
      enable_input(c);
    end
    fork
      wait_outputs(0, 1150);
      config_gated(1, 1'b0);
      config_stopped(2);
      config_gated(3, 1'b1);
    join
    $display("%0.3f ns: repeated START and GATE(0)", $realtime);
    start_channel(0);
    wait_packets(post_gate(1, 1'b0));
    run_all(100);
  endtask

  task automatic config_gated(int c, bit rate_change);
    int unsigned ticket;
    wait_outputs(c, 300);
    in_enable[c] = 1'b0;
    wait_drain(c);
    wait_packets(post_gate(c, 1'b1));
    wait_core(100);
    ticket = post_cfg(c, CFG_DELAY + 0, delay_word(7, 100));
    ticket = post_cfg(c, CFG_DELAY + PATHS - 1, delay_word(0, 4095));
    ticket = post_cfg(c, CFG_SHIFT + 1, 32'd2);
    ticket = post_cfg(c, CFG_LOS_I + PATHS - 1, 32'h0003_0000);
    ticket = post_cfg(c, CFG_LOS_Q + PATHS - 1, 32'd9000);
    wait_packets(ticket);
    if (rate_change) begin
      rate_restart(c, 3, 3);
    end else begin
      wait_packets(post_cfg(c, CFG_RATE, rate_word(4, 3)));
    end
    wait_core(200);
    wait_packets(post_gate(c, 1'b0));
    enable_input(c);
    wait_outputs(c, 300);
    $display("%0.3f ns: ch%0d configured while gated", $realtime, c);
  endtask

  task automatic config_stopped(int c);
    int unsigned ticket;
    wait_outputs(c, 300);
    stop_allowed[c] = 1'b1;
    stop_seen[c] = 1'b0;
    clear_seen[c] = 1'b0;
    in_enable[c] = 1'b0;
    ch_hold_level[c] = 1'b0;
    ch_hold_request[c] = 1'b1;
    wait (!ch_running[c]);
    wait_stop_shown(c, 80);
    flush(c);
    ticket = post_cfg(c, CFG_DELAY + 2, delay_word(3, 3000));
    ticket = post_cfg(c, CFG_SHIFT + 2, 32'd1);
    ticket = post_cfg(c, CFG_LOS_Q + 0, 32'h0003_8000);
    ticket = post_cfg(c, CFG_RATE, rate_word(5, 3));
    wait_packets(ticket);
    wait_core(100);
    model.channel_restart(c);
    restarts[c]++;
    ch_period[c] = 40.0;
    restart_rise[c] = ch_rises[c];
    ch_hold_request[c] = 1'b0;
    wait_clear_shown(c, 400);
    wait_rises(c, 4);
    stop_allowed[c] = 1'b0;
    awaiting_first[c] = 1'b1;
    enable_input(c);
    wait_outputs(c, 300);
    $display("%0.3f ns: ch%0d configured while stopped", $realtime, c);
  endtask

  // SEED writes around a draw

  // Channel 3 draws at job 1 of path 3, which the first sample after an ungate asks for, and next at
  // job 2 of path 2. Outputs from sample 128 show the first draw, and from sample 192 the second.
  localparam int RACE_CHANNEL = 3;
  localparam int RACE_OUTPUTS = 240;
  localparam int RACE_ALIGN = 60;
  localparam int RACE_LATEST = 320;
  localparam int RACE_BEFORE = 0;
  localparam int RACE_AFTER = 1;
  localparam int RACE_MIXED = 2;

  int unsigned race_trials = 0;
  int unsigned race_misses = 0;

  function automatic string race_name(int outcome);
    case (outcome)
      RACE_BEFORE: return "taken at the first draw";
      RACE_AFTER: return "taken at the second draw";
      default: return "mixed";
    endcase
  endfunction

  // Restart the gated channel and leave four samples waiting. Then send GATE(0), spacing ignored
  // words and the SEED, so that its last word transfers spacing + 4 core cycles after GATE(0). The
  // outputs are held back and compared afterwards with the seed taken at the first and at the second draw.
  task automatic race_trial(int spacing, int lane, output int outcome);
    int c = RACE_CHANNEL;
    fce_model base;
    fce_model at_first;
    fce_model at_second;
    bit [95:0] value = {$urandom(), $urandom(), $urandom()};
    bit [31:0] want_first;
    bit [31:0] want_second;
    int unsigned ticket;
    int first_off = -1;
    int second_off = -1;
    realtime deadline;
    race_trials++;

    // restart while gated and leave four samples waiting
    clock_hold(c, 200.0, ch_period[c], 1'b0, -1, 1'b1);
    stop_allowed[c] = 1'b0;
    wait_core(300);
    in_hold[c] = 1'b1;
    offer_count(c, 4);
    collect_mode[c] = 1'b1;
    base = new model;

    // send on a fixed core cycle count from the reset release
    @(negedge clk_core);
    while ((core_cycles - release_core_cycle) % RACE_ALIGN != 0) begin
      @(negedge clk_core);
    end
    #(core_period / 4.0);
    ticket = post_gate(c, 1'b0);
    for (int i = 0; i < spacing; i++) begin
      ticket = post('{header(4'd0, c, 0, $urandom())});
    end
    ticket = post_seed(c, lane, value);
    wait_packets(ticket);

    // run at the full rate and collect the outputs
    enable_input(c);
    deadline = $realtime + 60000.0;
    while (observed[c].size() < RACE_OUTPUTS && $realtime < deadline) begin
      #50;
    end
    in_enable[c] = 1'b0;
    while (observed[c].size() < held[c].size() && $realtime < deadline) begin
      #50;
    end
    if (observed[c].size() != held[c].size()) begin
      fail($sformatf("ch%0d: %0d outputs for %0d inputs in the seed trial", c, observed[c].size(), held[c].size()));
    end

    // compare with the seed at the first draw and at the second
    at_first = new base;
    at_second = new base;
    at_first.seed_at_draw(c, lane, value, 0);
    at_second.seed_at_draw(c, lane, value, 1);
    foreach (held[c][i]) begin
      want_first = at_first.push_sample(c, held[c][i]);
      want_second = at_second.push_sample(c, held[c][i]);
      if (i < observed[c].size()) begin
        if (first_off < 0 && observed[c][i] != want_first) first_off = i;
        if (second_off < 0 && observed[c][i] != want_second) second_off = i;
      end
    end
    if (at_first.draws(c) < 2) begin
      fail($sformatf("ch%0d: the seed trial ended after %0d draws", c, at_first.draws(c)));
    end
    if (first_off < 0) begin
      outcome = RACE_BEFORE;
      matched[c] += observed[c].size();
    end else if (second_off < 0) begin
      outcome = RACE_AFTER;
      matched[c] += observed[c].size();
    end else begin
      outcome = RACE_MIXED;
      matched[c] += second_off;
      mismatched[c] += observed[c].size() - second_off;
    end
    $display("%0.3f ns: seed trial, lane %0d, last SEED word %0d core cycles after GATE(0): %s (first output off the model with the seed at the first draw %0d, at the second draw %0d, of %0d)",
             $realtime, lane, spacing + 4, race_name(outcome), first_off, second_off, observed[c].size());

    // carry on from the model that the outputs followed, and gate again
    model = (outcome == RACE_BEFORE) ? at_first : at_second;
    collect_mode[c] = 1'b0;
    observed[c].delete();
    held[c].delete();
    held_rise[c].delete();
    in_hold[c] = 1'b0;
    wait_packets(post_gate(c, 1'b1));
    wait_core(300);
  endtask

  // Find the first spacing whose SEED the first draw no longer takes, then write SEED on both lanes
  // at offsets -2 to +3 core cycles from it. A write before it must be taken at that draw and a write
  // from it on at the next draw, whole.
  task automatic test_seed_race();
    int c = RACE_CHANNEL;
    int low = 0;
    int high = RACE_LATEST;
    int middle;
    int outcome;
    int want;
    int unsigned ticket;
    power_up();
    load_coefficients(0, 6);
    load_profiles();
    for (int k = 0; k < CHANNELS; k++) begin
      configure_channel(k, 1'b0);
    end

    // Profile 4 has Doppler sections only, so each gain of the channel is zero or follows one draw at once.
    for (int p = 0; p < PATHS; p++) begin
      ticket = post_path_profile(c, p, 4);
    end
    wait_packets(ticket);
    start_channel(c);
    enable_input(c);
    wait_outputs(c, 100);
    in_enable[c] = 1'b0;
    wait_drain(c);
    wait_packets(post_gate(c, 1'b1));
    wait_core(300);

    // bracket and bisect
    race_trial(low, 0, outcome);
    if (outcome != RACE_BEFORE) begin
      fail($sformatf("ch%0d: a SEED sent right behind GATE(0) is %s", c, race_name(outcome)));
    end
    race_trial(high, 0, outcome);
    if (outcome == RACE_BEFORE) begin
      fail($sformatf("ch%0d: a SEED %0d core cycles after GATE(0) is still taken at the first draw", c, high + 4));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_trial(middle, 0, outcome);
      if (outcome == RACE_BEFORE) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    $display("%0.3f ns: the first draw takes a SEED whose last word transfers up to %0d core cycles after GATE(0); offset 0 is %0d",
             $realtime, low + 4, high + 4);

    // offsets around the draw, both lanes
    for (int offset = -2; offset <= 3; offset++) begin
      for (int lane = 0; lane < 2; lane++) begin
        race_trial(high + offset, lane, outcome);
        want = (offset < 0) ? RACE_BEFORE : RACE_AFTER;
        $display("%0.3f ns: seed_race offset %0d lane %0d: %s", $realtime, offset, lane, race_name(outcome));
        if (outcome != want) begin
          race_misses++;
          fail($sformatf("ch%0d: SEED at offset %0d on lane %0d is %s, expected %s", c, offset, lane,
                         race_name(outcome), race_name(want)));
        end
      end
    end
    $display("seed_race summary: %0d trials, %0d of 12 offsets off the stated outcome", race_trials, race_misses);

    // restart the channel, ungate it and run every channel
    clock_hold(c, 200.0, ch_period[c], 1'b0, -1, 1'b1);
    stop_allowed[c] = 1'b0;
    wait_packets(post_gate(c, 1'b0));
    enable_input(c);
    for (int k = 0; k < CHANNELS; k++) begin
      if (k != c) begin
        start_channel(k);
        enable_input(k);
      end
    end
    run_all(100);
  endtask

  // Root clock pulses

  // GATE(0) with GATE(1) right behind it runs the root clock for the wait after the raise, the drain
  // decision and the wait before the drop. Four words between them keep the channel open one cycle more.
  // Every edge count from 72 is a sum of short and long pulses, and eight waiting samples last past 95.
  localparam int PULSE_SHORT = 2 * GATE_WAIT + 1;
  localparam int PULSE_FIRST = 72;
  localparam int PULSE_TRIALS = 24;

  task automatic test_gate_pulse();
    power_up();
    bring_up();
    // Pass the input through path 0 one sample late, so that an extra or a lost output shifts the
    // compared stream.
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b1);
      enable_input(c);
    end
    fork
      gate_pulses(0);
      gate_pulses(1);
      gate_pulses(2);
      gate_pulses(3);
    join
  endtask

  // From a restart while gated, with eight samples waiting, give the channel a known number of root
  // clock edges and count its outputs. Each sample period is SAMPLE_CYCLES edges, so the count must
  // rise by exactly one for every SAMPLE_CYCLES more edges. The next restart comes while the clock
  // is stopped at that edge count, which sweeps every cycle of the sample period.
  task automatic gate_pulses(int c);
    int counts[int];
    int edges;
    int pulses;
    int long_pulses;
    int unsigned taken;
    string line;
    wait_outputs(c, 60);
    in_enable[c] = 1'b0;
    wait_drain(c);
    wait_packets(post_gate(c, 1'b1));
    wait_core(300);
    for (int trial = 0; trial < PULSE_TRIALS; trial++) begin
      edges = PULSE_FIRST + trial;
      pulses = (edges + PULSE_SHORT) / (PULSE_SHORT + 1);
      long_pulses = edges - PULSE_SHORT * pulses;
      rate_restart(c, 4 - trial % 2, 3);
      offer_burst(c, 8);
      wait_rises(c, 3);
      taken = matched[c] + mismatched[c];
      for (int i = 0; i < pulses; i++) begin
        gate_pulse(c, (i * long_pulses) % pulses < long_pulses);
      end
      wait_rises(c, 12);
      counts[edges] = matched[c] + mismatched[c] - taken;
    end

    // check the outputs per edge count
    line = "";
    foreach (counts[e]) begin
      line = {line, $sformatf(" %0d", counts[e])};
      if (counts.exists(e - 1) && counts[e] < counts[e - 1]) begin
        fail($sformatf("ch%0d: %0d outputs after %0d root clock edges, %0d after one edge less",
                       c, counts[e], e, counts[e - 1]));
      end
      if (counts.exists(e + SAMPLE_CYCLES) && counts[e + SAMPLE_CYCLES] != counts[e] + 1) begin
        fail($sformatf("ch%0d: %0d outputs after %0d root clock edges but %0d after %0d",
                       c, counts[e], e, counts[e + SAMPLE_CYCLES], e + SAMPLE_CYCLES));
      end
    end
    $display("%0.3f ns: ch%0d outputs after %0d to %0d root clock edges:%s", $realtime, c, PULSE_FIRST,
             PULSE_FIRST + PULSE_TRIALS - 1, line);
    if (counts[PULSE_FIRST] == 0) begin
      fail($sformatf("ch%0d: no output after %0d root clock edges", c, PULSE_FIRST));
    end

    // ungate and run on from the last trial's samples
    wait_packets(post_gate(c, 1'b0));
    enable_input(c);
    wait_outputs(c, 40);

    // withdraw gates while they drain, wait, or have just closed, with the input running
    for (int gap = 0; gap <= GATE_WAIT + 2; gap++) begin
      cancel_gate(c, gap);
      wait_outputs(c, 10);
    end
    wait_outputs(c, 60);
  endtask

  // GATE(1) with GATE(0) gap words behind it
  task automatic cancel_gate(int c, int gap);
    int unsigned ticket = post_gate(c, 1'b1);
    for (int i = 0; i < gap; i++) begin
      ticket = post('{header(4'(8 + i), c, 0, $urandom())});
    end
    ticket = post_gate(c, 1'b0);
    wait_packets(ticket);
  endtask

  // open the root gate for 2 * GATE_WAIT + 1 cycles, or one more with extra set
  task automatic gate_pulse(int c, bit extra);
    int unsigned ticket = post_gate(c, 1'b0);
    if (extra) begin
      for (int i = 0; i < GATE_WAIT; i++) begin
        ticket = post('{header(4'd0, c, 0, $urandom())});
      end
    end
    ticket = post_gate(c, 1'b1);
    wait_packets(ticket);
    wait_core(PULSE_SHORT + 8);
  endtask

  // offer samples on consecutive clk_ch edges
  task automatic offer_burst(int c, int count);
    realtime deadline = $realtime + 20000.0;
    offer_budget[c] = count;
    per_frame[c] = FRAME;
    frame_position[c] = FRAME - 1;
    in_enable[c] = 1'b1;
    while (offer_budget[c] > 0 && $realtime < deadline) begin
      #5;
    end
    if (offer_budget[c] > 0) begin
      fail($sformatf("ch%0d: inputs not offered", c));
    end
    in_enable[c] = 1'b0;
    offer_budget[c] = -1;
  endtask

  // Rounding edges

  // Path 0 of channel 0 and path 3 of channel 3 run the probe profile. After a restart their first jobs
  // with a noise draw are the channel's first and second job, and each lane's draw is set by its seed.
  localparam int PROBE_PROFILE = 7;
  localparam int PROBE_OUTPUTS = 330;
  localparam int MINUS_TWO = -131072;
  localparam int NEAR_TWO = 131071;
  localparam int UNITY = 65536;

  bit [95:0]   probe_records [8];
  int          probe_doppler = 0;
  int          probe_interp = 0;

  function automatic bit [95:0] probe_record(int g, int a1, int a2, int b1, int b2);
    return {18'(g), 18'(a1), 18'(a2), 18'(b1), 18'(b2), 2'b00, 4'd0};
  endfunction

  function automatic bit [95:0] lfsr_unstep(bit [95:0] state);
    return {state[0] ^ state[94] ^ state[49] ^ state[47], state[95:1]};
  endfunction

  // Make a seed whose first draw sums to sum: twelve bytes near sum / 12, offset in pairs by random
  // amounts that cancel, then stepped back 96 times.
  function automatic bit [95:0] seed_for_sum(int sum);
    int base = sum / 12;
    int rest = sum - 12 * base;
    int bytes [12];
    int offset;
    bit [95:0] state;
    for (int k = 0; k < 12; k++) begin
      bytes[k] = base;
      if (k < rest) bytes[k]++;
      if (k < -rest) bytes[k]--;
    end
    for (int k = 0; k < 12; k += 2) begin
      offset = int'($urandom_range(0, 80)) - 40;
      bytes[k] += offset;
      bytes[k + 1] -= offset;
    end
    for (int k = 0; k < 12; k++) begin
      state[8 * k +: 8] = 8'(bytes[k]);
    end
    for (int i = 0; i < 96; i++) begin
      state = lfsr_unstep(state);
    end
    if (noise_value(lfsr_leap(state)) != (sum <<< 8)) begin
      fail($sformatf("round_edges: seed %h does not draw the sum %0d", state, sum));
    end
    return state;
  endfunction

  // Ties and sums just below zero. The first interpolator section takes the draw through a gain of 1 LSB,
  // so a draw sum of S gives it the sum S / 256 in units of its result. In later jobs it doubles its state
  // (a1 = -2) and gives about four times it as y (b1 near 2), so a w one LSB off reaches the gain within
  // three jobs. The other sections multiply by -2, or the last by 1 with last_unity. A y one LSB off then
  // shows in the same job for ties of one sign only, so each sign has a trial of its own.
  function automatic void tie_probe(bit last_unity);
    for (int section = 0; section < 4; section++) begin
      probe_records[section] = '0;
    end
    probe_records[4] = probe_record(1, MINUS_TWO, 0, NEAR_TWO, 0);
    probe_records[5] = probe_record(MINUS_TWO, 0, 0, 0, 0);
    probe_records[6] = probe_record(MINUS_TWO, 0, 0, 0, 0);
    probe_records[7] = probe_record(last_unity ? UNITY : MINUS_TWO, 0, 0, 0, 0);
    probe_doppler = 0;
    probe_interp = 4;
  endfunction

  // Limits. A draw sum of 512 makes the first section give 2 x first_gain, and five sections of -2 make
  // that -64 x first_gain. The seventh section then sums -first_gain x third_gain / 1024, which the two
  // gains place next to a limit, and the last passes the saturated value at unity. In both, b1 = 1
  // returns w as y in the next job, so a wrong w shows too. A draw sum of -512 gives the mirror image.
  function automatic void limit_probe(int first_gain, int third_gain);
    probe_records[0] = probe_record(first_gain, 0, 0, 0, 0);
    for (int section = 1; section < 6; section++) begin
      probe_records[section] = probe_record(MINUS_TWO, 0, 0, 0, 0);
    end
    probe_records[6] = probe_record(third_gain, 0, 0, UNITY, 0);
    probe_records[7] = probe_record(UNITY, 0, 0, UNITY, 0);
    probe_doppler = 4;
    probe_interp = 4;
  endfunction

  task automatic edge_stop(int c);
    longint last_rise_core;
    int detect;
    in_enable[c] = 1'b0;
    wait_drain(c);
    stop_allowed[c] = 1'b1;
    stop_seen[c] = 1'b0;
    clear_seen[c] = 1'b0;
    ch_hold_level[c] = 1'($urandom_range(0, 1));
    ch_hold_request[c] = 1'b1;
    wait (!ch_running[c]);
    last_rise_core = rise_core[c];
    wait_stop_shown(c, 80);
    detect = stop_shown_cycle[c] - last_rise_core;
    if (detect > max_detect_cycles[c]) begin
      max_detect_cycles[c] = detect;
    end
    if (detect > STOP_DETECT_LIMIT) begin
      fail($sformatf("ch%0d: stop shown %0d core cycles after the last clk_ch edge", c, detect));
    end
    flush(c);
    model.channel_restart(c);
    restarts[c]++;
    stops[c]++;
  endtask

  task automatic edge_resume(int c);
    restart_rise[c] = ch_rises[c];
    ch_hold_request[c] = 1'b0;
    wait (ch_running[c]);
    wait_clear_shown(c, 400 + $rtoi(4.0 * ch_period[c] / core_period));
    wait_rises(c, 4);
    stop_allowed[c] = 1'b0;
    awaiting_first[c] = 1'b1;
    enable_input(c);
  endtask

  // Stop channels 0 and 3, load the probe profile and a seed per lane while they are stopped, so that
  // no job reads them, and restart both. The sums are those of the first draw of channel 0 (I, Q)
  // and channel 3 (I, Q).
  task automatic edge_trial(string name, int sum_0i, int sum_0q, int sum_3i, int sum_3q);
    int unsigned ticket;
    $display("%0.3f ns: round_edges trial %s, draw sums %0d and %0d on ch0, %0d and %0d on ch3",
             $realtime, name, sum_0i, sum_0q, sum_3i, sum_3q);
    fork
      edge_stop(0);
      edge_stop(3);
    join
    for (int section = 0; section < 8; section++) begin
      ticket = post_coef(PROBE_PROFILE * 16 + section * 2, probe_records[section][95:48]);
      ticket = post_coef(PROBE_PROFILE * 16 + section * 2 + 1, probe_records[section][47:0]);
    end
    ticket = post_profile(PROBE_PROFILE, probe_doppler, probe_interp);
    ticket = post_seed(0, 0, seed_for_sum(sum_0i));
    ticket = post_seed(0, 1, seed_for_sum(sum_0q));
    ticket = post_seed(3, 0, seed_for_sum(sum_3i));
    ticket = post_seed(3, 1, seed_for_sum(sum_3q));
    wait_packets(ticket);
    fork
      edge_resume(0);
      edge_resume(3);
    join
    fork
      wait_outputs(0, PROBE_OUTPUTS);
      wait_outputs(3, PROBE_OUTPUTS);
    join
  endtask

  // Give the probe path no shift and no line-of-sight term, and shift the other paths by 15. With
  // full-scale inputs a gain one LSB off then moves the output by up to half an LSB.
  task automatic quiet_probe_channel(int c, int probe_path);
    int unsigned ticket;
    loud_input[c] = 1'b1;
    ticket = post_path_profile(c, probe_path, PROBE_PROFILE);
    for (int p = 0; p < PATHS; p++) begin
      ticket = post_cfg(c, CFG_SHIFT + p, (p == probe_path) ? 32'd0 : 32'd15);
      ticket = post_cfg(c, CFG_LOS_I + p, 32'd0);
      ticket = post_cfg(c, CFG_LOS_Q + p, 32'd0);
    end
    wait_packets(ticket);
  endtask

  task automatic test_round_edges();
    int unsigned ticket;
    power_up();
    load_coefficients(0, 6);
    load_profiles();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b0);
    end
    for (int section = 0; section < 16; section++) begin
      ticket = post_coef(PROBE_PROFILE * 16 + section, 48'd0);
    end
    ticket = post_profile(PROBE_PROFILE, 0, 0);
    wait_packets(ticket);
    quiet_probe_channel(0, 0);
    quiet_probe_channel(3, 3);
    for (int c = 0; c < CHANNELS; c++) begin
      start_channel(c);
      enable_input(c);
    end
    run_all(60);

    // ties and sums just below zero
    tie_probe(1'b0);
    edge_trial("+half, [-half, -1]", 128, 128, -1, -1);
    tie_probe(1'b1);
    edge_trial("-half", -128, -128, -129, 127);

    // limits, each with its mirror image on the other lane
    limit_probe(65716, 130713);
    edge_trial("-2^23 - 0.89", 512, -512, -512, 512);
    limit_probe(-65552, 131040);
    edge_trial("2^23 - 0.5", 512, -512, -512, 512);
    limit_probe(65717, 130711);
    edge_trial("-2^23 - 0.19", 512, -512, -512, 512);
    report_edges();
  endtask

  // Print the rounding edges that the model met, and fail on any edge that a rounding or lane missed
  task automatic report_edges();
    longint hits;
    string line;
    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      line = "";
      for (int rounding = 0; rounding < 2; rounding++) begin
        for (int lane = 0; lane < 2; lane++) begin
          hits = model.edge_hits(rounding, lane, kind);
          line = {line, $sformatf(", %s %s %0d", (rounding == 0) ? "w" : "y", (lane == 0) ? "I" : "Q", hits)};
          if (hits == 0) begin
            fail($sformatf("round_edges: no %s on lane %s of %s", edge_name(kind), (lane == 0) ? "I" : "Q",
                           (rounding == 0) ? "w" : "y"));
          end
        end
      end
      $display("round_edges summary: %s%s", edge_name(kind), line);
    end
  endtask

  // Torn samples

  localparam int TORN_LIVE_TRIALS = 48;
  localparam int TORN_GATED_TRIALS = 24;
  localparam int TORN_PAIR_TRIALS = 36;
  localparam bit [31:0] TORN_DELAY_A = 32'h01db_0003;
  localparam bit [31:0] TORN_DELAY_B = 32'h0fcb_0001;

  int unsigned torn_writes [CHANNELS];
  int unsigned torn_switches [CHANNELS];
  int unsigned torn_frozen [CHANNELS];

  // Copy the model twice, once to keep the registers as they are and once to take the writes.
  function automatic void torn_arm(int c);
    model_old[c] = new model;
    model_first[c] = null;
    model_new[c] = new model;
    expected_old[c].delete();
    expected_first[c].delete();
    expected_new[c].delete();
    torn_class[c].delete();
    torn_stage[c] = 0;
    torn_watch[c] = 1'b1;
  endfunction

  function automatic void torn_disarm(int c);
    torn_watch[c] = 1'b0;
    model_old[c] = null;
    model_first[c] = null;
    model_new[c] = null;
  endfunction

  function automatic string torn_pattern(int c);
    string line = "";
    foreach (torn_class[c][i]) begin
      case (torn_class[c][i])
        TORN_OLD: line = {line, "o"};
        TORN_NEW: line = {line, "n"};
        TORN_FIRST: line = {line, "f"};
        TORN_BOTH: line = {line, "="};
        default: line = {line, "x"};
      endcase
    end
    return line;
  endfunction

  function automatic int torn_count(int c, int kind);
    int count = 0;
    foreach (torn_class[c][i]) begin
      if (torn_class[c][i] == kind) count++;
    end
    return count;
  endfunction

  // the last sample of a trial must have taken every write
  function automatic void torn_expect_new_at_end(int c, string what);
    int last = torn_class[c].size() - 1;
    if (last < 0) begin
      fail($sformatf("ch%0d: no output checked after the %s write", c, what));
    end else if (torn_class[c][last] == TORN_OLD || torn_class[c][last] == TORN_FIRST) begin
      fail($sformatf("ch%0d: output %0d after the last reset still ignores the %s write (%s)",
                     c, out_index[c] - 1, what, torn_pattern(c)));
    end
  endfunction

  // Start a stream of eight inputs from an idle channel and post the writes back to back, offset core
  // cycles after the first input is offered. The models must be armed before.
  task automatic torn_stream(int c, int offset, bit [7:0] addresses [$], bit [31:0] values [$]);
    int unsigned first = offered[c];
    int unsigned ticket;
    realtime deadline;
    offer_budget[c] = 8;
    enable_input(c);
    deadline = $realtime + 20000.0;
    while (offered[c] == first && $realtime < deadline) begin
      @(posedge clk_core);
    end
    wait_core(offset);
    foreach (addresses[i]) begin
      ticket = post_cfg(c, addresses[i], values[i]);
    end
    wait_packets(ticket);
    torn_writes[c] += addresses.size();

    while (offer_budget[c] > 0 && $realtime < deadline) begin
      #5;
    end
    in_enable[c] = 1'b0;
    offer_budget[c] = -1;
    wait_drain(c);
    wait_rises(c, 2);
  endtask

  // Write one register at swept offsets into the stream. Offsets 0 to 47 cover four sample periods.
  task automatic torn_live(int c, int p, bit shift_writes);
    bit [31:0] values [2];
    bit [7:0] address;
    string what;
    if (shift_writes) begin
      values = '{32'd0, 32'd3};
      address = CFG_SHIFT + p;
      what = $sformatf("CFG_SHIFT[%0d]", p);
    end else begin
      values = '{TORN_DELAY_A, TORN_DELAY_B};
      address = CFG_DELAY + p;
      what = $sformatf("CFG_DELAY[%0d]", p);
    end
    in_enable[c] = 1'b0;
    wait_drain(c);
    wait_packets(post_cfg(c, address, values[0]));
    for (int offset = 0; offset < TORN_LIVE_TRIALS; offset++) begin
      wait_core(40);
      torn_arm(c);
      model_new[c].cfg_write(c, address, values[(offset + 1) % 2]);
      torn_stream(c, offset, '{address}, '{values[(offset + 1) % 2]});
      torn_expect_new_at_end(c, what);
      if (torn_count(c, TORN_OLD) > 0 && torn_count(c, TORN_NEW) > 0) begin
        torn_switches[c]++;
      end
      $display("%0.3f ns: ch%0d %s = %h, %0d core cycles into the stream: %s", $realtime, c, what,
               values[(offset + 1) % 2], offset, torn_pattern(c));
      torn_disarm(c);
    end
  endtask

  // From a restart while gated, with eight samples waiting, run the root clock for a swept number of
  // edges, so that the gate closes at every cycle of two sample periods. Write CFG_DELAY and CFG_LOS_I
  // while the gate is closed, then ungate for good.
  task automatic torn_gated(int c, int p);
    bit [31:0] delays [2] = '{TORN_DELAY_A, TORN_DELAY_B};
    bit [31:0] gains [2] = '{32'h0001_0000, 32'h0003_6000};
    int edges;
    int pulses;
    int long_pulses;
    int shown;
    int old_after;
    int kept [int];
    int unsigned ticket;
    in_enable[c] = 1'b0;
    wait_drain(c);
    wait_packets(post_cfg(c, CFG_DELAY + p, delays[0]));
    wait_packets(post_cfg(c, CFG_LOS_I + p, gains[0]));
    wait_packets(post_gate(c, 1'b1));
    wait_core(300);
    for (int trial = 0; trial < TORN_GATED_TRIALS; trial++) begin
      edges = PULSE_FIRST + trial;
      pulses = (edges + PULSE_SHORT) / (PULSE_SHORT + 1);
      long_pulses = edges - PULSE_SHORT * pulses;
      rate_restart(c, 4 - trial % 2, 3);
      torn_arm(c);
      model_new[c].cfg_write(c, CFG_DELAY + p, delays[(trial + 1) % 2]);
      model_new[c].cfg_write(c, CFG_LOS_I + p, gains[(trial + 1) % 2]);
      offer_burst(c, 8);
      wait_rises(c, 3);

      // freeze a sample part-way through its period
      for (int i = 0; i < pulses; i++) begin
        gate_pulse(c, (i * long_pulses) % pulses < long_pulses);
      end
      wait_rises(c, 12);
      shown = torn_class[c].size();

      // write while gated, then ungate
      ticket = post_cfg(c, CFG_DELAY + p, delays[(trial + 1) % 2]);
      ticket = post_cfg(c, CFG_LOS_I + p, gains[(trial + 1) % 2]);
      wait_packets(ticket);
      torn_writes[c] += 2;
      wait_core(20);
      wait_packets(post_gate(c, 1'b0));
      wait_drain(c);

      // Outputs before the ungate must keep the old values, and at most three samples started before
      // the gate may keep them after it.
      old_after = 0;
      for (int i = 0; i < torn_class[c].size(); i++) begin
        if (i < shown && torn_class[c][i] == TORN_NEW) begin
          fail($sformatf("ch%0d: output %0d of trial %0d came out before the ungate with the values written while gated (%s)",
                         c, i, trial, torn_pattern(c)));
        end
        if (i >= shown && torn_class[c][i] == TORN_OLD) begin
          old_after++;
        end
      end
      if (old_after > 3) begin
        fail($sformatf("ch%0d: %0d samples after the ungate of trial %0d kept the old values (%s)",
                       c, old_after, trial, torn_pattern(c)));
      end
      if (old_after > 0) begin
        torn_frozen[c]++;
      end
      kept[edges] = shown + old_after;
      $display("%0.3f ns: ch%0d gate closed after %0d root clock edges, %0d outputs before the ungate: %s",
               $realtime, c, edges, shown, torn_pattern(c));
      torn_disarm(c);
      wait_packets(post_gate(c, 1'b1));
      wait_core(100);
    end

    // Samples started before the gate keep the old values, so twelve more edges keep one more.
    foreach (kept[e]) begin
      if (kept.exists(e + SAMPLE_CYCLES) && kept[e] < 8 && kept[e + SAMPLE_CYCLES] != kept[e] + 1) begin
        fail($sformatf("ch%0d: %0d samples kept the old values after %0d root clock edges but %0d after %0d",
                       c, kept[e], e, kept[e + SAMPLE_CYCLES], e + SAMPLE_CYCLES));
      end
      if (kept.exists(e - 1) && kept[e] < kept[e - 1]) begin
        fail($sformatf("ch%0d: %0d samples kept the old values after %0d root clock edges, %0d after one edge less",
                       c, kept[e], e, kept[e - 1]));
      end
    end

    wait_packets(post_gate(c, 1'b0));
    enable_input(c);
    wait_outputs(c, 20);
    if (torn_frozen[c] == 0) begin
      fail($sformatf("ch%0d: no trial left a frozen sample with the old values after the ungate", c));
    end
  endtask

  // Next value for a register of the pair sweep, unlike the one in place. The line-of-sight values
  // are 0.75 and -0.75, so that a change moves the output by well over one step.
  function automatic bit [31:0] torn_flip(int c, bit [7:0] address);
    int p = int'(address[3:0]);
    case (address & 8'hf0)
      CFG_SHIFT: return model.shift(c, p) == 3 ? 32'd0 : 32'd3;
      CFG_LOS_I: return model.los_i(c, p) == 49152 ? 32'd0 : 32'h0000_c000;
      default: return model.los_q(c, p) == -49152 ? 32'd0 : 32'h0003_4000;
    endcase
  endfunction

  // Write one register kind on path 0 and then on path 1, 2 or 3 in back-to-back packets. Every path
  // takes its registers at the start of a sample period, so no sample may take the later path's
  // write without the path-0 one. Offsets step by one core cycle over three sample periods, and
  // each kind and path comes back every nine trials at another phase.
  task automatic torn_pairs(int c);
    bit [7:0] kinds [3] = '{CFG_SHIFT, CFG_LOS_I, CFG_LOS_Q};
    string names [3] = '{"CFG_SHIFT", "CFG_LOS_I", "CFG_LOS_Q"};
    bit [7:0] addresses [$];
    bit [31:0] values [$];
    string what;
    int p;
    int k;
    in_enable[c] = 1'b0;
    wait_drain(c);
    for (int offset = 0; offset < TORN_PAIR_TRIALS; offset++) begin
      p = 1 + offset % 3;
      k = (offset / 3) % 3;
      addresses = '{kinds[k], kinds[k] + 8'(p)};
      values = '{torn_flip(c, addresses[0]), torn_flip(c, addresses[1])};
      what = $sformatf("%s[0] and %s[%0d]", names[k], names[k], p);
      wait_core(40);

      torn_arm(c);
      model_first[c] = new model;
      model_first[c].cfg_write(c, addresses[0], values[0]);
      model_new[c].cfg_write(c, addresses[0], values[0]);
      model_new[c].cfg_write(c, addresses[1], values[1]);
      torn_stream(c, offset, addresses, values);
      torn_expect_new_at_end(c, what);

      if (torn_count(c, TORN_FIRST) > 0 || (torn_count(c, TORN_OLD) > 0 && torn_count(c, TORN_NEW) > 0)) begin
        torn_switches[c]++;
      end
      $display("%0.3f ns: ch%0d %s = %h and %h, %0d core cycles into the stream: %s", $realtime, c, what,
               values[0], values[1], offset, torn_pattern(c));
      torn_disarm(c);
    end
    enable_input(c);
  endtask

  task automatic test_torn();
    power_up();
    bring_up();

    // Path 1 of channel 2 and path 2 of channel 3 pass the input at unit gain, so that a delay
    // change moves every output. Path 0 of channel 0 draws at its first job, so its gain is live early.
    wait_packets(post_cfg(2, CFG_LOS_I + 1, 32'h0001_0000));
    wait_packets(post_cfg(2, CFG_LOS_Q + 1, 32'd0));
    wait_packets(post_cfg(3, CFG_LOS_I + 2, 32'h0001_0000));
    wait_packets(post_cfg(3, CFG_LOS_Q + 2, 32'd0));
    wait_packets(post_cfg(0, CFG_LOS_I + 0, 32'd0));
    wait_packets(post_cfg(0, CFG_LOS_Q + 0, 32'd0));
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    wait_outputs(0, 140);

    fork
      begin
        torn_live(2, 1, 1'b0);
        torn_pairs(2);
      end
      begin
        torn_live(0, 0, 1'b1);
        torn_pairs(0);
      end
      torn_pairs(1);
      begin
        torn_gated(3, 2);
        torn_pairs(3);
      end
    join
    wait_outputs(1, 20);

    for (int c = 0; c < CHANNELS; c++) begin
      if (torn_writes[c] > 0) begin
        $display("torn summary: ch%0d %0d writes, %0d samples checked against both register sets, %0d told them apart, %0d trials switched mid-stream, %0d kept a frozen sample",
                 c, torn_writes[c], torn_samples[c], torn_telling[c], torn_switches[c], torn_frozen[c]);
        if (torn_telling[c] == 0) begin
          fail($sformatf("ch%0d: no checked sample differs between the old and new registers", c));
        end
      end
    end
  endtask

  // Restart phase

  localparam int RESTART_PHASES = 16;

  // Restart the channel by rate changes written at swept phases of clk_ch, with the monitor on.
  task automatic restart_phases(int c);
    realtime offset;
    wait_outputs(c, 20);
    edge_watch[c] = 1'b1;
    for (int phase = 0; phase < RESTART_PHASES; phase++) begin
      wait_outputs(c, 6);
      in_enable[c] = 1'b0;
      if (ch_out_data[c] == 32'd0) begin
        fail($sformatf("ch%0d: output data is zero before restart %0d, so a clear cannot show", c, phase));
      end
      @(posedge clk_ch[c]);
      offset = ch_period[c] * phase / RESTART_PHASES;
      #(offset);
      rate_restart(c, 4 - phase % 2, 3);
      $display("%0.3f ns: ch%0d rate change written %0.3f ns after a clk_ch edge, output data now %h, %0d output changes watched",
               $realtime, c, offset, ch_out_data[c], edge_changes[c]);
      awaiting_first[c] = 1'b1;
      enable_input(c);
    end
    wait_outputs(c, 20);
    edge_watch[c] = 1'b0;
  endtask

  task automatic test_restart_phase();
    power_up();
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b1);
    end
    clock_stop(3, 1000.0, CH_SLOW_NS, 1'b0, 0);
    for (int c = 0; c < 3; c++) begin
      enable_input(c);
    end
    fork
      restart_phases(1);
      restart_phases(3);
    join
    $display("restart_phase summary: ch1 (%0.1f ns) %0d and ch3 (%0.1f ns) %0d output changes, all at clk_ch rising edges unless reported",
             ch_period[1], edge_changes[1], ch_period[3], edge_changes[3]);
  endtask

  // After a restart, path 0 of ch0 is the only path whose job 0 draws noise, so its entry g[1] is the
  // only first new gain that is not zero. The engine delivers it about 55 core cycles after the first
  // rising edge of the returning clock, while the first sample could pop g[0] from the third. The
  // sweep holds the first input back to a fixed rising edge and moves the clk_ch period in quarter
  // nanoseconds, so that the pop of g[0] walks across that delivery in steps of about a fifth of a core cycle.
  localparam int GAIN_RACE_EDGE = 10;
  localparam real GAIN_RACE_FIRST_NS = 26.0;
  localparam real GAIN_RACE_STEP_NS = 0.125;
  localparam int GAIN_RACE_TRIALS = 33;
  localparam int GAIN_RACE_OUTPUTS = 100;

  task automatic gain_race_trial(int c, real period);
    int unsigned mismatched_before = mismatched[c];
    in_enable[c] = 1'b0;
    wait_drain(c);
    clock_hold(c, 400.0 + $urandom_range(0, 200), period, 1'b0, 0, 1'b0);
    stop_allowed[c] = 1'b0;

    // Enable just after a falling edge, so that the first input is offered on the next one and
    // written on rising edge GAIN_RACE_EDGE + 1, counted from 0 at the restart.
    while (ch_rises[c] < restart_rise[c] + GAIN_RACE_EDGE) begin
      @(negedge clk_ch[c]);
    end
    #1;
    enable_input(c);
    wait_outputs(c, GAIN_RACE_OUTPUTS);
    $display("%0.3f ns: gain_race ch%0d at %0.3f ns, first input written %0.1f ns after the restart, %0d outputs off the model",
             $realtime, c, period, (GAIN_RACE_EDGE + 1) * period, mismatched[c] - mismatched_before);
  endtask

  task automatic test_gain_race();
    int unsigned ticket;
    power_up();
    load_coefficients(0, 6);
    load_profiles();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b0);
    end

    // path 0 of ch0 unshifted, so that its Q gain moves the outputs
    ticket = post_cfg(0, CFG_SHIFT, 32'd0);
    wait_packets(ticket);
    for (int c = 0; c < CHANNELS; c++) begin
      start_channel(c);
    end

    // ch0 alone, so that no other channel's jobs move the delivery
    for (int trial = 0; trial < GAIN_RACE_TRIALS; trial++) begin
      gain_race_trial(0, GAIN_RACE_FIRST_NS + trial * GAIN_RACE_STEP_NS);
    end

    // back to 40 MHz, then every channel
    clock_stop(0, 400.0, CH_FAST_NS, 1'b0);
    for (int c = 1; c < CHANNELS; c++) begin
      enable_input(c);
    end
    run_all(100);
  endtask

  // Stop window

  // A clock whose next rising edge comes just after the stop detection threshold returns while its
  // stop is still being declared. The pauses between rising edges are swept 6 ns either side of 21
  // core cycles, which spans that window at any phase of clk_core.
  localparam real WINDOW_CENTRE_CYCLES = 21.0;
  localparam int WINDOW_STEPS = 6;
  localparam real WINDOW_STEP_NS = 1.0;

  int unsigned window_pauses [CHANNELS];
  int unsigned window_flagged [CHANNELS];

  // Hold the clock low after a rising edge so that the next one comes gap later. The clock may be
  // running again when the flag shows, so the old samples may still leave until the converter reset,
  // as in a rate-change restart.
  task automatic window_pause(int c, realtime gap, output bit flagged);
    longint last_rise_core;
    realtime release_at;
    int detect;
    int count = 0;
    in_enable[c] = 1'b0;
    stop_allowed[c] = 1'b1;
    stop_seen[c] = 1'b0;
    clear_seen[c] = 1'b0;
    if (ch_out_data[c] == 32'd0) begin
      fail($sformatf("ch%0d: output data is zero before a pause, so a clear cannot show", c));
    end
    @(posedge clk_ch[c]);
    #0.01;
    ch_hold_level[c] = 1'b0;
    ch_hold_request[c] = 1'b1;
    last_rise_core = rise_core[c];
    release_at = rise_time[c] + gap;
    wait (!ch_running[c]);
    #(release_at - $realtime);
    restart_rise[c] = ch_rises[c];
    ch_hold_request[c] = 1'b0;
    window_pauses[c]++;

    // a flag, if any, shows within the limit after the last rising edge
    while (!stop_seen[c] && count < STOP_DETECT_LIMIT + 8) begin
      @(negedge clk_core);
      count++;
    end
    flagged = stop_seen[c];
    if (flagged) begin
      detect = stop_shown_cycle[c] - last_rise_core;
      if (detect > max_detect_cycles[c]) begin
        max_detect_cycles[c] = detect;
      end
      if (detect > STOP_DETECT_LIMIT) begin
        fail($sformatf("ch%0d: stop shown %0d core cycles after the last clk_ch edge", c, detect));
      end
      wait_converter_reset(c);
      flush(c);
      model.channel_restart(c);
      restarts[c]++;
      stops[c]++;
      window_flagged[c]++;
      wait_clear_shown(c, 400);
      reset_bound[c] = 1'b0;
      wait_rises(c, 4);
      awaiting_first[c] = 1'b1;
    end else begin
      pauses[c]++;
    end
    stop_allowed[c] = 1'b0;
    enable_input(c);
  endtask

  task automatic window_sweep(int c, real period);
    realtime gap;
    bit flagged;
    string outcome;
    int unsigned changes = edge_changes[c];
    int unsigned flags = 0;
    if (ch_period[c] != period) begin
      clock_stop(c, 500.0, period, 1'b0, 0);
    end
    wait_outputs(c, 20);
    edge_watch[c] = 1'b1;
    for (int step = -WINDOW_STEPS; step <= WINDOW_STEPS; step++) begin
      wait_outputs(c, 8);
      gap = WINDOW_CENTRE_CYCLES * core_period + step * WINDOW_STEP_NS;
      window_pause(c, gap, flagged);
      outcome = flagged ? "flagged" : "not flagged";
      if (flagged) flags++;
      $display("%0.3f ns: ch%0d at %0.1f ns, rising edges %0.3f ns (%0.2f core cycles) apart, %s, output data now %h",
               $realtime, c, ch_period[c], gap, gap / core_period, outcome, ch_out_data[c]);
    end
    wait_outputs(c, 20);
    edge_watch[c] = 1'b0;
    $display("%0.3f ns: ch%0d at %0.1f ns, %0d pauses, %0d flagged, %0d output changes watched",
             $realtime, c, ch_period[c], 2 * WINDOW_STEPS + 1, flags, edge_changes[c] - changes);
  endtask

  // Channel 0 sweeps at 40 MHz and then at 10 MHz, channel 2 the other way round.
  task automatic test_stop_window();
    power_up();
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_channel(c, 1'b1);
      enable_input(c);
    end
    fork
      begin
        window_sweep(0, CH_FAST_NS);
        window_sweep(0, CH_SLOW_NS);
      end
      begin
        window_sweep(2, CH_SLOW_NS);
        window_sweep(2, CH_FAST_NS);
      end
    join
    run_all(20);
    $display("stop_window summary: ch0 %0d and ch2 %0d pauses of %0.1f to %0.1f ns at 40 and 10 MHz, %0d and %0d flagged, %0d and %0d output changes, %0d and %0d of them off a clk_ch rising edge",
             window_pauses[0], window_pauses[2], WINDOW_CENTRE_CYCLES * core_period - WINDOW_STEPS * WINDOW_STEP_NS,
             WINDOW_CENTRE_CYCLES * core_period + WINDOW_STEPS * WINDOW_STEP_NS, window_flagged[0], window_flagged[2],
             edge_changes[0], edge_changes[2], edge_misses[0], edge_misses[2]);
  endtask

  // Restart stop

  // A clock that stops just after a restart's flag falls can return while its next stop is being
  // declared. Each trial holds its inputs until the flags settle, then starts every run of the model
  // at the input that the run's release takes.
  localparam real RESTART_STOP_FIRST_NS = 128.0;
  localparam real RESTART_STOP_LAST_NS = 184.0;
  localparam real RESTART_STOP_STEP_NS = 0.5;
  localparam int RESTART_STOP_SAMPLES = 4;
  localparam int RESTART_STOP_HOLD = 40;
  localparam int RESTART_STOP_MATCH = 3;

  // An edge this close to a core edge may be taken on either side of it.
  localparam real EDGE_TIE_NS = 0.002;

  int unsigned restart_trials [CHANNELS];
  int unsigned restart_quiet [CHANNELS];
  int unsigned restart_declared [CHANNELS];
  int unsigned restart_late [CHANNELS];
  int unsigned restart_checked [CHANNELS];
  int unsigned restart_ties [CHANNELS];
  int unsigned restart_early [CHANNELS];
  int unsigned restart_kept [CHANNELS];
  realtime     restart_earliest [CHANNELS];
  realtime     restart_latest [CHANNELS];

  function automatic realtime rise_at(int c, int unsigned number);
    return rise_ring[c][number % 256];
  endfunction

  // the first rising edge after a time, within the trial
  function automatic int unsigned first_rise_after(int c, realtime moment);
    int unsigned number = ch_rises[c];
    int unsigned first = ch_rises[c] + 1;
    while (number > restart_first_rise[c] && rise_at(c, number) > moment) begin
      first = number;
      number--;
    end
    return first;
  endfunction

  function automatic void restart_flag_rise(int c);
    flag_rise_times[c].push_back($realtime);
    run_open[c] = 1'b0;
    run_accepted[c] = 0;
    reset_bound[c] = 1'b1;
  endfunction

  // The flag sets and clears a core cycle before pkt_status shows it. The converter side enters reset
  // at the second or third clk_ch edge after the flag sets, so two edges must come before the clear.
  // One edge is enough when the edge before it came under the last flag, because the converter side
  // then stayed in reset from that flag on.
  function automatic void restart_flag_fall(int c);
    realtime clear = $realtime - core_period;
    realtime set;
    realtime previous_edge;
    bit kept = 1'b0;
    int count = 0;
    int last = flag_fall_times[c].size() - 1;
    int unsigned first_under = 0;
    if (flag_rise_times[c].size() > 0) begin
      set = flag_rise_times[c][flag_rise_times[c].size() - 1] - core_period;
      for (int unsigned n = ch_rises[c]; n > restart_first_rise[c] && rise_at(c, n) > set - EDGE_TIE_NS; n--) begin
        if (rise_at(c, n) < clear) begin
          count++;
          first_under = n;
        end
      end
      if (count == 1 && last >= 0 && first_under - 1 > restart_first_rise[c]) begin
        previous_edge = rise_at(c, first_under - 1);
        if (previous_edge > flag_rise_times[c][last] - core_period - EDGE_TIE_NS && previous_edge < flag_fall_times[c][last] - core_period) begin
          restart_kept[c]++;
          $display("%0.3f ns: ch%0d stop flag cleared on one clk_ch%0d edge, %0.3f ns, with the converter side in reset since the edge at %0.3f ns under the last flag",
                   $realtime, c, c, rise_at(c, first_under), previous_edge);
          kept = 1'b1;
        end
      end
      if (count < 2 && !kept) begin
        fail($sformatf("ch%0d: pkt_status[%0d] high from %0.3f to %0.3f ns, the stop flag cleared %0d clk_ch%0d rising edges after it set, before the converter side's reset at the second or third",
                       c, c, set + core_period, $realtime, count, c));
      end
    end
    flag_fall_times[c].push_back($realtime);
    flag_fall_rise[c] = ch_rises[c];
    release_rise[c] = first_rise_after(c, clear) + 2;
    run_open[c] = 1'b1;
    run_accepted[c] = 0;
    reset_bound[c] = 1'b0;
    restart_rise[c] = ch_rises[c];
    awaiting_first[c] = 1'b1;
  endfunction

  // Offer on every edge from the first flag on, so that inputs meet each release, and stop once the
  // run after the last release has its inputs.
  function automatic void restart_offer(int c);
    int last = held_rise[c].size() - 1;
    if (run_open[c] && ch_rises[c] >= release_rise[c] && last >= 0 && held_rise[c][last] == ch_rises[c]) begin
      run_accepted[c]++;
    end
    burst_left[c] = (flag_rise_times[c].size() > 0 && run_accepted[c] < RESTART_STOP_SAMPLES) ? 1 : 0;
  endfunction

  // pause after the last rising edge
  task automatic hold_after_rise(int c, int level, realtime gap);
    realtime release_at = rise_time[c] + gap - (level == 1 ? ch_period[c] / 2.0 : 0.0);
    ch_hold_level[c] = 1'(level);
    ch_hold_request[c] = 1'b1;
    wait (!ch_running[c]);
    if (release_at > $realtime) begin
      #(release_at - $realtime);
    end
    ch_hold_request[c] = 1'b0;
    wait (ch_running[c]);
  endtask

  function automatic int unsigned outputs_after(int c, realtime moment);
    int unsigned count = 0;
    foreach (observed_time[c][i]) begin
      if (observed_time[c][i] > moment) count++;
    end
    return count;
  endfunction

  function automatic int first_held_from(int c, int unsigned number);
    foreach (held_rise[c][i]) begin
      if (held_rise[c][i] >= number) return i;
    end
    return -1;
  endfunction

  // outputs against a model copy from a held input on
  function automatic bit run_matches(int c, int first, int first_output, int count);
    fce_model copy = new model;
    copy.channel_restart(c);
    for (int i = 0; i < count; i++) begin
      if (first + i >= held[c].size()) return 1'b0;
      if (copy.push_sample(c, held[c][first + i]) !== observed[c][first_output + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // held input on the port while pkt_status is high
  function automatic bit offered_while_flagged(int c, int index);
    realtime offered_at = held_time[c][index];
    realtime taken_at = (held_rise[c][index] <= ch_rises[c]) ? rise_at(c, held_rise[c][index]) : $realtime;
    realtime high_end;
    foreach (flag_rise_times[c][j]) begin
      high_end = (j < flag_fall_times[c].size()) ? flag_fall_times[c][j] : $realtime;
      if (offered_at < high_end && taken_at > flag_rise_times[c][j]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int edges_between(int c, realtime after, int unsigned number);
    int count = 0;
    for (int unsigned n = number; n > restart_first_rise[c] && rise_at(c, n) > after; n--) begin
      count++;
    end
    return count;
  endfunction

  // runs of the trial against the model
  function automatic void restart_check(int c);
    int falls = flag_fall_times[c].size();
    int rises = flag_rise_times[c].size();
    int next_output = 0;
    int first_output;
    int run_outputs;
    int unsigned first_edge;
    int unsigned start_edge;
    int unsigned other_start;
    bit tie;
    int expected_first;
    int other_first;
    int chosen;
    int found;
    realtime clear;
    realtime run_end;
    realtime next_set;

    while (next_output < observed[c].size() && (falls == 0 || observed_time[c][next_output] < flag_fall_times[c][0])) begin
      compare(c, observed[c][next_output]);
      next_output++;
    end

    for (int run = 0; run < falls; run++) begin
      clear = flag_fall_times[c][run] - core_period;
      run_end = (run + 1 < falls) ? flag_fall_times[c][run + 1] : $realtime + 1.0;
      next_set = (run + 1 < rises) ? flag_rise_times[c][run + 1] - core_period : $realtime + 1.0;

      // first input after the release, two edges after the first edge past the clear
      first_edge = first_rise_after(c, clear);
      start_edge = first_edge + 2;
      tie = 1'b0;
      other_start = start_edge;
      if (first_edge <= ch_rises[c] && rise_at(c, first_edge) - clear <= EDGE_TIE_NS) begin
        tie = 1'b1;
        other_start = start_edge + 1;
      end else if (first_edge - 1 > restart_first_rise[c] && clear - rise_at(c, first_edge - 1) <= EDGE_TIE_NS) begin
        tie = 1'b1;
        other_start = start_edge - 1;
      end
      expected_first = first_held_from(c, start_edge);
      other_first = first_held_from(c, other_start);

      first_output = next_output;
      run_outputs = 0;
      while (first_output + run_outputs < observed[c].size() && observed_time[c][first_output + run_outputs] < run_end) begin
        run_outputs++;
      end

      // sample 0 of the run
      chosen = expected_first;
      if (run_outputs > 0) begin
        if (expected_first >= 0 && run_matches(c, expected_first, first_output, run_outputs < RESTART_STOP_MATCH ? run_outputs : RESTART_STOP_MATCH)) begin
          chosen = expected_first;
        end else if (tie && other_first >= 0 && run_matches(c, other_first, first_output, run_outputs < RESTART_STOP_MATCH ? run_outputs : RESTART_STOP_MATCH)) begin
          chosen = other_first;
          restart_ties[c]++;
          $display("%0.3f ns: ch%0d clk_ch edge %0.3f ns meets the flag's clear at %0.3f ns, the run starts at edge %0d instead of %0d",
                   $realtime, c, rise_at(c, first_edge), clear, other_start, start_edge);
        end else begin
          found = -1;
          for (int i = 0; i < held[c].size() && found < 0; i++) begin
            if (run_matches(c, i, first_output, run_outputs < RESTART_STOP_MATCH ? run_outputs : RESTART_STOP_MATCH)) found = i;
          end
          if (found < 0) begin
            fail($sformatf("ch%0d: the run after pkt_status[%0d] fell at %0.3f ns matches the model from none of the %0d inputs held",
                           c, c, flag_fall_times[c][run], held[c].size()));
          end else begin
            fail($sformatf("ch%0d: the run after pkt_status[%0d] fell at %0.3f ns starts at input %h, offered at %0.3f ns and taken at clk_ch%0d rising edge %0d after the flag cleared%s, not at the input of edge 3",
                           c, c, flag_fall_times[c][run], held[c][found], held_time[c][found], c,
                           edges_between(c, clear, held_rise[c][found]),
                           offered_while_flagged(c, found) ? $sformatf(", while pkt_status[%0d] was high", c) : ""));
          end
        end
        if (chosen >= 0 && offered_while_flagged(c, chosen)) begin
          fail($sformatf("ch%0d: input %h of the run after %0.3f ns was on the port while pkt_status[%0d] was high",
                         c, held[c][chosen], flag_fall_times[c][run], c));
        end
      end

      // the run in the model
      model.channel_restart(c);
      restarts[c]++;
      stops[c]++;
      expected[c].delete();
      expected_time[c].delete();
      out_index[c] = 0;
      if (chosen >= 0) begin
        for (int i = chosen; i < held[c].size(); i++) begin
          if (held_rise[c][i] <= ch_rises[c] && rise_at(c, held_rise[c][i]) >= next_set) break;
          accept(c, held[c][i], held_time[c][i]);
        end
      end
      for (int i = 0; i < run_outputs; i++) begin
        compare(c, observed[c][first_output + i]);
      end
      restart_checked[c] += run_outputs;
      next_output = first_output + run_outputs;
    end
  endfunction

  function automatic void restart_close(int c);
    restart_watch[c] = 1'b0;
    burst_left[c] = 0;
    in_hold[c] = 1'b0;
    collect_mode[c] = 1'b0;
    held[c].delete();
    held_rise[c].delete();
    held_time[c].delete();
    observed[c].delete();
    observed_time[c].delete();
    run_open[c] = 1'b0;
    reset_bound[c] = 1'b0;
    stop_allowed[c] = 1'b0;
  endfunction

  // Restart, then a pause from rising edge stop_edge after the fall. Stop edge 0 pauses a clock-stop
  // restart at its second returning edge instead, which resets the converter side before the fall.
  task automatic restart_trial(int c, realtime gap, int stop_edge, int level, bit by_rate);
    realtime deadline;
    realtime held_at;
    realtime returned_at;
    realtime set;
    int unsigned target;
    bit [31:0] word;
    string kind = "clock stop";
    string held_level = "low";
    string outcome;
    int detect;
    int unsigned stopped_rise;
    int unsigned checked_before = restart_checked[c];
    int unsigned errors_before = errors;
    longint held_core;

    // idle channel
    deadline = $realtime + 5000.0;
    while ((expected[c].size() > 0 || held[c].size() > 0) && $realtime < deadline) begin
      #50;
    end
    if (expected[c].size() > 0 || held[c].size() > 0) begin
      fail($sformatf("ch%0d: %0d outputs did not arrive before the trial", c, expected[c].size()));
    end
    flush(c);
    flag_rise_times[c].delete();
    flag_fall_times[c].delete();
    held_time[c].delete();
    observed_time[c].delete();
    run_open[c] = 1'b0;
    run_accepted[c] = 0;
    burst_left[c] = 0;
    burst_index[c] = 0;
    restart_first_rise[c] = ch_rises[c];
    stop_allowed[c] = 1'b1;
    in_hold[c] = 1'b1;
    collect_mode[c] = 1'b1;
    restart_watch[c] = 1'b1;

    // restart
    if (by_rate) begin
      kind = "rate change";
      word = rate_word(model.cfg_l1[c] == 4 ? 3 : 4, 3);
      if (!model.rate_change(c, word)) begin
        fail($sformatf("ch%0d: the rate write would not restart the channel", c));
      end
      wait_packets(post_cfg(c, CFG_RATE, word));
    end else begin
      @(posedge clk_ch[c]);
      #0.01;
      stopped_rise = ch_rises[c];
      hold_after_rise(c, level, RESTART_STOP_HOLD * core_period);
    end

    // pause at the second returning edge
    if (stop_edge == 0) begin
      while (ch_rises[c] < stopped_rise + 2) begin
        @(posedge clk_ch[c]);
      end
      #0.01;
      held_at = rise_time[c];
      held_core = rise_core[c];
      returned_at = held_at + gap;
      hold_after_rise(c, level, gap);
    end

    // Poll finely, so that the first rising edge after the fall is still ahead.
    deadline = $realtime + (RESTART_HOLD + 400) * core_period;
    while (flag_fall_times[c].size() == 0 && $realtime < deadline) begin
      #0.25;
    end
    if (flag_fall_times[c].size() == 0) begin
      fail($sformatf("ch%0d: stop flag of the %s restart still set at %0.3f ns", c, kind, $realtime));
      restart_close(c);
      return;
    end

    // pause
    if (stop_edge > 0) begin
      target = flag_fall_rise[c] + stop_edge;
      while (ch_rises[c] < target) begin
        @(posedge clk_ch[c]);
      end
      #0.01;
      held_at = rise_time[c];
      held_core = rise_core[c];
      returned_at = held_at + gap;
      hold_after_rise(c, level, gap);
    end

    // the flag, if any, and the outputs of the last run
    if (held_at + (STOP_DETECT_LIMIT + 8) * core_period > $realtime) begin
      #(held_at + (STOP_DETECT_LIMIT + 8) * core_period - $realtime);
    end
    deadline = $realtime + 400 * core_period;
    while (flag_fall_times[c].size() < flag_rise_times[c].size() && $realtime < deadline) begin
      @(negedge clk_core);
    end
    if (flag_fall_times[c].size() < flag_rise_times[c].size()) begin
      fail($sformatf("ch%0d: stop flag still set 400 core cycles after the pause", c));
    end
    if (flag_rise_times[c].size() > 1) begin
      detect = stop_shown_cycle[c] - held_core;
      if (detect > max_detect_cycles[c]) max_detect_cycles[c] = detect;
      if (detect > STOP_DETECT_LIMIT) begin
        fail($sformatf("ch%0d: stop shown %0d core cycles after the last clk_ch edge", c, detect));
      end
    end
    deadline = $realtime + (RESTART_OUTPUT_LIMIT + 40) * ch_period[c];
    while ((run_accepted[c] < RESTART_STOP_SAMPLES
            || outputs_after(c, flag_fall_times[c][flag_fall_times[c].size() - 1]) < RESTART_STOP_SAMPLES)
           && $realtime < deadline) begin
      #10;
    end
    if (run_accepted[c] < RESTART_STOP_SAMPLES) begin
      fail($sformatf("ch%0d: %0d inputs accepted since the last release", c, run_accepted[c]));
    end

    // check on a falling edge, away from the port's events
    @(negedge clk_ch[c]);
    #1;
    restart_check(c);
    restart_close(c);

    // outcome
    restart_trials[c]++;
    if (flag_rise_times[c].size() < 2) begin
      restart_quiet[c]++;
      outcome = "not flagged";
    end else begin
      set = flag_rise_times[c][1] - core_period;
      if (returned_at < set) begin
        restart_declared[c]++;
      end else begin
        restart_late[c]++;
      end
      if (returned_at - set < restart_earliest[c]) restart_earliest[c] = returned_at - set;
      if (returned_at - set > restart_latest[c]) restart_latest[c] = returned_at - set;
      if (returned_at < set) begin
        outcome = $sformatf("flagged, back %0.1f ns before the flag set", set - returned_at);
      end else begin
        outcome = $sformatf("flagged, back %0.1f ns after the flag set", returned_at - set);
      end
      if (flag_rise_times[c].size() > 2) begin
        outcome = $sformatf("%s, %0d flags", outcome, flag_rise_times[c].size() - 1);
      end
    end
    if (level == 1) held_level = "high";
    if (stop_edge == 0) begin
      restart_early[c]++;
      $display("%0.3f ns: ch%0d %s restart, clock held %s at the second returning edge for %0.1f ns, %s, %0d outputs checked, %0d errors",
               $realtime, c, kind, held_level, gap, outcome, restart_checked[c] - checked_before,
               errors - errors_before);
    end else begin
      $display("%0.3f ns: ch%0d %s restart, clock held %s at rising edge %0d after the fall for %0.1f ns, %s, %0d outputs checked, %0d errors",
               $realtime, c, kind, held_level, stop_edge, gap, outcome, restart_checked[c] - checked_before,
               errors - errors_before);
    end
  endtask

  // Edges 1 and 2 alternate, so that each is swept in 1 ns steps. The restart kind alternates every
  // two pauses and the hold level every four. A second pass of clock-stop restarts then pauses at the
  // second returning edge in 0.5 ns steps, with the hold level alternating every four.
  task automatic restart_sweep(int c, int offset);
    int steps = $rtoi((RESTART_STOP_LAST_NS - RESTART_STOP_FIRST_NS) / RESTART_STOP_STEP_NS + 0.5);
    restart_earliest[c] = 1.0e9;
    restart_latest[c] = -1.0e9;
    if (ch_period[c] != CH_FAST_NS) begin
      clock_stop(c, 500.0, CH_FAST_NS, 1'b0, 0);
    end
    in_enable[c] = 1'b0;
    edge_watch[c] = 1'b1;
    for (int step = 0; step <= steps; step++) begin
      restart_trial(c, RESTART_STOP_FIRST_NS + step * RESTART_STOP_STEP_NS, 1 + (step + offset) % 2,
                    (step / 4 + offset) % 2, 1'((step / 2 + offset) % 2));
    end
    for (int step = 0; step <= steps; step++) begin
      restart_trial(c, RESTART_STOP_FIRST_NS + step * RESTART_STOP_STEP_NS, 0, (step / 4 + offset) % 2, 1'b0);
    end
    edge_watch[c] = 1'b0;
    $display("%0.3f ns: ch%0d %0d pauses, %0d of them at the second returning edge, %0d not flagged, %0d back before the flag set and %0d after it (from %0.1f ns before to %0.1f ns after), %0d outputs checked",
             $realtime, c, restart_trials[c], restart_early[c], restart_quiet[c], restart_declared[c], restart_late[c],
             -restart_earliest[c], restart_latest[c], restart_checked[c]);
  endtask

  task automatic test_restart_stop();
    power_up();
    bring_up();
    configure_channel(0, 1'b1);
    configure_channel(3, 1'b1);
    enable_input(1);
    enable_input(2);
    fork
      restart_sweep(0, 0);
      restart_sweep(3, 1);
    join
    enable_input(0);
    enable_input(3);
    run_all(20);
    $display("restart_stop summary: %0d and %0d pauses of %0.1f to %0.1f ns on ch0 and ch3 (%0d and %0d at the second returning edge), %0d and %0d flagged, %0d and %0d outputs checked, %0d and %0d clears met by a clk_ch edge, %0d and %0d clears on one edge with the converter side kept in reset",
             restart_trials[0], restart_trials[3], RESTART_STOP_FIRST_NS, RESTART_STOP_LAST_NS,
             restart_early[0], restart_early[3],
             restart_declared[0] + restart_late[0], restart_declared[3] + restart_late[3],
             restart_checked[0], restart_checked[3], restart_ties[0], restart_ties[3],
             restart_kept[0], restart_kept[3]);
  endtask

  // Rate change with the output buffer full

  // From 13.1 to 40 MHz the output buffer drains faster than samples arrive and never fills in steady
  // operation. A restart that clears the buffer's read side before its write side leaves the writer
  // seeing every sample pushed since the last restart, and eight of them look like a full buffer.
  // Each trial sends a lead of 0 to 6 samples after a restart and lets them drain, then a burst that
  // brings the count to nine. CFG_RATE posted FULL_REACH_NS after the burst's first write, less a
  // sample period per lead sample, resets the converter side as the ninth sample is pushed, and the
  // sweep also posts it up to FULL_SPREAD clk_ch edges earlier and later.
  localparam int FULL_LEADS = 7;
  localparam int FULL_COUNT = 9;
  localparam int FULL_SPREAD = 2;
  localparam int FULL_PASSES = 2;
  localparam real FULL_REACH_NS = 800.0;

  int unsigned full_trials [CHANNELS];

  task automatic full_trial(int c, int lead, int edges, int log_r1, int log_r2);
    int unsigned first;
    if (lead > 0) begin
      offer_burst(c, lead);
      wait_drain(c);
    end

    // burst from rising edge first, CFG_RATE posted just after rising edge first + edges
    @(posedge clk_ch[c]);
    #1;
    per_frame[c] = FRAME;
    frame_position[c] = FRAME - 1;
    offer_budget[c] = FULL_COUNT - lead;
    in_enable[c] = 1'b1;
    first = ch_rises[c] + 1;
    while (ch_rises[c] < first + edges) begin
      @(posedge clk_ch[c]);
    end
    #0.5;
    in_enable[c] = 1'b0;
    offer_budget[c] = -1;
    rate_restart(c, log_r1, log_r2);
    awaiting_first[c] = 1'b1;
    full_trials[c]++;
  endtask

  // Alternate (L1, L2) between (3, 4) and (5, 3), and between (4, 3) and (3, 5) on the second pass.
  task automatic full_sweep(int c, real period);
    int centre;
    int trial = 0;
    int unsigned matched_before;
    if (ch_period[c] != period) begin
      clock_stop(c, 500.0, period, 1'b0, 0);
    end
    in_enable[c] = 1'b0;
    wait_drain(c);
    rate_restart(c, 5, 3);
    matched_before = matched[c];
    for (int pass = 0; pass < FULL_PASSES; pass++) begin
      for (int lead = 0; lead < FULL_LEADS; lead++) begin
        centre = $rtoi((FULL_REACH_NS - SAMPLE_CYCLES * core_period * lead) / period);
        for (int edges = centre - FULL_SPREAD; edges <= centre + FULL_SPREAD; edges++) begin
          if (pass == 0) begin
            full_trial(c, lead, edges, (trial % 2 == 0) ? 3 : 5, (trial % 2 == 0) ? 4 : 3);
          end else begin
            full_trial(c, lead, edges, (trial % 2 == 0) ? 4 : 3, (trial % 2 == 0) ? 3 : 5);
          end
          trial++;
        end
      end
      $display("%0.3f ns: ch%0d at %0.1f ns, pass %0d done, %0d rate changes, %0d outputs matched since the first",
               $realtime, c, period, pass, trial, matched[c] - matched_before);
    end

    // run on from the last restart
    enable_input(c);
    wait_outputs(c, 40);
  endtask

  task automatic test_rate_full();
    power_up();
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_input(c);
    end
    fork
      full_sweep(0, 76.3);
      full_sweep(1, 50.0);
      full_sweep(2, CH_FAST_NS);
      wait_outputs(3, 200);
    join
    $display("rate_full summary: %0d, %0d and %0d rate changes on ch0 (%0.1f ns), ch1 (%0.1f ns) and ch2 (%0.1f ns), leads 0 to %0d, first output after a restart within %0d, %0d and %0d clk_ch cycles",
             full_trials[0], full_trials[1], full_trials[2], ch_period[0], ch_period[1], ch_period[2], FULL_LEADS - 1,
             max_restart_cycles[0], max_restart_cycles[1], max_restart_cycles[2]);
  endtask

  // Run

  function automatic realtime watchdog_for(string name);
    case (name)
      "workload": return 400000.0;
      "stop_restart": return 900000.0;
      "seed_race": return 900000.0;
      "short_stop": return 600000.0;
      "start": return 400000.0;
      "config": return 500000.0;
      "round_edges": return 400000.0;
      "torn": return 400000.0;
      "restart_phase": return 300000.0;
      "gain_race": return 600000.0;
      "stop_window": return 300000.0;
      "rate_full": return 400000.0;
      "restart_stop": return 400000.0;
      default: return 300000.0;
    endcase
  endfunction

  // A run may chain tests, as capture+round_edges, each from its own chip reset.
  function automatic void split_tests(string names, ref string parts[$]);
    int first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        parts.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic realtime watchdog_total(string names);
    string parts[$];
    realtime total = 0;
    split_tests(names, parts);
    foreach (parts[i]) begin
      total += watchdog_for(parts[i]);
    end
    return total;
  endfunction

  task automatic quiesce();
    for (int c = 0; c < CHANNELS; c++) begin
      in_enable[c] = 1'b0;
    end
    fork
      wait_drain(0);
      wait_drain(1);
      wait_drain(2);
      wait_drain(3);
    join
  endtask

  task automatic run_test();
    string parts[$];
    split_tests(test_name, parts);
    foreach (parts[i]) begin
      run_one(parts[i]);
    end
    quiesce();
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "reset": test_reset();
      "config": test_config();
      "capture": test_capture();
      "overflow": test_overflow();
      "rate_change": test_rate_change();
      "short_stop": test_short_stop();
      "start": test_start();
      "full_rate": test_full_rate();
      "gate_pulse": test_gate_pulse();
      "seed_race": test_seed_race();
      "round_edges": test_round_edges();
      "torn": test_torn();
      "restart_phase": test_restart_phase();
      "gain_race": test_gain_race();
      "stop_window": test_stop_window();
      "rate_full": test_rate_full();
      "restart_stop": test_restart_stop();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() > 0) begin
        fail($sformatf("ch%0d: %0d expected outputs never came", c, expected[c].size()));
      end
      $display("ch%0d: offered %0d, outputs %0d, matched %0d (%0d at full scale), mismatched %0d, restarts %0d, stop shown after %0d core cycles at most, first output after a restart within %0d clk_ch cycles",
               c, offered[c], outputs[c], matched[c], full_scale[c], mismatched[c], restarts[c], max_detect_cycles[c],
               max_restart_cycles[c]);
      if (matched[c] == 0 && test_name != "capture") begin
        fail($sformatf("ch%0d: no output was checked", c));
      end
    end
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    model = new();
    $display("erie_fce_tb: test %s, seed %0d, clk_core %0.3f ns, watchdog %0.0f ns",
             test_name, seed, core_period, watchdog_total(test_name));
    run_test();
    finish_run();
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_total(test_name));
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_total(test_name)));
    finish_run();
  end

endmodule
