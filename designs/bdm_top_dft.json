{
  "top": "bdm_top",
  "files": [
    "build/dft/src/rtl/common/bdm_pkg.sv",
    "build/dft/src/rtl/common/bdm_clock_gate.sv",
    "build/dft/src/rtl/common/bdm_latch_gate.sv",
    "build/dft/src/rtl/common/bdm_latch_word.sv",
    "build/dft/src/rtl/common/bdm_sram_2p_256x16.sv",
    "build/dft/src/rtl/common/bdm_sram_2p_256x32.sv",
    "build/dft/src/rtl/common/bdm_sync2.sv",
    "build/dft/src/rtl/tile/bdm_accumulator.sv",
    "build/dft/src/rtl/tile/bdm_deskew_lane.sv",
    "build/dft/src/rtl/tile/bdm_finish.sv",
    "build/dft/src/rtl/tile/bdm_log2.sv",
    "build/dft/src/rtl/tile/bdm_log2_normalize.sv",
    "build/dft/src/rtl/tile/bdm_log2_table.sv",
    "build/dft/src/rtl/tile/bdm_mean_divider.sv",
    "build/dft/src/rtl/tile/bdm_pixel_control.sv",
    "build/dft/src/rtl/tile/bdm_record_reader.sv",
    "build/dft/src/rtl/tile/bdm_snr_lane.sv",
    "build/dft/src/rtl/tile/bdm_tile.sv",
    "build/dft/src/rtl/tile/bdm_tile_registers.sv",
    "build/dft/src/rtl/tile/bdm_window.sv",
    "build/dft/src/rtl/top/bdm_axi_slave.sv",
    "build/dft/src/rtl/top/bdm_delay_line.sv",
    "build/dft/src/rtl/top/bdm_merge.sv",
    "build/dft/src/rtl/top/bdm_output_skid.sv",
    "build/dft/src/rtl/top/bdm_pixel_engine.sv",
    "build/dft/src/rtl/top/bdm_reduction.sv",
    "build/dft/src/rtl/top/bdm_register_file.sv",
    "build/dft/src/rtl/top/bdm_rescan_queue.sv",
    "build/dft/src/rtl/top/bdm_reset_control.sv",
    "build/dft/src/rtl/top/bdm_sample_stage.sv",
    "build/dft/src/rtl/top/bdm_scan_generator.sv",
    "build/dft/src/rtl/top/bdm_slot_table.sv",
    "build/dft/src/rtl/top/bdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdm_tb",
    "files": [
      "build/dft/src/tb/bdm_ref_pkg.sv",
      "build/dft/src/tb/bdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "build/dft/src/model/bdm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bdm_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bdm_top_dft.func.sdc"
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
