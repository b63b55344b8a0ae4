{
  "top": "erie_fce",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/erie_fce.sv",
    "rtl/fce_async_fifo.sv",
    "rtl/fce_capture_retimer.sv",
    "rtl/fce_capture_stage.sv",
    "rtl/fce_ch_cic.sv",
    "rtl/fce_ch_clocking.sv",
    "rtl/fce_ch_config.sv",
    "rtl/fce_ch_delay_line.sv",
    "rtl/fce_ch_farrow.sv",
    "rtl/fce_ch_gain_buffer.sv",
    "rtl/fce_ch_port.sv",
    "rtl/fce_ch_sequencer.sv",
    "rtl/fce_ch_status.sv",
    "rtl/fce_ch_stop_detect.sv",
    "rtl/fce_ch_tap_sum.sv",
    "rtl/fce_channel.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_clock_mux.sv",
    "rtl/fce_engine.sv",
    "rtl/fce_engine_coefficients.sv",
    "rtl/fce_engine_mac.sv",
    "rtl/fce_engine_multiplier.sv",
    "rtl/fce_engine_scheduler.sv",
    "rtl/fce_engine_sequencer.sv",
    "rtl/fce_engine_state_init.sv",
    "rtl/fce_gain_dist.sv",
    "rtl/fce_noise.sv",
    "rtl/fce_packet_rx.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_sram_256x32.sv",
    "rtl/fce_sram_256x48.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_top_clocking.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_ch0",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_ch1",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_ch2",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_ch3",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_bus",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "erie_fce_tb",
    "files": [
      "tb/fce_model_pkg.sv",
      "tb/erie_fce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stop_restart +seed=1",
      "+test=reset",
      "+test=config+torn",
      "+test=capture+round_edges",
      "+test=overflow+rate_full",
      "+test=rate_change+restart_phase",
      "+test=short_stop+stop_window+restart_stop",
      "+test=gate_pulse",
      "+test=start",
      "+test=full_rate+gain_race",
      "+test=seed_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fce_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fce_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/erie_fce/settings.tcl",
    "sdc": [
      "constraints/erie_fce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
