// ERIE-FCE channel partition

module fce_channel
  import fce_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ch,
  input  logic                   clk_scan,
  input  logic                   rst_n,
  input  logic                   rst_core_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [31:0]            ch_in_data,
  input  logic                   ch_in_valid,
  output logic [31:0]            ch_out_data,
  output logic                   ch_out_valid,
  input  logic                   gain_valid,
  input  logic [PATH_BITS-1:0]   gain_path,
  input  logic [GAIN_W-1:0]      gain_i,
  input  logic [GAIN_W-1:0]      gain_q,
  input  logic                   cfg_valid,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_data,
  input  logic                   ctl_gate_en,
  input  logic                   ctl_run,
  output logic                   sts_stopped,
  output logic                   sts_overflow,
  output logic [PATHS-1:0]       sts_consume
);

  logic                         clk_core_free;
  logic                         clk_core_gated;
  logic                         clk_ch_root;
  logic                         rst_ch_tog_n;
  logic                         rst_ch_n;
  logic                         rst_dp_n;
  logic                         rst_buf_n;
  logic                         stop_flag;
  logic                         ch_in_reset;
  logic                         reset_seen;
  logic                         restart;

  logic [PATHS-1:0][9:0]        delay;
  logic [PATHS-1:0][FRAC_W-1:0] frac;
  logic [PATHS-1:0][3:0]        shift;
  logic [PATHS-1:0][GAIN_W-1:0] los_i;
  logic [PATHS-1:0][GAIN_W-1:0] los_q;
  logic [2:0]                   rate_l1;
  logic [2:0]                   rate_l2;

  logic                         in_full;
  logic                         in_empty;
  logic [31:0]                  in_data;
  logic                         overflow;
  logic                         out_full;
  logic [3:0]                   out_level;
  logic [2:0]                   in_flight;
  logic                         out_room;
  logic                         out_empty;
  logic [31:0]                  out_fifo_data;
  logic                         out_pop;

  logic                         start;
  logic                         fetch_valid;
  logic [PATH_BITS:0]           fetch_item;
  logic                         cic_launch;
  logic                         sample_consume;
  logic                         sample_tick;

  logic [PATHS-1:0][GAIN_W-1:0] head_i;
  logic [PATHS-1:0][GAIN_W-1:0] head_q;
  logic                         gains_ready;
  logic [PATHS-1:0]             pop;
  logic [PATHS-1:0]             consume_toggle;

  logic signed [SAMPLE_W-1:0]   tap_a;
  logic signed [SAMPLE_W-1:0]   tap_b;
  logic signed [SAMPLE_W-1:0]   tap_c;
  logic signed [SAMPLE_W-1:0]   tap_e;
  logic [FRAC_W-1:0]            tap_frac;
  logic signed [SAMPLE_W-1:0]   interpolated;
  logic                         tap_valid;
  logic [PATH_BITS:0]           tap_item;
  logic signed [GAIN_W-1:0]     tap;
  logic                         out_valid;
  logic [31:0]                  out_data;

  // the flow stitches the scan chains
  assign scan_out = '0;

  // clocks and resets
  fce_ch_clocking u_clocking (
    .clk_core(clk_core),
    .clk_ch(clk_ch),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ctl_gate_en(ctl_gate_en),
    .stop_flag(stop_flag),
    .reset_seen(reset_seen),
    .clk_core_free(clk_core_free),
    .clk_core_gated(clk_core_gated),
    .clk_ch_root(clk_ch_root),
    .rst_ch_tog_n(rst_ch_tog_n),
    .rst_ch_n(rst_ch_n),
    .rst_dp_n(rst_dp_n),
    .rst_buf_n(rst_buf_n),
    .ch_in_reset(ch_in_reset)
  );

  // ungated branch
  fce_ch_stop_detect u_stop_detect (
    .clk_ch(clk_ch_root),
    .rst_ch_tog_n(rst_ch_tog_n),
    .clk(clk_core_free),
    .rst_core_n(rst_core_n),
    .restart(restart),
    .ch_in_reset(ch_in_reset),
    .stop_flag(stop_flag),
    .reset_seen(reset_seen)
  );

  assign sts_stopped = stop_flag;

  fce_ch_config u_config (
    .clk(clk_core_free),
    .rst_core_n(rst_core_n),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data[27:0]),
    .delay(delay),
    .frac(frac),
    .shift(shift),
    .los_i(los_i),
    .los_q(los_q),
    .rate_l1(rate_l1),
    .rate_l2(rate_l2),
    .restart(restart)
  );

  fce_ch_status u_status (
    .clk(clk_core_free),
    .rst_core_n(rst_core_n),
    .overflow(overflow),
    .consume_toggle(consume_toggle),
    .sts_overflow(sts_overflow),
    .sts_consume(sts_consume)
  );

  // converter side
  fce_ch_port u_port (
    .clk(clk_ch_root),
    .rst_ch_n(rst_ch_n),
    .in_valid(ch_in_valid),
    .in_full(in_full),
    .overflow(overflow),
    .out_empty(out_empty),
    .out_data(out_fifo_data),
    .out_pop(out_pop),
    .ch_out_valid(ch_out_valid),
    .ch_out_data(ch_out_data)
  );

  // elastic buffers
  fce_async_fifo u_fifo_in (
    .wr_clk(clk_ch_root),
    .wr_rst_n(rst_ch_n),
    .wr_en(ch_in_valid),
    .wr_data(ch_in_data),
    .wr_full(in_full),
    .wr_level(),
    .rd_clk(clk_core_gated),
    .rd_rst_n(rst_buf_n),
    .rd_en(start),
    .rd_data(in_data),
    .rd_empty(in_empty)
  );

  fce_async_fifo u_fifo_out (
    .wr_clk(clk_core_gated),
    .wr_rst_n(rst_buf_n),
    .wr_en(out_valid),
    .wr_data(out_data),
    .wr_full(out_full),
    .wr_level(out_level),
    .rd_clk(clk_ch_root),
    .rd_rst_n(rst_ch_n),
    .rd_en(out_pop),
    .rd_data(out_fifo_data),
    .rd_empty(out_empty)
  );

  // Count samples between their start and their push into the output buffer. A period starts
  // only while the buffer can take every sample in flight, because a slow converter clock drains
  // it at one sample per cycle and a sample period can be shorter than that.
  always_ff @(posedge clk_core_gated or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      in_flight <= '0;
    end else if (start && !out_valid) begin
      in_flight <= in_flight + 1'b1;
    end else if (!start && out_valid) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  assign out_room = ({1'b0, out_level} + {2'b00, in_flight}) < 5'd8;

  out_room_check : assert property (@(posedge clk_core_gated) disable iff (!rst_dp_n) !(out_valid && out_full));

  // gated core datapath
  fce_ch_sequencer u_sequencer (
    .clk(clk_core_gated),
    .rst_dp_n(rst_dp_n),
    .ctl_run(ctl_run),
    .in_empty(in_empty),
    .gains_ready(gains_ready),
    .out_room(out_room),
    .rate_l1(rate_l1),
    .rate_l2(rate_l2),
    .start(start),
    .fetch_valid(fetch_valid),
    .fetch_item(fetch_item),
    .cic_launch(cic_launch),
    .sample_consume(sample_consume),
    .sample_tick(sample_tick)
  );

  fce_ch_delay_line u_delay_line (
    .clk(clk_core_gated),
    .rst_dp_n(rst_dp_n),
    .write(start),
    .write_data(in_data),
    .fetch_valid(fetch_valid),
    .fetch_item(fetch_item),
    .delay(delay),
    .frac(frac),
    .tap_a(tap_a),
    .tap_b(tap_b),
    .tap_c(tap_c),
    .tap_e(tap_e),
    .tap_frac(tap_frac)
  );

  fce_ch_farrow u_farrow (
    .clk(clk_core_gated),
    .rst_dp_n(rst_dp_n),
    .tap_a(tap_a),
    .tap_b(tap_b),
    .tap_c(tap_c),
    .tap_e(tap_e),
    .tap_frac(tap_frac),
    .result(interpolated)
  );

  fce_ch_gain_buffer u_gain_buffer (
    .clk(clk_core_gated),
    .rst_dp_n(rst_dp_n),
    .rst_core_n(rst_core_n),
    .gain_valid(gain_valid),
    .gain_path(gain_path),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .pop(pop),
    .head_i(head_i),
    .head_q(head_q),
    .ready(gains_ready),
    .consume_toggle(consume_toggle)
  );

  fce_ch_cic u_cic (
    .clk(clk_core_gated),
    .rst_dp_n(rst_dp_n),
    .sample_start(start),
    .launch(cic_launch),
    .sample_consume(sample_consume),
    .sample_tick(sample_tick),
    .stop_flag(stop_flag),
    .rate_l1(rate_l1),
    .rate_l2(rate_l2),
    .head_i(head_i),
    .head_q(head_q),
    .shift(shift),
    .los_i(los_i),
    .los_q(los_q),
    .pop(pop),
    .tap_valid(tap_valid),
    .tap_item(tap_item),
    .tap(tap)
  );

  fce_ch_tap_sum u_tap_sum (
    .clk(clk_core_gated),
    .rst_dp_n(rst_dp_n),
    .sample(interpolated),
    .tap_valid(tap_valid),
    .tap_item(tap_item),
    .tap(tap),
    .out_valid(out_valid),
    .out_data(out_data)
  );

endmodule
