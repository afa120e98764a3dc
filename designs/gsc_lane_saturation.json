{
  "top": "gsc_lane",
  "files": [
    "build/eco/saturation/src/rtl/common/clock_gate.sv",
    "build/eco/saturation/src/rtl/common/sram_256x64.sv",
    "build/eco/saturation/src/rtl/common/sram_512x64.sv",
    "build/eco/saturation/src/rtl/common/sram_64x64.sv",
    "build/eco/saturation/src/rtl/common/sync_cell.sv",
    "build/eco/saturation/src/rtl/lane/complex_multiply.sv",
    "build/eco/saturation/src/rtl/lane/gated_register.sv",
    "build/eco/saturation/src/rtl/lane/lane_sequencer.sv",
    "build/eco/saturation/src/rtl/lane/mac_array.sv",
    "build/eco/saturation/src/rtl/lane/mac_serial.sv",
    "build/eco/saturation/src/rtl/lane/output_unit.sv",
    "build/eco/saturation/src/rtl/lane/snap_store.sv",
    "build/eco/saturation/src/rtl/lane/split_multiply.sv",
    "build/eco/saturation/src/rtl/lane/vector_unit.sv",
    "build/eco/saturation/src/rtl/lane/weight_store.sv",
    "build/eco/saturation/src/rtl/lane/gsc_lane.sv"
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
      "build/eco/saturation/src/rtl/top/blocking.sv",
      "build/eco/saturation/src/rtl/top/broadcast.sv",
      "build/eco/saturation/src/rtl/top/egress.sv",
      "build/eco/saturation/src/rtl/top/ingress.sv",
      "build/eco/saturation/src/rtl/top/reg_file.sv",
      "build/eco/saturation/src/rtl/top/reg_port.sv",
      "build/eco/saturation/src/rtl/top/reset_control.sv",
      "build/eco/saturation/src/rtl/top/scalar_unit.sv",
      "build/eco/saturation/src/rtl/top/steering.sv",
      "build/eco/saturation/src/rtl/top/wragby_gsc.sv",
      "build/eco/saturation/src/tb/lane_hold.sv",
      "build/eco/saturation/src/tb/wragby_gsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/saturation/src/tests/cases",
      "build/eco/saturation/src/tests/extra"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/saturation/src/tests/cases",
      "+test=core_reset +cases=build/eco/saturation/src/tests/cases",
      "+test=reg_reset +cases=build/eco/saturation/src/tests/cases",
      "+test=direction +cases=build/eco/saturation/src/tests/cases",
      "+test=regmap +cases=build/eco/saturation/src/tests/cases",
      "+test=control +cases=build/eco/saturation/src/tests/cases",
      "+test=ingress +seed=1 +cases=build/eco/saturation/src/tests/cases",
      "+test=short_pulses +cases=build/eco/saturation/src/tests/cases",
      "+test=numeric +cases=build/eco/saturation/src/tests/cases",
      "+test=gaps +seed=2 +cases=build/eco/saturation/src/tests/cases",
      "+test=weights +cases=build/eco/saturation/src/tests/cases",
      "+test=lane_hold +cases=build/eco/saturation/src/tests/extra +case=stale_start"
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
