// ERIE-FCE reference model

package fce_model_pkg;

  import fce_pkg::*;

  localparam int COEF_WORDS = 128;
  localparam int SECTIONS = 8;
  localparam int INTERP_SECTION = 4;
  localparam int DOPPLER_PERIOD = 16;
  localparam int LINE_SAMPLES = 1024;
  localparam int PENDING_DEPTH = 4;
  localparam int GAIN_SHIFT = STATE_W - GAIN_W;

  // Count the data words that follow a header
  function automatic int packet_data_words(bit [3:0] kind);
    case (kind)
      PKT_CFG: return 1;
      PKT_COEF: return 2;
      PKT_SEED: return 3;
      default: return 0;
    endcase
  endfunction

  // Saturate to a signed width
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Clamp a rate field to its log2 range
  function automatic int clamp_rate(bit [2:0] field);
    if (int'(field) < RATE_LOG_MIN) return RATE_LOG_MIN;
    if (int'(field) > RATE_LOG_MAX) return RATE_LOG_MAX;
    return int'(field);
  endfunction

  // Advance the noise LFSR by one step
  function automatic bit [95:0] lfsr_step(bit [95:0] state);
    bit feedback;
    feedback = state[95] ^ state[93] ^ state[48] ^ state[46];
    return {state[94:0], feedback};
  endfunction

  // Advance the noise LFSR by 96 steps at once
  // The register is read as a bit sequence (bit i at state[95 - i]) and extended by the feedback recurrence.
  // The 96 new bits are the next state, so this form does not share code with the single step.
  function automatic bit [95:0] lfsr_leap(bit [95:0] state);
    bit sequence_bits [192];
    bit [95:0] result;
    for (int i = 0; i < 96; i++) begin
      sequence_bits[i] = state[95 - i];
    end
    for (int k = 0; k < 96; k++) begin
      sequence_bits[96 + k] = sequence_bits[k] ^ sequence_bits[k + 2] ^ sequence_bits[k + 47] ^ sequence_bits[k + 49];
    end
    for (int i = 0; i < 96; i++) begin
      result[95 - i] = sequence_bits[96 + i];
    end
    return result;
  endfunction

  // Sum twelve signed bytes of a state, scaled to the 24-bit noise value
  function automatic int noise_value(bit [95:0] state);
    int sum;
    sum = 0;
    for (int k = 0; k < 12; k++) begin
      sum += int'($signed(state[8 * k +: 8]));
    end
    return sum <<< 8;
  endfunction

  // Read one field of a 96-bit section record
  function automatic longint record_field(bit [95:0] record, int low);
    return longint'($signed(record[low +: COEF_W]));
  endfunction

  // Form the two sums of a section: feedback part, then feedforward on the same accumulator
  function automatic void section_sums(bit [95:0] record, int x, int w1, int w2, output longint acc,
                                       output longint acc2);
    acc = record_field(record, 78) * longint'(x) - record_field(record, 60) * longint'(w1)
          - record_field(record, 42) * longint'(w2);
    acc2 = acc + record_field(record, 24) * longint'(w1) + record_field(record, 6) * longint'(w2);
  endfunction

  // Run one biquad section on one lane
  function automatic int section_step(bit [95:0] record, int x, inout int w1, inout int w2);
    int sh;
    longint acc;
    longint acc2;
    int w;
    int y;
    sh = int'(record[3:0]);
    section_sums(record, x, w1, w2, acc, acc2);
    w = int'(saturate((acc + (longint'(1) <<< 15)) >>> 16, STATE_W));
    y = int'(saturate((acc2 + (longint'(1) <<< (15 + sh))) >>> (16 + sh), STATE_W));

    w2 = w1;
    w1 = w;
    return y;
  endfunction

  // Rounding edges of a section sum, as a bit per kind
  localparam int EDGE_KINDS = 9;
  localparam int EDGE_BELOW_ZERO = 0;
  localparam int EDGE_PLUS_HALF = 1;
  localparam int EDGE_MINUS_HALF = 2;
  localparam int EDGE_UPPER_INSIDE = 3;
  localparam int EDGE_UPPER_OUTSIDE = 4;
  localparam int EDGE_UPPER_CARRY = 5;
  localparam int EDGE_LOWER_INSIDE = 6;
  localparam int EDGE_LOWER_CARRY = 7;
  localparam int EDGE_LOWER_OUTSIDE = 8;

  // A carry edge rounds up across a multiple of 2^23: from just below 2^23 to 2^23, or from just below
  // -2^23 to -2^23.
  function automatic bit [EDGE_KINDS-1:0] rounding_edges(longint sum, int shift);
    longint half;
    longint floor_value;
    longint rounded;
    longint top;
    bit [EDGE_KINDS-1:0] edges;
    half = longint'(1) <<< (15 + shift);
    floor_value = sum >>> (16 + shift);
    rounded = (sum + half) >>> (16 + shift);
    top = longint'(1) <<< (STATE_W - 1);
    edges = '0;
    edges[EDGE_BELOW_ZERO] = (sum >= -half) && (sum <= -1);
    edges[EDGE_PLUS_HALF] = (sum == half);
    edges[EDGE_MINUS_HALF] = (sum == -half);
    edges[EDGE_UPPER_INSIDE] = (rounded == top - 1);
    edges[EDGE_UPPER_OUTSIDE] = (rounded == top);
    edges[EDGE_UPPER_CARRY] = (rounded == top) && (floor_value == top - 1);
    edges[EDGE_LOWER_INSIDE] = (rounded == -top);
    edges[EDGE_LOWER_CARRY] = (rounded == -top) && (floor_value == -top - 1);
    edges[EDGE_LOWER_OUTSIDE] = (rounded == -top - 1);
    return edges;
  endfunction

  function automatic string edge_name(int kind);
    case (kind)
      EDGE_BELOW_ZERO: return "sum in [-half, -1]";
      EDGE_PLUS_HALF: return "sum +half";
      EDGE_MINUS_HALF: return "sum -half";
      EDGE_UPPER_INSIDE: return "rounds to 2^23-1";
      EDGE_UPPER_OUTSIDE: return "rounds to 2^23";
      EDGE_UPPER_CARRY: return "rounds up to 2^23";
      EDGE_LOWER_INSIDE: return "rounds to -2^23";
      EDGE_LOWER_CARRY: return "rounds up to -2^23";
      default: return "rounds to -2^23-1";
    endcase
  endfunction

  // Decide whether a job runs the Doppler sections
  function automatic bit doppler_job(longint job, int channel, int path);
    return ((job + longint'(channel * PATHS) + longint'(path)) % longint'(DOPPLER_PERIOD)) == 0;
  endfunction

  // Interpolate one component with the cubic Farrow filter
  function automatic longint farrow(longint a, longint b, longint c, longint e, int mu);
    longint v3;
    longint v2;
    longint v1;
    longint v0;
    longint h2;
    longint h1;
    longint h0;
    v3 = -a + 3 * b - 3 * c + e;
    v2 = 3 * a - 6 * b + 3 * c;
    v1 = -2 * a - 3 * b + 6 * c - e;
    v0 = 6 * b;
    h2 = v2 + ((v3 * longint'(mu)) >>> FRAC_W);
    h1 = v1 + ((h2 * longint'(mu)) >>> FRAC_W);
    h0 = v0 + ((h1 * longint'(mu)) >>> FRAC_W);
    return saturate((h0 * 10923 + (longint'(1) <<< 15)) >>> 16, SAMPLE_W);
  endfunction

  // Shift the interpolated gain and add the line-of-sight value
  function automatic longint tap_gain(longint base, int shift, longint los);
    return saturate((base >>> shift) + los, GAIN_W);
  endfunction

  // Round and saturate the path sum to a sample component
  function automatic longint output_round(longint acc);
    return saturate((acc + (longint'(1) <<< 15)) >>> 16, SAMPLE_W);
  endfunction

  // Gain interpolator state of one path and component (names as in the datapath description)
  typedef struct {
    longint gp1;
    longint dp1;
    longint d2;
    longint s1;
    longint s2;
    longint op2;
    longint ep2;
    longint e2;
    longint t1;
    longint t2;
  } cic_state_t;

  function automatic cic_state_t cic_cleared();
    cic_state_t state;
    state.gp1 = 0;
    state.dp1 = 0;
    state.d2 = 0;
    state.s1 = 0;
    state.s2 = 0;
    state.op2 = 0;
    state.ep2 = 0;
    state.e2 = 0;
    state.t1 = 0;
    state.t2 = 0;
    return state;
  endfunction

  // Run both interpolators for sample n (gain is used only when n is a multiple of R1*R2)
  function automatic longint cic_sample(inout cic_state_t state, input int log1, input int log2, input longint n,
                                        input longint gain);
    longint ratio2;
    longint ratio;
    longint d1;
    longint u1;
    longint o1;
    longint e1;
    longint u2;
    ratio2 = longint'(1) <<< log2;
    ratio = longint'(1) <<< (log1 + log2);

    // comb 1
    if (n % ratio == 0) begin
      d1 = gain - state.gp1;
      state.gp1 = gain;
      state.d2 = d1 - state.dp1;
      state.dp1 = d1;
    end

    // stage 1 integrators and comb 2
    if (n % ratio2 == 0) begin
      u1 = (n % ratio == 0) ? state.d2 : 0;
      state.s1 += u1;
      state.s2 += state.s1;
      o1 = state.s2 >>> log1;
      e1 = o1 - state.op2;
      state.op2 = o1;
      state.e2 = e1 - state.ep2;
      state.ep2 = e1;
    end

    // stage 2 integrators
    u2 = (n % ratio2 == 0) ? state.e2 : 0;
    state.t1 += u2;
    state.t2 += state.t1;
    return state.t2 >>> log2;
  endfunction

  class fce_model;

    // shared memories
    bit [47:0] coef_mem [COEF_WORDS];
    int prof_nd [PROFILES];
    int prof_ni [PROFILES];

    // channel configuration
    int cfg_profile [CHANNELS][PATHS];
    int cfg_delay [CHANNELS][PATHS];
    int cfg_mu [CHANNELS][PATHS];
    int cfg_shift [CHANNELS][PATHS];
    int cfg_los_i [CHANNELS][PATHS];
    int cfg_los_q [CHANNELS][PATHS];
    int cfg_l1 [CHANNELS];
    int cfg_l2 [CHANNELS];
    bit [95:0] seed_reg [CHANNELS][2];
    bit run [CHANNELS];
    bit gate [CHANNELS];

    // fading state
    bit [95:0] noise [CHANNELS][2];
    longint draw_count [CHANNELS];
    bit seed_waiting [CHANNELS][2];
    bit [95:0] seed_waiting_value [CHANNELS][2];
    longint seed_waiting_draw [CHANNELS][2];
    int state_w1 [CHANNELS][PATHS][SECTIONS][2];
    int state_w2 [CHANNELS][PATHS][SECTIONS][2];
    longint job_count [CHANNELS][PATHS];
    int next_path [CHANNELS];

    // gains computed ahead of their use
    // Fixed arrays are used instead of queues because Verilator 5 loses a pop_front on a queue indexed
    // through an array dimension of 6 (it pops a temporary copy).
    int pending_i [CHANNELS][PATHS][PENDING_DEPTH];
    int pending_q [CHANNELS][PATHS][PENDING_DEPTH];
    int pending_head [CHANNELS][PATHS];
    int pending_count [CHANNELS][PATHS];
    longint gains_taken [CHANNELS][PATHS];

    // rounding edges seen, by rounding (0 for w, 1 for y), lane and kind
    longint edge_count [2][2][EDGE_KINDS];

    // datapath state
    cic_state_t cic [CHANNELS][PATHS][2];
    bit [31:0] line [CHANNELS][LINE_SAMPLES];
    longint sample_count [CHANNELS];
    int last_tap_i [CHANNELS][PATHS];
    int last_tap_q [CHANNELS][PATHS];

    function new();
      for (int address = 0; address < COEF_WORDS; address++) begin
        coef_mem[address] = '0;
      end
      for (int rounding = 0; rounding < 2; rounding++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int kind = 0; kind < EDGE_KINDS; kind++) begin
            edge_count[rounding][lane][kind] = 0;
          end
        end
      end
      chip_reset();
    endfunction

    // Restore every reset value
    // The coefficient SRAM is not cleared by a chip reset, so its contents are kept here too.
    function void chip_reset();
      for (int profile = 0; profile < PROFILES; profile++) begin
        prof_nd[profile] = 0;
        prof_ni[profile] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PATHS; p++) begin
          cfg_profile[c][p] = 0;
          cfg_delay[c][p] = 0;
          cfg_mu[c][p] = 0;
          cfg_shift[c][p] = 0;
          cfg_los_i[c][p] = 0;
          cfg_los_q[c][p] = 0;
        end
        cfg_l1[c] = RATE_LOG_MIN;
        cfg_l2[c] = RATE_LOG_MIN;
        seed_reg[c][0] = default_seed(c, 0);
        seed_reg[c][1] = default_seed(c, 1);
        run[c] = 0;
        gate[c] = 0;
        channel_restart(c);
      end
    endfunction

    // Reinitialize the fading and datapath state of a channel and keep its configuration
    function void channel_restart(int c);
      noise[c][0] = seed_reg[c][0];
      noise[c][1] = seed_reg[c][1];
      seed_waiting[c][0] = 0;
      seed_waiting[c][1] = 0;
      draw_count[c] = 0;
      next_path[c] = 0;
      for (int p = 0; p < PATHS; p++) begin
        for (int s = 0; s < SECTIONS; s++) begin
          for (int lane = 0; lane < 2; lane++) begin
            state_w1[c][p][s][lane] = 0;
            state_w2[c][p][s][lane] = 0;
          end
        end
        job_count[c][p] = 0;
        pending_head[c][p] = 0;
        pending_count[c][p] = 0;
        gains_taken[c][p] = 0;
        cic[c][p][0] = cic_cleared();
        cic[c][p][1] = cic_cleared();
        last_tap_i[c][p] = 0;
        last_tap_q[c][p] = 0;
      end
      sample_count[c] = 0;
    endfunction

    // Tell whether a CFG_RATE write of data changes L1 or L2 and so restarts the channel
    function bit rate_change(int c, bit [31:0] data);
      return (clamp_rate(data[2:0]) != cfg_l1[c]) || (clamp_rate(data[6:4]) != cfg_l2[c]);
    endfunction

    // Tell whether a packet restarts its channel (a CFG_RATE write that changes a factor)
    function bit packet_restarts(bit [31:0] words [$]);
      if (words.size() < 2) return 0;
      if (words[0][31:28] != PKT_CFG) return 0;
      if (words[0][23:16] != CFG_RATE) return 0;
      return rate_change(int'(words[0][27:26]), words[1]);
    endfunction

    // Write one channel register as the partition's cfg bus would
    function void cfg_write(int c, bit [7:0] address, bit [31:0] data);
      int p;
      int delay_value;
      bit restart;
      p = int'(address[3:0]);

      // rate factors, restarting the channel on a change
      if (address == CFG_RATE) begin
        restart = rate_change(c, data);
        cfg_l1[c] = clamp_rate(data[2:0]);
        cfg_l2[c] = clamp_rate(data[6:4]);
        if (restart) channel_restart(c);
        return;
      end

      // per-path registers
      if (p >= PATHS) return;
      case ({address[7:4], 4'h0})
        CFG_DELAY: begin
          delay_value = int'(data[9:0]);
          cfg_delay[c][p] = (delay_value > MAX_DELAY) ? MAX_DELAY : delay_value;
          cfg_mu[c][p] = int'(data[27:16]);
        end
        CFG_SHIFT: cfg_shift[c][p] = int'(data[3:0]);
        CFG_LOS_I: cfg_los_i[c][p] = int'($signed(data[17:0]));
        CFG_LOS_Q: cfg_los_q[c][p] = int'($signed(data[17:0]));
        default: ;
      endcase
    endfunction

    // Apply one whole packet (header and data words)
    function void packet(bit [31:0] words [$]);
      bit [3:0] kind;
      int c;
      bit [7:0] address;
      bit [15:0] imm;
      bit [95:0] seed_value;
      int lane;
      if (words.size() == 0) begin
        $error("fce_model: empty packet");
        return;
      end
      kind = words[0][31:28];
      c = int'(words[0][27:26]);
      address = words[0][23:16];
      imm = words[0][15:0];
      if (words.size() != 1 + packet_data_words(kind)) begin
        $error("fce_model: packet type %0d has %0d words", kind, words.size());
        return;
      end

      case (kind)
        PKT_CFG: cfg_write(c, address, words[1]);
        PKT_COEF: coef_mem[address[6:0]] = {words[1][15:0], words[2]};
        PKT_PROFILE: begin
          prof_nd[address[2:0]] = (int'(imm[2:0]) > MAX_SECTIONS) ? MAX_SECTIONS : int'(imm[2:0]);
          prof_ni[address[2:0]] = (int'(imm[6:4]) > MAX_SECTIONS) ? MAX_SECTIONS : int'(imm[6:4]);
        end
        PKT_PATH_PROFILE: begin
          if (int'(address) < PATHS) cfg_profile[c][int'(address)] = int'(imm[2:0]);
        end
        PKT_SEED: begin
          lane = int'(address[0]);
          seed_value = {words[1], words[2], words[3]};
          seed_at_draw(c, lane, seed_value, draw_count[c]);
        end
        PKT_START: run[c] = 1;
        PKT_GATE: gate[c] = imm[0];
        default: ;
      endcase
    endfunction

    // Set a seed that the live state takes just before draw number draw of the channel, counted from
    // its last reinitialization. A SEED write that meets a draw is taken after that draw, whole.
    function void seed_at_draw(int c, int lane, bit [95:0] value, longint draw);
      if (value == '0) value = default_seed(c, lane);
      seed_reg[c][lane] = value;
      if (draw < draw_count[c]) begin
        $error("fce_model: channel %0d has made %0d draws, so a seed for draw %0d comes too late", c, draw_count[c], draw);
      end else if (draw == draw_count[c]) begin
        noise[c][lane] = value;
        seed_waiting[c][lane] = 0;
      end else begin
        seed_waiting[c][lane] = 1;
        seed_waiting_value[c][lane] = value;
        seed_waiting_draw[c][lane] = draw;
      end
    endfunction

    // Read a section record of a profile
    function bit [95:0] section_record(int profile, int section);
      int address;
      address = profile * 16 + section * 2;
      return {coef_mem[address], coef_mem[address + 1]};
    endfunction

    // Draw one I/Q noise pair of a channel
    function void draw_noise(int c, output int noise_i, output int noise_q);
      for (int lane = 0; lane < 2; lane++) begin
        if (seed_waiting[c][lane] && seed_waiting_draw[c][lane] == draw_count[c]) begin
          noise[c][lane] = seed_waiting_value[c][lane];
          seed_waiting[c][lane] = 0;
        end
      end
      draw_count[c] += 1;
      noise[c][0] = lfsr_leap(noise[c][0]);
      noise[c][1] = lfsr_leap(noise[c][1]);
      noise_i = noise_value(noise[c][0]);
      noise_q = noise_value(noise[c][1]);
    endfunction

    // Run one section of a path on one lane
    // The state goes through locals because Verilator 5 can drop inout writes to a class member indexed
    // through an array dimension of 6.
    function int section_lane(int c, int p, int section, int lane, int x);
      bit [95:0] record;
      int w1;
      int w2;
      int y;
      record = section_record(cfg_profile[c][p], section);
      w1 = state_w1[c][p][section][lane];
      w2 = state_w2[c][p][section][lane];
      count_edges(record, x, w1, w2, lane);
      y = section_step(record, x, w1, w2);
      state_w1[c][p][section][lane] = w1;
      state_w2[c][p][section][lane] = w2;
      return y;
    endfunction

    // Tally the rounding edges that the sums of a section meet
    function void count_edges(bit [95:0] record, int x, int w1, int w2, int lane);
      longint acc;
      longint acc2;
      bit [EDGE_KINDS-1:0] edges_w;
      bit [EDGE_KINDS-1:0] edges_y;
      section_sums(record, x, w1, w2, acc, acc2);
      edges_w = rounding_edges(acc, 0);
      edges_y = rounding_edges(acc2, int'(record[3:0]));
      for (int kind = 0; kind < EDGE_KINDS; kind++) begin
        edge_count[0][lane][kind] += longint'(edges_w[kind]);
        edge_count[1][lane][kind] += longint'(edges_y[kind]);
      end
    endfunction

    // Run the next job of a channel in its strict path order
    function void run_job(int c);
      int p;
      int profile;
      int x_i;
      int x_q;
      int slot;
      p = next_path[c];
      profile = cfg_profile[c][p];

      // Doppler sections on a fresh draw, or zero input
      if (doppler_job(job_count[c][p], c, p)) begin
        draw_noise(c, x_i, x_q);
        for (int s = 0; s < prof_nd[profile]; s++) begin
          x_i = section_lane(c, p, s, 0, x_i);
          x_q = section_lane(c, p, s, 1, x_q);
        end
      end
      else begin
        x_i = 0;
        x_q = 0;
      end

      // interpolator sections
      for (int s = INTERP_SECTION; s < INTERP_SECTION + prof_ni[profile]; s++) begin
        x_i = section_lane(c, p, s, 0, x_i);
        x_q = section_lane(c, p, s, 1, x_q);
      end

      // queue the gain for the path
      if (pending_count[c][p] == PENDING_DEPTH) begin
        $fatal(1, "fce_model: channel %0d path %0d has %0d unused gains", c, p, PENDING_DEPTH);
      end
      slot = (pending_head[c][p] + pending_count[c][p]) % PENDING_DEPTH;
      pending_i[c][p][slot] = x_i >>> GAIN_SHIFT;
      pending_q[c][p][slot] = x_q >>> GAIN_SHIFT;
      pending_count[c][p] += 1;
      job_count[c][p] += 1;
      next_path[c] = (p + 1) % PATHS;
    endfunction

    // Take the next gain entry g[k] of a path, running jobs in channel order as needed
    function void gain_entry(int c, int p, output int gain_i, output int gain_q);
      if (gains_taken[c][p] == 0) begin
        gain_i = 0;
        gain_q = 0;
      end
      else begin
        while (pending_count[c][p] == 0) begin
          run_job(c);
        end
        gain_i = pending_i[c][p][pending_head[c][p]];
        gain_q = pending_q[c][p][pending_head[c][p]];
        pending_head[c][p] = (pending_head[c][p] + 1) % PENDING_DEPTH;
        pending_count[c][p] -= 1;
      end
      gains_taken[c][p] += 1;
    endfunction

    // Read delay-line sample m, where samples older than the last channel reset read zero
    function bit [31:0] line_sample(int c, longint m);
      if (m < 0) return '0;
      return line[c][int'(m % longint'(LINE_SAMPLES))];
    endfunction

    // Process one accepted input sample and return the output sample
    function bit [31:0] push_sample(int c, bit [31:0] in_sample);
      longint n;
      longint ratio;
      int gain_i;
      int gain_q;
      cic_state_t cic_i;
      cic_state_t cic_q;
      longint base_i;
      longint base_q;
      longint tap_i;
      longint tap_q;
      longint first;
      bit [31:0] taps [4];
      longint f_i;
      longint f_q;
      longint acc_i;
      longint acc_q;
      bit [15:0] out_i;
      bit [15:0] out_q;
      n = sample_count[c];
      ratio = longint'(1) <<< (cfg_l1[c] + cfg_l2[c]);

      // write the delay line
      line[c][int'(n % longint'(LINE_SAMPLES))] = in_sample;

      acc_i = 0;
      acc_q = 0;
      for (int p = 0; p < PATHS; p++) begin

        // pop a gain entry at the start of each gain period
        gain_i = 0;
        gain_q = 0;
        if (n % ratio == 0) gain_entry(c, p, gain_i, gain_q);

        // interpolate and form the tap
        cic_i = cic[c][p][0];
        cic_q = cic[c][p][1];
        base_i = cic_sample(cic_i, cfg_l1[c], cfg_l2[c], n, longint'(gain_i));
        base_q = cic_sample(cic_q, cfg_l1[c], cfg_l2[c], n, longint'(gain_q));
        cic[c][p][0] = cic_i;
        cic[c][p][1] = cic_q;
        tap_i = tap_gain(base_i, cfg_shift[c][p], longint'(cfg_los_i[c][p]));
        tap_q = tap_gain(base_q, cfg_shift[c][p], longint'(cfg_los_q[c][p]));
        last_tap_i[c][p] = int'(tap_i);
        last_tap_q[c][p] = int'(tap_q);

        // fetch taps n-D to n-D-3 and interpolate
        first = n - longint'(cfg_delay[c][p]);
        for (int t = 0; t < 4; t++) begin
          taps[t] = line_sample(c, first - longint'(t));
        end
        f_i = farrow(longint'($signed(taps[0][31:16])), longint'($signed(taps[1][31:16])),
                     longint'($signed(taps[2][31:16])), longint'($signed(taps[3][31:16])), cfg_mu[c][p]);
        f_q = farrow(longint'($signed(taps[0][15:0])), longint'($signed(taps[1][15:0])),
                     longint'($signed(taps[2][15:0])), longint'($signed(taps[3][15:0])), cfg_mu[c][p]);

        // complex multiply and accumulate
        acc_i += tap_i * f_i - tap_q * f_q;
        acc_q += tap_i * f_q + tap_q * f_i;
      end

      out_i = 16'(output_round(acc_i));
      out_q = 16'(output_round(acc_q));
      sample_count[c] = n + 1;
      return {out_i, out_q};
    endfunction

    // Accessors
    function int l1(int c);
      return cfg_l1[c];
    endfunction

    function int l2(int c);
      return cfg_l2[c];
    endfunction

    function int gain_period(int c);
      return 1 << (cfg_l1[c] + cfg_l2[c]);
    endfunction

    function int samples(int c);
      return int'(sample_count[c]);
    endfunction

    function bit started(int c);
      return run[c];
    endfunction

    function bit gated(int c);
      return gate[c];
    endfunction

    function int delay(int c, int p);
      return cfg_delay[c][p];
    endfunction

    function int fraction(int c, int p);
      return cfg_mu[c][p];
    endfunction

    function int shift(int c, int p);
      return cfg_shift[c][p];
    endfunction

    function int los_i(int c, int p);
      return cfg_los_i[c][p];
    endfunction

    function int los_q(int c, int p);
      return cfg_los_q[c][p];
    endfunction

    function int path_profile(int c, int p);
      return cfg_profile[c][p];
    endfunction

    function int doppler_sections(int profile);
      return prof_nd[profile];
    endfunction

    function int interp_sections(int profile);
      return prof_ni[profile];
    endfunction

    function bit [95:0] seed(int c, int lane);
      return seed_reg[c][lane];
    endfunction

    function bit [95:0] noise_state(int c, int lane);
      return noise[c][lane];
    endfunction

    function bit [47:0] coefficient(int address);
      return coef_mem[address];
    endfunction

    function int draws(int c);
      return int'(draw_count[c]);
    endfunction

    function int jobs(int c, int p);
      return int'(job_count[c][p]);
    endfunction

    function int gains_consumed(int c, int p);
      return int'(gains_taken[c][p]);
    endfunction

    function int path_tap_i(int c, int p);
      return last_tap_i[c][p];
    endfunction

    function int path_tap_q(int c, int p);
      return last_tap_q[c][p];
    endfunction

    function longint edge_hits(int rounding, int lane, int kind);
      return edge_count[rounding][lane][kind];
    endfunction

  endclass

endpackage
