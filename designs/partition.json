{
  "top": "spmv_partition",
  "files": [
    "rtl/partition/*.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1r1w_128x64.sv"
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
    "top": "partition_tb",
    "files": [
      "tb/partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=d5",
      "+test=special",
      "+test=backtoback",
      "+test=lastcol",
      "+test=reset",
      "+test=config",
      "+test=senders",
      "+test=bist",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optimising Memory Bandwidth Use and Performance for Matrix-Vector Multiplication in Iterative Methods, section 3.1 (Matrix-Vector Multiplication for Banded Matrices)",
      "The Design of a Systolic Architecture to Implement Graphic Transformations, section 3.3 (Procedure for Loading and Pipelining Matrices)"
    ]
  }
}
