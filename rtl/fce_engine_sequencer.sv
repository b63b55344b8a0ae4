// Section sequencer for the two interleaved job slots

module fce_engine_sequencer
  import fce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // job assignment from the scheduler
  input  logic                        assign_valid,
  input  logic [1:0]                  assign_channel,
  input  logic [GP_BITS-1:0]          assign_gp,
  input  logic [2:0]                  assign_profile,
  input  logic                        assign_doppler,
  input  logic [2:0]                  assign_nd,
  input  logic [2:0]                  assign_section,
  input  logic [2:0]                  assign_remaining,
  input  logic                        assign_bypass,
  output logic                        slot_free,
  output logic [1:0]                  busy_valid,
  output logic [1:0][GP_BITS-1:0]     busy_gp,

  // pipeline phase and operand stage
  output logic [2:0]                  phase,
  output logic                        product_valid,
  output logic                        product_bypass,
  output logic                        input_first,
  output logic                        input_noise,

  // state and coefficient SRAM ports
  output logic                        state_read,
  output logic                        state_write,
  output logic [7:0]                  state_address,
  output logic                        coef_read,
  output logic [6:0]                  coef_address,

  // channel control
  input  logic [CHANNELS-1:0]         reinit_req,
  output logic [CHANNELS-1:0]         channel_active,
  output logic [CHANNELS-1:0]         ch_busy,
  output logic                        noise_req,
  output logic [1:0]                  noise_ch,
  output logic                        gain_valid,
  output logic [GP_BITS-1:0]          gain_gp
);

  // token stages of the state write and the result, in cycles after issue
  localparam int WRITE_STAGE = 9;
  localparam int RESULT_STAGE = 11;

  logic                         half;
  logic                         other;
  logic                         target;
  logic                         issue;
  logic                         issue_last;
  logic [2:0]                   current_section;
  logic [2:0]                   next_section;

  // slot contexts
  logic [1:0]                   slot_active;
  logic [1:0]                   slot_draining;
  logic [1:0][1:0]              slot_channel;
  logic [1:0][GP_BITS-1:0]      slot_gp;
  logic [1:0][2:0]              slot_profile;
  logic [1:0]                   slot_doppler;
  logic [1:0][2:0]              slot_nd;
  logic [1:0][2:0]              slot_section;
  logic [1:0][2:0]              slot_remaining;
  logic [1:0]                   slot_first;
  logic [1:0]                   slot_bypass;

  // section tokens in flight, indexed by cycles since issue
  logic [RESULT_STAGE:1]                    token_valid;
  logic [RESULT_STAGE:1][1:0]               token_channel;
  logic [RESULT_STAGE:1][GP_BITS-1:0]       token_gp;
  logic [RESULT_STAGE:1]                    token_last;
  logic [WRITE_STAGE:1][2:0]                token_section;
  logic [WRITE_STAGE:1]                     token_bypass;
  logic [2:0]                               token_profile;
  logic [2:1]                               token_first;
  logic [2:1]                               token_noise;

  logic [CHANNELS-1:0]          channel_assign;

  // count the five cycles of each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      half <= 1'b0;
    end else begin
      if (phase == 3'd4) begin
        phase <= '0;
        half <= ~half;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // A new job goes to the slot that issues first, which is the other half.
  // This keeps first sections, and so noise draws, in assignment order.
  assign slot_free = ~(slot_active[0] & slot_active[1]);
  assign other = ~half;
  assign target = slot_active[other] ? half : other;

  // Report the paths held by the slots. A slot that has issued its last
  // section keeps blocking its path for the rest of the slot, so that a new
  // job of that path cannot read a state word before it is written.
  assign busy_valid = slot_active | slot_draining;
  assign busy_gp = slot_gp;

  // issue the current section of the slot in phase 0
  assign issue = (phase == 3'd0) & slot_active[half];
  assign issue_last = slot_remaining[half] == 3'd0;

  // step through Doppler sections 0 to nd-1, then interpolator sections from 4
  assign current_section = slot_section[half];

  always_comb begin
    next_section = current_section + 3'd1;
    if (!current_section[2] && (next_section == slot_nd[half])) begin
      next_section = 3'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_draining <= '0;
      slot_channel <= '0;
      slot_gp <= '0;
      slot_profile <= '0;
      slot_doppler <= '0;
      slot_nd <= '0;
      slot_section <= '0;
      slot_remaining <= '0;
      slot_first <= '0;
      slot_bypass <= '0;
    end else begin
      if (phase == 3'd4) begin
        slot_draining <= '0;
      end
      if (issue) begin
        if (issue_last) begin
          slot_active[half] <= 1'b0;
          slot_draining[half] <= 1'b1;
        end else begin
          slot_section[half] <= next_section;
          slot_remaining[half] <= slot_remaining[half] - 3'd1;
          slot_first[half] <= 1'b0;
        end
      end
      if (assign_valid) begin
        slot_active[target] <= 1'b1;
        slot_draining[target] <= 1'b0;
        slot_channel[target] <= assign_channel;
        slot_gp[target] <= assign_gp;
        slot_profile[target] <= assign_profile;
        slot_doppler[target] <= assign_doppler;
        slot_nd[target] <= assign_nd;
        slot_section[target] <= assign_section;
        slot_remaining[target] <= assign_remaining;
        slot_first[target] <= 1'b1;
        slot_bypass[target] <= assign_bypass;
      end
    end
  end

  // move the tokens down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_channel <= '0;
      token_gp <= '0;
      token_last <= '0;
      token_section <= '0;
      token_bypass <= '0;
      token_profile <= '0;
      token_first <= '0;
      token_noise <= '0;
    end else begin
      token_valid <= {token_valid[RESULT_STAGE-1:1], issue};
      token_channel <= {token_channel[RESULT_STAGE-1:1], slot_channel[half]};
      token_gp <= {token_gp[RESULT_STAGE-1:1], slot_gp[half]};
      token_last <= {token_last[RESULT_STAGE-1:1], issue_last};
      token_section <= {token_section[WRITE_STAGE-1:1], slot_section[half]};
      token_bypass <= {token_bypass[WRITE_STAGE-1:1], slot_bypass[half]};
      token_profile <= slot_profile[half];
      token_first <= {token_first[1], slot_first[half]};
      token_noise <= {token_noise[1], slot_doppler[half]};
    end
  end

  // flags of the token whose product enters the multiplier this cycle
  always_comb begin
    case (phase)
      3'd2: begin
        product_valid = token_valid[2];
        product_bypass = token_bypass[2];
      end
      3'd3: begin
        product_valid = token_valid[3];
        product_bypass = token_bypass[3];
      end
      3'd4: begin
        product_valid = token_valid[4];
        product_bypass = token_bypass[4];
      end
      3'd0: begin
        product_valid = token_valid[5];
        product_bypass = token_bypass[5];
      end
      3'd1: begin
        product_valid = token_valid[6];
        product_bypass = token_bypass[6];
      end
      default: begin
        product_valid = 1'b0;
        product_bypass = 1'b0;
      end
    endcase
  end

  assign input_first = token_first[2];
  assign input_noise = token_noise[2];

  // State reads fall in phase 0 and writes in phase 4, so the port never
  // sees both. A write is dropped while its channel is being reinitialized.
  assign state_read = issue & ~slot_bypass[half];
  assign state_write = token_valid[WRITE_STAGE] & ~token_bypass[WRITE_STAGE] & ~reinit_req[token_channel[WRITE_STAGE]];
  assign state_address = state_read ? {slot_gp[half], slot_section[half]} : {token_gp[WRITE_STAGE], token_section[WRITE_STAGE]};

  // read coefficient half 0 at issue and half 1 one cycle later
  assign coef_read = (issue & ~slot_bypass[half]) | (token_valid[1] & ~token_bypass[1]);
  assign coef_address = issue ? {slot_profile[half], slot_section[half], 1'b0} : {token_profile, token_section[1], 1'b1};

  // draw noise for the first section of a Doppler job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_req <= 1'b0;
      noise_ch <= '0;
    end else begin
      noise_req <= issue & slot_first[half] & slot_doppler[half];
      noise_ch <= slot_channel[half];
    end
  end

  // deliver the gain of a finished job unless its channel is reinitializing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      gain_gp <= '0;
    end else begin
      gain_valid <= token_valid[RESULT_STAGE] & token_last[RESULT_STAGE] & ~reinit_req[token_channel[RESULT_STAGE]];
      gain_gp <= token_gp[RESULT_STAGE];
    end
  end

  // track the channels with a job in a slot or a token in the pipeline
  always_comb begin
    channel_active = '0;
    channel_assign = '0;
    for (int s = 0; s < 2; s++) begin
      if (slot_active[s]) begin
        channel_active[slot_channel[s]] = 1'b1;
      end
    end
    for (int k = 1; k <= RESULT_STAGE; k++) begin
      if (token_valid[k]) begin
        channel_active[token_channel[k]] = 1'b1;
      end
    end
    if (assign_valid) begin
      channel_assign[assign_channel] = 1'b1;
    end
  end

  // ch_busy runs from the job_issue cycle to the gain_out_valid cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_busy <= '0;
    end else begin
      ch_busy <= channel_active | channel_assign;
    end
  end

endmodule
