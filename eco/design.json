{
  "top": "quiraing_ecu",
  "files": [
    "build/eco/src/rtl/ecu_pkg.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sram_1p_512x64.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/crossings.sv",
    "build/eco/src/rtl/frame_ctrl.sv",
    "build/eco/src/rtl/vec_reader.sv",
    "build/eco/src/rtl/proj_target.sv",
    "build/eco/src/rtl/band_loop.sv",
    "build/eco/src/rtl/projector.sv",
    "build/eco/src/rtl/fill_median.sv",
    "build/eco/src/rtl/hole_filler.sv",
    "build/eco/src/rtl/ref_port.sv",
    "build/eco/src/rtl/comp_geometry.sv",
    "build/eco/src/rtl/comp_lane.sv",
    "build/eco/src/rtl/comp_lookup.sv",
    "build/eco/src/rtl/comp_queue.sv",
    "build/eco/src/rtl/comp_schedule.sv",
    "build/eco/src/rtl/comp_store.sv",
    "build/eco/src/rtl/comp_window.sv",
    "build/eco/src/rtl/compensator.sv",
    "build/eco/src/rtl/pix_writer.sv",
    "build/eco/src/rtl/quiraing_ecu.sv"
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
      "+test=workload +eco",
      "+test=heights +eco",
      "+test=stalls +seed=1 +eco",
      "+test=stalls +seed=2 +eco",
      "+test=errors +eco",
      "+test=registers +eco",
      "+test=core_reset +eco",
      "+test=fabric_reset +eco",
      "+test=reset_min +eco",
      "+test=start_busy +eco",
      "+test=collisions +ties +eco",
      "+test=random +eco"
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
