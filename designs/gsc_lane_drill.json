{
  "top": "gsc_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/common/sync_cell.sv",
    "build/drill/src/rtl/lane/complex_multiply.sv",
    "build/drill/src/rtl/lane/gated_register.sv",
    "build/drill/src/rtl/lane/lane_sequencer.sv",
    "build/drill/src/rtl/lane/mac_array.sv",
    "build/drill/src/rtl/lane/mac_serial.sv",
    "build/drill/src/rtl/lane/output_unit.sv",
    "build/drill/src/rtl/lane/snap_store.sv",
    "build/drill/src/rtl/lane/split_multiply.sv",
    "build/drill/src/rtl/lane/vector_unit.sv",
    "build/drill/src/rtl/lane/weight_store.sv",
    "build/drill/src/rtl/lane/gsc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wragby_gsc_tb",
    "files": [
      "rtl/top/blocking.sv",
      "rtl/top/broadcast.sv",
      "rtl/top/egress.sv",
      "rtl/top/ingress.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/scalar_unit.sv",
      "rtl/top/steering.sv",
      "rtl/top/wragby_gsc.sv",
      "tb/lane_hold.sv",
      "tb/wragby_gsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/extra"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=direction",
      "+test=regmap",
      "+test=control",
      "+test=ingress +seed=1",
      "+test=short_pulses",
      "+test=numeric",
      "+test=gaps +seed=2",
      "+test=weights",
      "+test=lane_hold +cases=tests/extra +case=stale_start"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/gsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane.cfg.tcl",
    "sdc": [
      "constraints/gsc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
