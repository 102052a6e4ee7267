{
  "top": "hde",
  "files": [
    "build/eco2/src/rtl/hde_pkg.sv",
    "build/eco2/src/rtl/hde_sync.sv",
    "build/eco2/src/rtl/hde_reset_sync.sv",
    "build/eco2/src/rtl/hde_clock_gate.sv",
    "build/eco2/src/rtl/hde_sram.sv",
    "build/eco2/src/rtl/hde_ecc_check.sv",
    "build/eco2/src/rtl/hde_ecc_encode.sv",
    "build/eco2/src/rtl/hde_ecc_decode.sv",
    "build/eco2/src/rtl/hde_apb_bridge.sv",
    "build/eco2/src/rtl/hde_regs.sv",
    "build/eco2/src/rtl/hde_front.sv",
    "build/eco2/src/rtl/hde_hazard.sv",
    "build/eco2/src/rtl/hde_replay_queue.sv",
    "build/eco2/src/rtl/hde_response_queue.sv",
    "build/eco2/src/rtl/hde_slot_control.sv",
    "build/eco2/src/rtl/hde_split_engine.sv",
    "build/eco2/src/rtl/hde_directory.sv",
    "build/eco2/src/rtl/hde_log.sv",
    "build/eco2/src/rtl/hde_drain.sv",
    "build/eco2/src/rtl/hde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0667,
      "target_ns": 1.0667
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
      "build/eco2/src/tb/hde_tb_ref.sv",
      "build/eco2/src/tb/hde_tb.sv"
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
      "ecc": "+test=ecc,ecc_error,ecc_error_engine",
      "drain": "+test=drain,drain_idle",
      "apb": "+test=apb",
      "stale": "+test=stale",
      "reset_core": "+test=reset_core,ecc_error_reset +seed=2 +pclk_phase_ns=1.7 +verilator+rand+reset+2 +verilator+seed+2",
      "reset_apb": "+test=reset_apb +seed=3 +pclk_phase_ns=6.1 +verilator+rand+reset+2 +verilator+seed+3",
      "reset_both": "+test=reset_both +seed=4 +pclk_phase_ns=8.9 +verilator+rand+reset+2 +verilator+seed+4"
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/hde_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hde_937_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
