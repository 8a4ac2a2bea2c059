{
  "top": "elgafar_cre",
  "files": [
    "build/base-eco3/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "tb_elgafar_cre",
    "files": [
      "build/base-eco3/src/tb/tb_elgafar_cre.sv"
    ],
    "inc": [
      "build/base-eco3/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload",
      "+test=upsets +seed=3",
      "+test=commit +seed=4",
      "+test=log +seed=5 +then=overflow",
      "+test=errors +seed=6 +then=cancel,reloadcommand",
      "+test=logerr +seed=7",
      "+test=reset +seed=8 +then=resetframes,reloadimage",
      "+test=ringreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +then=statusreset",
      "+test=tag +seed=10",
      "+test=ring +seed=11 +then=fillreset",
      "+test=ecc +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/elgafar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/elgafar_cre_eco2.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
