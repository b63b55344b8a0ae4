// Round-robin job scheduler

module fce_engine_scheduler
  import fce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,
  input  logic                        slot_free,
  input  logic [NPATH-1:0]            path_credit,
  input  logic [CHANNELS-1:0]         ch_allowed,
  input  logic [CHANNELS-1:0]         reinit_req,
  input  logic [CHANNELS-1:0]         channel_clear,
  input  logic [NPATH*3-1:0]          path_profile,
  input  logic [PROFILES*3-1:0]       prof_nd,
  input  logic [PROFILES*3-1:0]       prof_ni,
  input  logic [1:0]                  busy_valid,
  input  logic [1:0][GP_BITS-1:0]     busy_gp,
  output logic                        assign_valid,
  output logic [1:0]                  assign_channel,
  output logic [GP_BITS-1:0]          assign_gp,
  output logic [2:0]                  assign_profile,
  output logic                        assign_doppler,
  output logic [2:0]                  assign_nd,
  output logic [2:0]                  assign_section,
  output logic [2:0]                  assign_remaining,
  output logic                        assign_bypass,
  output logic                        job_issue,
  output logic [GP_BITS-1:0]          job_gp
);

  // next path and job count (modulo the Doppler period of 16) per channel
  logic [CHANNELS-1:0][PATH_BITS-1:0]   next_path;
  logic [CHANNELS-1:0][3:0]             job_count;

  // Candidate job of each channel, registered from next_path. It is one
  // cycle late after a channel issues or clears, so the channel waits a cycle.
  logic [CHANNELS-1:0]                  candidate_stale;
  logic [CHANNELS-1:0][GP_BITS-1:0]     candidate_gp;
  logic [CHANNELS-1:0][2:0]             candidate_profile;
  logic [CHANNELS-1:0]                  candidate_doppler;
  logic [CHANNELS-1:0][2:0]             candidate_nd;
  logic [CHANNELS-1:0][2:0]             candidate_section;
  logic [CHANNELS-1:0][2:0]             candidate_remaining;
  logic [CHANNELS-1:0]                  candidate_bypass;

  logic [CHANNELS-1:0]                  eligible;
  logic [CHANNELS-1:0]                  grant;
  logic [1:0]                           last_channel;
  logic [1:0]                           winner;

  // look up the profile and section list of each channel's next job
  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    localparam logic [GP_BITS-1:0] BASE = GP_BITS'(c * PATHS);
    localparam logic [3:0] PHASE = 4'((c * PATHS) % 16);

    logic [GP_BITS-1:0]   gp;
    logic [3*PATHS-1:0]   channel_profiles;
    logic [2:0]           profile;
    logic [2:0]           nd;
    logic [2:0]           ni;
    logic                 doppler;
    logic [3:0]           doppler_phase;
    logic [3:0]           sections;
    logic [2**PATH_BITS-1:0] channel_credit;
    logic                 blocked;

    assign gp = BASE + GP_BITS'(next_path[c]);
    assign channel_profiles = path_profile[3*c*PATHS +: 3*PATHS];
    assign profile = channel_profiles[3*next_path[c] +: 3];
    assign nd = prof_nd[3*profile +: 3];
    assign ni = prof_ni[3*profile +: 3];
    assign doppler_phase = job_count[c] + PHASE + 4'(next_path[c]);
    assign doppler = doppler_phase == 4'd0;
    assign sections = (doppler ? 4'(nd) : 4'd0) + 4'(ni);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_gp[c] <= '0;
        candidate_profile[c] <= '0;
        candidate_doppler[c] <= 1'b0;
        candidate_nd[c] <= '0;
        candidate_section[c] <= '0;
        candidate_remaining[c] <= '0;
        candidate_bypass[c] <= 1'b0;
      end else begin
        candidate_gp[c] <= gp;
        candidate_profile[c] <= profile;
        candidate_doppler[c] <= doppler;
        candidate_nd[c] <= nd;
        candidate_section[c] <= (doppler && (nd != 3'd0)) ? 3'd0 : 3'd4;
        candidate_remaining[c] <= (sections == 4'd0) ? 3'd0 : 3'(sections - 4'd1);
        candidate_bypass[c] <= sections == 4'd0;
      end
    end

    // A path already held by a slot waits, so its jobs stay in order.
    assign channel_credit = (2**PATH_BITS)'(path_credit[c*PATHS +: PATHS]);
    assign blocked = (busy_valid[0] && (busy_gp[0] == candidate_gp[c])) || (busy_valid[1] && (busy_gp[1] == candidate_gp[c]));
    assign eligible[c] = enable & slot_free & ch_allowed[c] & ~reinit_req[c] & ~candidate_stale[c] & channel_credit[next_path[c]] & ~blocked;
  end

  // pick the first eligible channel after the last one served
  always_comb begin
    winner = last_channel;
    grant = '0;
    for (int k = CHANNELS; k >= 1; k--) begin
      if (eligible[2'(last_channel + 2'(k))]) begin
        winner = 2'(last_channel + 2'(k));
      end
    end
    if (|eligible) begin
      grant[winner] = 1'b1;
    end
  end

  assign assign_valid = |grant;
  assign assign_channel = winner;
  assign assign_gp = candidate_gp[winner];
  assign assign_profile = candidate_profile[winner];
  assign assign_doppler = candidate_doppler[winner];
  assign assign_nd = candidate_nd[winner];
  assign assign_section = candidate_section[winner];
  assign assign_remaining = candidate_remaining[winner];
  assign assign_bypass = candidate_bypass[winner];

  // advance the granted channel, or restart a cleared one at path 0, job 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_path <= '0;
      job_count <= '0;
      candidate_stale <= '0;
      last_channel <= '0;
    end else begin
      candidate_stale <= grant | channel_clear;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_clear[c]) begin
          next_path[c] <= '0;
          job_count[c] <= '0;
        end else if (grant[c]) begin
          if (next_path[c] == PATH_BITS'(PATHS - 1)) begin
            next_path[c] <= '0;
            job_count[c] <= job_count[c] + 4'd1;
          end else begin
            next_path[c] <= next_path[c] + PATH_BITS'(1);
          end
        end
      end
      if (assign_valid) begin
        last_channel <= winner;
      end
    end
  end

  // tell the gain distributor which path took a credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_issue <= 1'b0;
      job_gp <= '0;
    end else begin
      job_issue <= assign_valid;
      job_gp <= assign_gp;
    end
  end

endmodule
