{
  "top": "adrastea_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_sram_1r1w_128x64.sv",
    "rtl/sre_sram_1r1w_64x64.sv",
    "rtl/sre_sram_sp_256x64.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sync2.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_passthru.sv",
    "rtl/sre_request.sv",
    "rtl/sre_hazard.sv",
    "rtl/sre_repair_queue.sv",
    "rtl/sre_scrub.sv",
    "rtl/sre_readcheck.sv",
    "rtl/sre_shadow.sv",
    "rtl/sre_errlog.sv",
    "rtl/sre_channel.sv",
    "rtl/sre_regs.sv",
    "rtl/sre_apb.sv",
    "rtl/adrastea_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adrastea_sre_tb",
    "files": [
      "tb/sre_tb_pkg.sv",
      "tb/adrastea_sre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=cancel",
      "+test=full",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=log",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scrub"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
