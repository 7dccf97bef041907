{
  "top": "vlsu_bank",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram_64x64.sv",
    "rtl/bank_in.sv",
    "rtl/bank_entries.sv",
    "rtl/bank_alloc.sv",
    "rtl/bank_sdata.sv",
    "rtl/bank_cache.sv",
    "rtl/bank_ret.sv",
    "rtl/vlsu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "rtl/vlsu_reset_sync.sv",
      "rtl/vlsu_seqif.sv",
      "rtl/vlsu_agen.sv",
      "rtl/vlsu_xbar.sv",
      "rtl/vlsu_rob.sv",
      "rtl/vlsu_cmpl.sv",
      "rtl/vlsu_csr.sv",
      "rtl/vlsu.sv",
      "model/vlsu_ref_pkg.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=verdict_latency",
      "+test=line_store_ports",
      "+test=coalesced_gather",
      "+test=completion",
      "+test=core_reset",
      "+test=error_status",
      "+test=one_line_gather",
      "+test=axi_reset",
      "+test=enable",
      "+test=address_errors",
      "+test=axi_errors"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/vlsu_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlsu_bank/setup.tcl",
    "sdc": [
      "constraints/vlsu_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather64_issue_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
