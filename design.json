{
  "top": "sibillini_chip",
  "files": [
    "rtl/sibillini_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_port.sv",
    "rtl/crossing_fifo.sv",
    "rtl/extraction_queue.sv",
    "rtl/frame_layer.sv",
    "rtl/frame_link_state.sv",
    "rtl/frame_receiver.sv",
    "rtl/frame_transmitter.sv",
    "rtl/injection_queue.sv",
    "rtl/lane_if.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_state.sv",
    "rtl/lane_transmitter.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/retry_buffer.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/route_table.sv",
    "rtl/router.sv",
    "rtl/router_input.sv",
    "rtl/router_output.sv",
    "rtl/rx_buffer.sv",
    "rtl/saturating_counter.sv",
    "rtl/scan_tail.sv",
    "rtl/secded_decoder.sv",
    "rtl/secded_encoder.sv",
    "rtl/sibillini_chip.sv",
    "rtl/sibillini_core.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_retry_buffer.sv",
    "rtl/sram_route_table.sv",
    "rtl/sram_rx_buffer.sv",
    "rtl/synchronizer.sv",
    "rtl/tmr_register.sv",
    "rtl/voter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "lane_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sibillini_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/link_partner_pkg.sv",
      "tb/lane_partner.sv",
      "tb/bench_if.sv",
      "tb/spi_host_pkg.sv",
      "tb/chip_tests_pkg.sv",
      "tb/sibillini_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_vc",
      "+test=nack_storm",
      "+test=sequence_wrap",
      "+test=soft_reset",
      "+test=broken",
      "+test=chip_reset",
      "+test=reset_phase",
      "+test=ecc",
      "+test=routing",
      "+test=ordering",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}