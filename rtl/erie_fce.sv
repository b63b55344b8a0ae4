// ERIE-FCE top level

module erie_fce
  import fce_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ch0,
  input  logic                   clk_ch1,
  input  logic                   clk_ch2,
  input  logic                   clk_ch3,
  input  logic                   clk_bus,
  input  logic                   clk_scan,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [31:0]            pkt_data,
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  output logic [7:0]             pkt_status,

  input  logic [31:0]            ch0_in_data,
  input  logic                   ch0_in_valid,
  output logic [31:0]            ch0_out_data,
  output logic                   ch0_out_valid,
  input  logic [31:0]            ch1_in_data,
  input  logic                   ch1_in_valid,
  output logic [31:0]            ch1_out_data,
  output logic                   ch1_out_valid,
  input  logic [31:0]            ch2_in_data,
  input  logic                   ch2_in_valid,
  output logic [31:0]            ch2_out_data,
  output logic                   ch2_out_valid,
  input  logic [31:0]            ch3_in_data,
  input  logic                   ch3_in_valid,
  output logic [31:0]            ch3_out_data,
  output logic                   ch3_out_valid,

  input  logic [127:0]           cap_in_data,
  input  logic                   cap_in_valid,
  output logic [127:0]           cap_out_data,
  output logic                   cap_out_valid
);

  logic clk_core_root;
  logic clk_bus_root;
  logic rst_core_n;
  logic rst_bus_n;

  logic [CHANNELS-1:0]   cfg_valid;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_data;
  logic                  coef_wr_req;
  logic [6:0]            coef_wr_addr;
  logic [47:0]           coef_wr_data;
  logic                  coef_wr_ack;
  logic [NPATH*3-1:0]    path_profile;
  logic [PROFILES*3-1:0] prof_nd;
  logic [PROFILES*3-1:0] prof_ni;
  logic                  seed_wr;
  logic [1:0]            seed_ch;
  logic                  seed_lane;
  logic [95:0]           seed_data;
  logic [CHANNELS-1:0]   ch_start;
  logic [CHANNELS-1:0]   ch_gate_req;

  logic                  noise_req;
  logic [1:0]            noise_ch;
  logic [23:0]           noise_i;
  logic [23:0]           noise_q;
  logic [CHANNELS-1:0]   noise_reload;

  logic [NPATH-1:0]      path_credit;
  logic [CHANNELS-1:0]   ch_allowed;
  logic                  job_issue;
  logic [GP_BITS-1:0]    job_gp;
  logic                  gain_out_valid;
  logic [GP_BITS-1:0]    gain_out_gp;
  logic [GAIN_W-1:0]     gain_out_i;
  logic [GAIN_W-1:0]     gain_out_q;
  logic [CHANNELS-1:0]   ch_busy;
  logic [CHANNELS-1:0]   reinit_req;
  logic [CHANNELS-1:0]   reinit_done;
  logic                  init_busy;

  logic [CHANNELS-1:0]   gain_valid;
  logic [PATH_BITS-1:0]  gain_path;
  logic [GAIN_W-1:0]     gain_i;
  logic [GAIN_W-1:0]     gain_q;
  logic [CHANNELS-1:0]   ctl_gate_en;
  logic [CHANNELS-1:0]   ctl_run;
  logic [CHANNELS-1:0]   sts_stopped;
  logic [CHANNELS-1:0]   sts_overflow;
  logic [NPATH-1:0]      sts_consume;
  logic [SCAN_CHAINS-1:0] scan_link [CHANNELS-1];

  // clock roots and resets
  fce_top_clocking u_clocking (
    .clk_core(clk_core),
    .clk_bus(clk_bus),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .clk_core_root(clk_core_root),
    .clk_bus_root(clk_bus_root),
    .rst_core_n(rst_core_n),
    .rst_bus_n(rst_bus_n)
  );

  // packet port
  fce_packet_rx u_packet_rx (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .coef_wr_req(coef_wr_req),
    .coef_wr_addr(coef_wr_addr),
    .coef_wr_data(coef_wr_data),
    .coef_wr_ack(coef_wr_ack),
    .path_profile(path_profile),
    .prof_nd(prof_nd),
    .prof_ni(prof_ni),
    .seed_wr(seed_wr),
    .seed_ch(seed_ch),
    .seed_lane(seed_lane),
    .seed_data(seed_data),
    .ch_start(ch_start),
    .ch_gate_req(ch_gate_req)
  );

  // noise lanes
  fce_noise u_noise (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .draw_req(noise_req),
    .draw_ch(noise_ch),
    .noise_i(noise_i),
    .noise_q(noise_q),
    .reload(noise_reload),
    .seed_wr(seed_wr),
    .seed_ch(seed_ch),
    .seed_lane(seed_lane),
    .seed_data(seed_data)
  );

  // biquad engine
  fce_engine u_engine (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .path_credit(path_credit),
    .ch_allowed(ch_allowed),
    .job_issue(job_issue),
    .job_gp(job_gp),
    .gain_out_valid(gain_out_valid),
    .gain_out_gp(gain_out_gp),
    .gain_out_i(gain_out_i),
    .gain_out_q(gain_out_q),
    .ch_busy(ch_busy),
    .reinit_req(reinit_req),
    .reinit_done(reinit_done),
    .noise_req(noise_req),
    .noise_ch(noise_ch),
    .noise_i(noise_i),
    .noise_q(noise_q),
    .noise_reload(noise_reload),
    .path_profile(path_profile),
    .prof_nd(prof_nd),
    .prof_ni(prof_ni),
    .coef_wr_req(coef_wr_req),
    .coef_wr_addr(coef_wr_addr),
    .coef_wr_data(coef_wr_data),
    .coef_wr_ack(coef_wr_ack),
    .init_busy(init_busy)
  );

  // credits, stop handling, gates and gain buses
  fce_gain_dist u_gain_dist (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .ch_start(ch_start),
    .ch_gate_req(ch_gate_req),
    .path_credit(path_credit),
    .ch_allowed(ch_allowed),
    .job_issue(job_issue),
    .job_gp(job_gp),
    .gain_out_valid(gain_out_valid),
    .gain_out_gp(gain_out_gp),
    .gain_out_i(gain_out_i),
    .gain_out_q(gain_out_q),
    .ch_busy(ch_busy),
    .reinit_req(reinit_req),
    .reinit_done(reinit_done),
    .init_busy(init_busy),
    .sts_stopped(sts_stopped),
    .sts_overflow(sts_overflow),
    .sts_consume(sts_consume),
    .gain_valid(gain_valid),
    .gain_path(gain_path),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .ctl_gate_en(ctl_gate_en),
    .ctl_run(ctl_run),
    .pkt_status(pkt_status)
  );

  // capture bus
  fce_capture_retimer u_capture (
    .clk(clk_bus_root),
    .rst_n(rst_bus_n),
    .cap_in_valid(cap_in_valid),
    .cap_in_data(cap_in_data),
    .cap_out_valid(cap_out_valid),
    .cap_out_data(cap_out_data)
  );

  // channel partitions, scan chains in series

  fce_channel u_ch0 (
    .clk_core(clk_core),
    .clk_ch(clk_ch0),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_link[0]),
    .ch_in_data(ch0_in_data),
    .ch_in_valid(ch0_in_valid),
    .ch_out_data(ch0_out_data),
    .ch_out_valid(ch0_out_valid),
    .gain_valid(gain_valid[0]),
    .gain_path(gain_path),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .ctl_gate_en(ctl_gate_en[0]),
    .ctl_run(ctl_run[0]),
    .sts_stopped(sts_stopped[0]),
    .sts_overflow(sts_overflow[0]),
    .sts_consume(sts_consume[0*PATHS +: PATHS])
  );

  fce_channel u_ch1 (
    .clk_core(clk_core),
    .clk_ch(clk_ch1),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1]),
    .ch_in_data(ch1_in_data),
    .ch_in_valid(ch1_in_valid),
    .ch_out_data(ch1_out_data),
    .ch_out_valid(ch1_out_valid),
    .gain_valid(gain_valid[1]),
    .gain_path(gain_path),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .ctl_gate_en(ctl_gate_en[1]),
    .ctl_run(ctl_run[1]),
    .sts_stopped(sts_stopped[1]),
    .sts_overflow(sts_overflow[1]),
    .sts_consume(sts_consume[1*PATHS +: PATHS])
  );

  fce_channel u_ch2 (
    .clk_core(clk_core),
    .clk_ch(clk_ch2),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2]),
    .ch_in_data(ch2_in_data),
    .ch_in_valid(ch2_in_valid),
    .ch_out_data(ch2_out_data),
    .ch_out_valid(ch2_out_valid),
    .gain_valid(gain_valid[2]),
    .gain_path(gain_path),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .ctl_gate_en(ctl_gate_en[2]),
    .ctl_run(ctl_run[2]),
    .sts_stopped(sts_stopped[2]),
    .sts_overflow(sts_overflow[2]),
    .sts_consume(sts_consume[2*PATHS +: PATHS])
  );

  fce_channel u_ch3 (
    .clk_core(clk_core),
    .clk_ch(clk_ch3),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_out),
    .ch_in_data(ch3_in_data),
    .ch_in_valid(ch3_in_valid),
    .ch_out_data(ch3_out_data),
    .ch_out_valid(ch3_out_valid),
    .gain_valid(gain_valid[3]),
    .gain_path(gain_path),
    .gain_i(gain_i),
    .gain_q(gain_q),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .ctl_gate_en(ctl_gate_en[3]),
    .ctl_run(ctl_run[3]),
    .sts_stopped(sts_stopped[3]),
    .sts_overflow(sts_overflow[3]),
    .sts_consume(sts_consume[3*PATHS +: PATHS])
  );

endmodule
