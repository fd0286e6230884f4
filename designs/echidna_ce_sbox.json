{
  "top": "echidna_ce",
  "files": [
    "build/eco/sbox/rtl/echidna_sync.sv",
    "build/eco/sbox/rtl/echidna_reset_sync.sv",
    "build/eco/sbox/rtl/echidna_clock_gate.sv",
    "build/eco/sbox/rtl/echidna_sram_512x32.sv",
    "build/eco/sbox/rtl/echidna_sram_1024x32.sv",
    "build/eco/sbox/rtl/echidna_sbox_ti.sv",
    "build/eco/sbox/rtl/echidna_lane_datapath.sv",
    "build/eco/sbox/rtl/echidna_lane.sv",
    "build/eco/sbox/rtl/echidna_dispatch_tweak.sv",
    "build/eco/sbox/rtl/echidna_dispatch_tweak_fifo.sv",
    "build/eco/sbox/rtl/echidna_dispatch_link.sv",
    "build/eco/sbox/rtl/echidna_dispatch_ingress.sv",
    "build/eco/sbox/rtl/echidna_dispatch_egress.sv",
    "build/eco/sbox/rtl/echidna_dispatch.sv",
    "build/eco/sbox/rtl/echidna_smru_state.sv",
    "build/eco/sbox/rtl/echidna_smru.sv",
    "build/eco/sbox/rtl/echidna_maskgen_xoroshiro.sv",
    "build/eco/sbox/rtl/echidna_maskgen.sv",
    "build/eco/sbox/rtl/echidna_ring_handshake.sv",
    "build/eco/sbox/rtl/echidna_ring_slice.sv",
    "build/eco/sbox/rtl/echidna_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echidna_ce_tb",
    "files": [
      "tb/echidna_sm4_ref.sv",
      "tb/echidna_ce_ring_master.sv",
      "tb/echidna_ce_env.sv",
      "tb/echidna_ce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=keys +seed=3",
      "+test=ring +seed=4",
      "+test=reset_traffic +seed=5",
      "+test=reset_minimum +seed=6",
      "+test=reset_minimum +seed=16 +verilator+rand+reset+2 +verilator+seed+16",
      "+test=reset_sweep +reset=ring +steps=40 +seed=7",
      "+test=reset_sweep +reset=core +steps=40 +seed=8",
      "+test=framing +seed=9",
      "+test=order +seed=10",
      "+test=timing +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "echidna_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/echidna_ce.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_sbox",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
