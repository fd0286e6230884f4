{
  "top": "echidna_lane",
  "files": [
    "build/eco/sbox/rtl/echidna_clock_gate.sv",
    "build/eco/sbox/rtl/echidna_sram_512x32.sv",
    "build/eco/sbox/rtl/echidna_sbox_ti.sv",
    "build/eco/sbox/rtl/echidna_lane_datapath.sv",
    "build/eco/sbox/rtl/echidna_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "echidna_lane_tb",
    "files": [
      "build/eco/fixes/tb/echidna_sm4_ref.sv",
      "build/eco/fixes/tb/echidna_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=keyload +seed=2",
      "+test=masks +seed=3",
      "+test=overrun +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=stress +seed=6",
      "+test=stress +seed=7",
      "+test=stress +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/echidna_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
