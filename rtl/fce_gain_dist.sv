// Gain distributor

module fce_gain_dist
  import fce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [CHANNELS-1:0]  ch_start,
  input  logic [CHANNELS-1:0]  ch_gate_req,

  output logic [NPATH-1:0]     path_credit,
  output logic [CHANNELS-1:0]  ch_allowed,
  input  logic                 job_issue,
  input  logic [GP_BITS-1:0]   job_gp,
  input  logic                 gain_out_valid,
  input  logic [GP_BITS-1:0]   gain_out_gp,
  input  logic [GAIN_W-1:0]    gain_out_i,
  input  logic [GAIN_W-1:0]    gain_out_q,
  input  logic [CHANNELS-1:0]  ch_busy,
  output logic [CHANNELS-1:0]  reinit_req,
  input  logic [CHANNELS-1:0]  reinit_done,
  input  logic                 init_busy,

  input  logic [CHANNELS-1:0]  sts_stopped,
  input  logic [CHANNELS-1:0]  sts_overflow,
  input  logic [NPATH-1:0]     sts_consume,

  output logic [CHANNELS-1:0]  gain_valid,
  output logic [PATH_BITS-1:0] gain_path,
  output logic [GAIN_W-1:0]    gain_i,
  output logic [GAIN_W-1:0]    gain_q,
  output logic [CHANNELS-1:0]  ctl_gate_en,
  output logic [CHANNELS-1:0]  ctl_run,
  output logic [7:0]           pkt_status
);

  typedef enum logic [2:0] {
    GATE_OPEN,
    GATE_DRAIN,
    GATE_WAIT_OFF,
    GATE_CLOSED,
    GATE_WAIT_ON
  } gate_state_t;

  // channel of a global path index
  function automatic logic [1:0] channel_of(input logic [GP_BITS-1:0] gp);
    logic [1:0] channel;
    channel = 2'd0;
    for (int c = 1; c < CHANNELS; c++) begin
      if (gp >= GP_BITS'(c * PATHS)) begin
        channel = 2'(c);
      end
    end
    return channel;
  endfunction

  logic [CHANNELS-1:0] stopped_q;
  logic [CHANNELS-1:0] stopped_d1;
  logic [CHANNELS-1:0] stopped_d2;
  logic [NPATH-1:0]    consume_q;
  logic [NPATH-1:0]    consume_seen;
  logic [NPATH-1:0]    returned;
  logic [CHANNELS-1:0] stop_rise;
  logic [CHANNELS-1:0] stop_window;
  logic [CHANNELS-1:0] restart_pending;
  logic [CHANNELS-1:0] reinit_complete;
  logic [CHANNELS-1:0] reload;
  logic [CHANNELS-1:0] suppress;
  logic [1:0]          credit [NPATH];
  gate_state_t         gate_state [CHANNELS];
  logic [1:0]          gate_count [CHANNELS];
  logic [1:0]          issue_channel;
  logic [1:0]          gain_channel;

  // register the partition status once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_q <= '1;
      stopped_d1 <= '1;
      stopped_d2 <= '1;
      consume_q <= '0;
      consume_seen <= '0;
    end else begin
      stopped_q <= sts_stopped;
      stopped_d1 <= stopped_q;
      stopped_d2 <= stopped_d1;
      consume_q <= sts_consume;
      consume_seen <= consume_q;
    end
  end

  assign returned = consume_q ^ consume_seen;
  assign stop_rise = stopped_q & ~stopped_d1;

  // Count a channel as stopped for two cycles after its flag falls, to cover the partition's
  // datapath reset, which releases up to two cycles after the flag.
  assign stop_window = stopped_q | stopped_d1 | stopped_d2;

  // stop latch and reinitialization handshake
  assign reload = restart_pending & reinit_complete & ~stop_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= '1;
      reinit_req <= '1;
      reinit_complete <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (stop_rise[c]) begin
          restart_pending[c] <= 1'b1;
          reinit_req[c] <= 1'b1;
          reinit_complete[c] <= 1'b0;
        end else if (reload[c]) begin
          restart_pending[c] <= 1'b0;
          reinit_complete[c] <= 1'b0;
        end else if (reinit_req[c] & reinit_done[c]) begin
          reinit_req[c] <= 1'b0;
          reinit_complete[c] <= 1'b1;
        end
      end
    end
  end

  // add up consumes and the reload during a restart, at most two
  function automatic logic [1:0] restart_credit(input logic [1:0] credit_now, input logic give, input logic reload_now);
    logic [2:0] total;
    total = 3'(credit_now) + 3'(give) + 3'(reload_now);
    return (total > 3'd2) ? 2'd2 : total[1:0];
  endfunction

  // Count the credits per path. While a restart waits, consumes after the partition has
  // restarted are kept and added to the one reloaded credit.
  assign issue_channel = channel_of(job_gp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int gp = 0; gp < NPATH; gp++) begin
        credit[gp] <= 2'd0;
      end
    end else begin
      for (int gp = 0; gp < NPATH; gp++) begin
        if (stop_rise[gp / PATHS] | (restart_pending[gp / PATHS] & stop_window[gp / PATHS])) begin
          credit[gp] <= 2'd0;
        end else if (restart_pending[gp / PATHS]) begin
          credit[gp] <= restart_credit(credit[gp], returned[gp], reload[gp / PATHS]);
        end else begin
          credit[gp] <= credit[gp] + 2'(returned[gp]) - 2'(job_issue & (job_gp == GP_BITS'(gp)));
        end
      end
    end
  end

  for (genvar gp = 0; gp < NPATH; gp++) begin : g_credit
    assign path_credit[gp] = credit[gp] != 2'd0;
  end

  // gate sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        gate_state[c] <= GATE_OPEN;
        gate_count[c] <= 2'd0;
      end
      ctl_gate_en <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        case (gate_state[c])
          GATE_OPEN: begin
            if (ch_gate_req[c]) begin
              gate_state[c] <= GATE_DRAIN;
            end
          end
          GATE_DRAIN: begin
            if (!ch_gate_req[c]) begin
              gate_state[c] <= GATE_OPEN;
            end else if (!ch_busy[c] & !(job_issue & (issue_channel == 2'(c)))) begin
              gate_state[c] <= GATE_WAIT_OFF;
              gate_count[c] <= 2'(GATE_WAIT - 1);
            end
          end
          GATE_WAIT_OFF: begin
            if (!ch_gate_req[c]) begin
              gate_state[c] <= GATE_OPEN;
            end else if (gate_count[c] == 2'd0) begin
              gate_state[c] <= GATE_CLOSED;
              ctl_gate_en[c] <= 1'b0;
            end else begin
              gate_count[c] <= gate_count[c] - 2'd1;
            end
          end
          GATE_CLOSED: begin
            if (!ch_gate_req[c]) begin
              gate_state[c] <= GATE_WAIT_ON;
              gate_count[c] <= 2'(GATE_WAIT - 1);
              ctl_gate_en[c] <= 1'b1;
            end
          end
          GATE_WAIT_ON: begin
            if (gate_count[c] == 2'd0) begin
              gate_state[c] <= gate_state_t'(ch_gate_req[c] ? GATE_DRAIN : GATE_OPEN);
            end else begin
              gate_count[c] <= gate_count[c] - 2'd1;
            end
          end
          default: begin
            gate_state[c] <= GATE_OPEN;
          end
        endcase
      end
    end
  end

  // channel start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_run <= '0;
    end else begin
      ctl_run <= ch_start;
    end
  end

  // jobs allowed per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_allowed
    assign ch_allowed[c] = ctl_run[c] & ~ch_gate_req[c] & (gate_state[c] == GATE_OPEN) & ~restart_pending[c] & ~stopped_q[c] & ~init_busy;
  end

  // Drop gains of a channel from the first sight of its stop until the credit reload, so no
  // gain of a job from before the stop reaches the restarted partition.
  assign suppress = stopped_q | restart_pending;
  assign gain_channel = channel_of(gain_out_gp);

  // gain buses to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= '0;
      gain_path <= '0;
      gain_i <= '0;
      gain_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        gain_valid[c] <= gain_out_valid & (gain_channel == 2'(c)) & ~suppress[c];
      end
      if (gain_out_valid) begin
        gain_path <= PATH_BITS'(gain_out_gp - GP_BITS'(gain_channel * PATHS));
        gain_i <= gain_out_i;
        gain_q <= gain_out_q;
      end
    end
  end

  // packet port status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_status <= {4'h0, 4'hF};
    end else begin
      pkt_status <= {sts_overflow, sts_stopped};
    end
  end

endmodule
