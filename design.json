{
  "top": "fbd_chip",
  "files": [
    "rtl/fbd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/clock_delay.sv",
    "rtl/host_if.sv",
    "rtl/cmd_queue.sv",
    "rtl/cmd_parser.sv",
    "rtl/fill_unit.sv",
    "rtl/palette_dec.sv",
    "rtl/xform_pair.sv",
    "rtl/xform_entropy.sv",
    "rtl/xform_rows.sv",
    "rtl/xform_columns.sv",
    "rtl/xform_rowpass.sv",
    "rtl/xform_output.sv",
    "rtl/xform_dec.sv",
    "rtl/copy_aligner.sv",
    "rtl/copy_sequencer.sv",
    "rtl/copy_engine.sv",
    "rtl/cache_banks.sv",
    "rtl/cache_conflict.sv",
    "rtl/cache_lookup.sv",
    "rtl/cache_memory.sv",
    "rtl/tile_cache.sv",
    "rtl/mem_bridge_fifo.sv",
    "rtl/mem_bridge_reset.sv",
    "rtl/mem_bridge.sv",
    "rtl/sdram_ctrl.sv",
    "rtl/sdram_phy.sv",
    "rtl/scan_fetch.sv",
    "rtl/scanout_fifo.sv",
    "rtl/video_timing.sv",
    "rtl/video_out.sv",
    "rtl/clock_reset.sv",
    "rtl/shift_phase.sv",
    "rtl/fbd_core.sv",
    "rtl/fbd_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "bench": {
    "top": "fbd_tb",
    "files": [
      "tb/sdram_model.sv",
      "tb/host_driver.sv",
      "tb/video_monitor.sv",
      "tb/fbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke +then=palette_runs",
      "+test=fill_partial +then=dropped_tiles",
      "+test=copy_offsets",
      "+test=same_set",
      "+test=stall_replay",
      "+test=evict",
      "+test=resets +then=flush_reset",
      "+test=scanout +then=small_frames",
      "+test=backpressure",
      "+test=slow_core",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbd_model.py",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
