{
  "top": "bdm_tile",
  "files": [
    "rtl/common/bdm_pkg.sv",
    "rtl/common/bdm_clock_gate.sv",
    "rtl/common/bdm_sram_2p_256x16.sv",
    "rtl/common/bdm_sram_2p_256x32.sv",
    "rtl/common/bdm_sync2.sv",
    "rtl/tile/bdm_accumulator.sv",
    "rtl/tile/bdm_deskew_lane.sv",
    "rtl/tile/bdm_finish.sv",
    "rtl/tile/bdm_log2.sv",
    "rtl/tile/bdm_log2_normalize.sv",
    "rtl/tile/bdm_log2_table.sv",
    "rtl/tile/bdm_mean_divider.sv",
    "rtl/tile/bdm_pixel_control.sv",
    "rtl/tile/bdm_record_reader.sv",
    "rtl/tile/bdm_snr_lane.sv",
    "rtl/tile/bdm_tile.sv",
    "rtl/tile/bdm_tile_registers.sv",
    "rtl/tile/bdm_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bdm_tb",
    "files": [
      "rtl/top/bdm_axi_slave.sv",
      "rtl/top/bdm_delay_line.sv",
      "rtl/top/bdm_merge.sv",
      "rtl/top/bdm_output_skid.sv",
      "rtl/top/bdm_pixel_engine.sv",
      "rtl/top/bdm_reduction.sv",
      "rtl/top/bdm_register_file.sv",
      "rtl/top/bdm_rescan_queue.sv",
      "rtl/top/bdm_reset_control.sv",
      "rtl/top/bdm_sample_stage.sv",
      "rtl/top/bdm_scan_generator.sv",
      "rtl/top/bdm_slot_table.sv",
      "rtl/top/bdm_top.sv",
      "tb/bdm_ref_pkg.sv",
      "tb/bdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=rescan",
      "+test=dark64",
      "+test=preempt",
      "+test=window +seed=1",
      "+test=resets",
      "+test=offset31",
      "+test=idlewrite",
      "+test=replay",
      "+test=gaps",
      "+test=stale",
      "+test=thresholds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bdm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
