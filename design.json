{
  "top": "spmv_cluster",
  "files": [
    "rtl/partition/*.sv",
    "rtl/common/*.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=bist",
      "+test=short",
      "+test=partition_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "spmv_partition",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster.func.sdc"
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
