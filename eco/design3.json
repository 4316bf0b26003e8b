{
  "top": "ers",
  "files": [
    "build/revb/src/rtl/ers_pkg.sv",
    "build/revb/src/rtl/ers_sram.sv",
    "build/revb/src/rtl/ers_clock_gate.sv",
    "build/revb/src/rtl/ers_clock_mux.sv",
    "build/revb/src/rtl/ers_sync.sv",
    "build/revb/src/rtl/ers_reset_sync.sv",
    "build/revb/src/rtl/ers_ingress.sv",
    "build/revb/src/rtl/ers_admission.sv",
    "build/revb/src/rtl/ers_free_list.sv",
    "build/revb/src/rtl/ers_resequencer.sv",
    "build/revb/src/rtl/ers_buffer.sv",
    "build/revb/src/rtl/ers_link.sv",
    "build/revb/src/rtl/ers_drain.sv",
    "build/revb/src/rtl/ers_egress.sv",
    "build/revb/src/rtl/ers_credit.sv",
    "build/revb/src/rtl/ers_credit_fifo.sv",
    "build/revb/src/rtl/ers_passthrough.sv",
    "build/revb/src/rtl/ers_cfg.sv",
    "build/revb/src/rtl/ers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ers_tb",
    "files": [
      "build/revb/src/tb/ers_tb_pkg.sv",
      "build/revb/src/tb/ers_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco2/admission.c6.expect.hex",
      "tests/cases/eco2/admission.c6.stim.hex",
      "tests/cases/eco2/admission.c7.expect.hex",
      "tests/cases/eco2/admission.c7.stim.hex",
      "tests/cases/eco2/admission.c8.expect.hex",
      "tests/cases/eco2/admission.c8.stim.hex",
      "tests/cases/eco2/reorder.c6.expect.hex",
      "tests/cases/eco2/reorder.c6.stim.hex",
      "tests/cases/eco2/reorder.c7.expect.hex",
      "tests/cases/eco2/reorder.c7.stim.hex",
      "tests/cases/eco2/reorder.c8.expect.hex",
      "tests/cases/eco2/reorder.c8.stim.hex",
      "tests/cases/eco2/waiting.c6.expect.hex",
      "tests/cases/eco2/waiting.c6.stim.hex",
      "tests/cases/eco2/waiting.c7.expect.hex",
      "tests/cases/eco2/waiting.c7.stim.hex",
      "tests/cases/eco2/waiting.c8.expect.hex",
      "tests/cases/eco2/waiting.c8.stim.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder,gap +seed=1,1",
      "+test=admission,room +seed=1,1",
      "+test=shaping,quanta",
      "+test=credits",
      "+test=resets",
      "+test=axi,passthrough,shift,shift_exit",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=credits +seed=2",
      "+test=credits,credits +seed=18,96",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ers_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/revb.mk",
    "sdc": [
      "constraints/ers_func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
