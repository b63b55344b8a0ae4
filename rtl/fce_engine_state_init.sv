// State clear after reset and channel reinitialization

module fce_engine_state_init
  import fce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         reinit_req,
  input  logic [CHANNELS-1:0]         channel_active,
  input  logic                        port_free,
  output logic                        clear_write,
  output logic [7:0]                  clear_address,
  output logic                        init_busy,
  output logic [CHANNELS-1:0]         reinit_done
);

  localparam int CHANNEL_WORDS = 8 * PATHS;

  typedef enum logic [1:0] {
    INIT,
    IDLE,
    CLEAR,
    DONE
  } state_t;

  state_t                 state;
  logic [1:0]             channel;
  logic [7:0]             last_address;
  logic [CHANNELS-1:0]    ready;
  logic                   start;
  logic [1:0]             start_channel;

  // A channel is cleared once its jobs in flight have drained.
  assign ready = reinit_req & ~channel_active;

  always_comb begin
    start = 1'b0;
    start_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (ready[c]) begin
        start = 1'b1;
        start_channel = 2'(c);
      end
    end
  end

  assign last_address = 8'((32'(channel) + 1) * CHANNEL_WORDS - 1);
  assign clear_write = ((state == INIT) || (state == CLEAR)) && port_free;
  assign init_busy = state == INIT;

  // Clear every word after reset, or the words of one channel on request.
  // DONE lasts one cycle, in which the distributor drops its request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
      channel <= '0;
      clear_address <= '0;
    end else begin
      case (state)
        INIT: begin
          if (clear_write) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hFF) begin
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (start) begin
            channel <= start_channel;
            clear_address <= 8'(32'(start_channel) * CHANNEL_WORDS);
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (clear_write) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == last_address) begin
              state <= DONE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    reinit_done = '0;
    if (state == DONE) begin
      reinit_done[channel] = 1'b1;
    end
  end

endmodule
