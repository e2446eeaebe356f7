{
  "top": "bdm_tile",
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
    "build/dft/src/rtl/tile/bdm_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bdm_tile_tb",
    "files": [
      "tb/bdm_ref_pkg.sv",
      "tb/bdm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=thresholds",
      "+test=stale",
      "+test=commands +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers +seed=3",
      "+test=aborts +seed=4",
      "+test=resets +seed=5",
      "+test=gaps +seed=6"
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
      "constraints/bdm_tile_dft.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
