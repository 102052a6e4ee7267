{
  "top": "hde",
  "files": [
    "rtl/hde_pkg.sv",
    "rtl/hde_sync.sv",
    "rtl/hde_reset_sync.sv",
    "rtl/hde_clock_gate.sv",
    "rtl/hde_sram.sv",
    "rtl/hde_ecc_check.sv",
    "rtl/hde_ecc_encode.sv",
    "rtl/hde_ecc_decode.sv",
    "rtl/hde_apb_bridge.sv",
    "rtl/hde_regs.sv",
    "rtl/hde_front.sv",
    "rtl/hde_hazard.sv",
    "rtl/hde_replay_queue.sv",
    "rtl/hde_response_queue.sv",
    "rtl/hde_slot_control.sv",
    "rtl/hde_split_engine.sv",
    "rtl/hde_directory.sv",
    "rtl/hde_log.sv",
    "rtl/hde_drain.sv",
    "rtl/hde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hde_tb",
    "files": [
      "tb/hde_tb_ref.sv",
      "build/bench/tb/hde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=workload",
      "lowdepth": "+test=lowdepth",
      "opening": "+test=opening",
      "popular": "+test=popular",
      "backpressure": "+test=backpressure",
      "ecc": "+test=ecc",
      "drain": "+test=drain",
      "apb": "+test=apb",
      "stale": "+test=stale",
      "reset_core": "+test=reset_core +seed=2 +pclk_phase_ns=1.7 +verilator+rand+reset+2 +verilator+seed+2",
      "reset_apb": "+test=reset_apb +seed=3 +pclk_phase_ns=6.1 +verilator+rand+reset+2 +verilator+seed+3",
      "reset_both": "+test=reset_both +seed=4 +pclk_phase_ns=8.9 +verilator+rand+reset+2 +verilator+seed+4"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/hde_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hde_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
