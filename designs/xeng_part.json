{
  "top": "xeng_part",
  "files": [
    "rtl/xeng_pkg.sv",
    "rtl/xeng_sync.sv",
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_clock_gate.sv",
    "rtl/xeng_sram_512x32.sv",
    "rtl/xeng_window.sv",
    "rtl/xeng_lane.sv",
    "rtl/xeng_preacc.sv",
    "rtl/xeng_acc.sv",
    "rtl/xeng_dump_reader.sv",
    "rtl/xeng_dump_queue.sv",
    "rtl/xeng_hold.sv",
    "rtl/xeng_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xeng_tb",
    "files": [
      "rtl/xeng_sram_256x32.sv",
      "rtl/xeng_input.sv",
      "rtl/xeng_blank.sv",
      "rtl/xeng_pack.sv",
      "rtl/xeng_corner_turn.sv",
      "rtl/xeng_sched.sv",
      "rtl/xeng_spine.sv",
      "rtl/xeng_dump.sv",
      "rtl/xeng_apb.sv",
      "rtl/xeng_config.sv",
      "rtl/xeng_top.sv",
      "tb/xeng_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshake +kind=core +seed=3",
      "+test=handshake +kind=apb +seed=4",
      "+test=handshake +kind=both +seed=5",
      "+test=backpressure +seed=6",
      "+test=bursty +seed=7",
      "+test=lengths +seed=8",
      "+test=alignment +seed=9",
      "+test=blanking +seed=10",
      "+test=model"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xeng_part/config.mk",
    "sdc": [
      "constraints/xeng_part.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
