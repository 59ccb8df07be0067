{
  "top": "quiraing_ecu",
  "files": [
    "rtl/ecu_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/ahb_regs.sv",
    "rtl/crossings.sv",
    "rtl/frame_ctrl.sv",
    "rtl/vec_reader.sv",
    "rtl/proj_target.sv",
    "rtl/band_loop.sv",
    "rtl/projector.sv",
    "rtl/fill_median.sv",
    "rtl/hole_filler.sv",
    "rtl/ref_port.sv",
    "rtl/comp_geometry.sv",
    "rtl/comp_lane.sv",
    "rtl/comp_lookup.sv",
    "rtl/comp_queue.sv",
    "rtl/comp_schedule.sv",
    "rtl/comp_store.sv",
    "rtl/comp_window.sv",
    "rtl/compensator.sv",
    "rtl/pix_writer.sv",
    "rtl/quiraing_ecu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quiraing_ecu_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/axi_read_fabric.sv",
      "tb/axi_write_fabric.sv",
      "tb/ahb_master.sv",
      "tb/quiraing_ecu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=heights",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min",
      "+test=start_busy",
      "+test=collisions",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}