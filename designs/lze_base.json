{
  "top": "lze",
  "files": [
    "rtl/lze_pkg.sv",
    "rtl/base/lze_rev_pkg.sv",
    "rtl/lze_ram.sv",
    "rtl/lze_clock_gate.sv",
    "rtl/lze_sync.sv",
    "rtl/lze_reset_sync.sv",
    "rtl/lze_fifo.sv",
    "rtl/lze_pipe.sv",
    "rtl/lze_skid.sv",
    "rtl/lze_token_queue.sv",
    "rtl/lze_token_check.sv",
    "rtl/lze_seq.sv",
    "rtl/lze_prob.sv",
    "rtl/lze_rc.sv",
    "rtl/lze_bytes.sv",
    "rtl/lze_lane.sv",
    "rtl/lze_ingress.sv",
    "rtl/lze_packer.sv",
    "rtl/lze_status.sv",
    "rtl/lze_snapshot.sv",
    "rtl/lze_ring.sv",
    "rtl/lze.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lze_tb",
    "files": [
      "tb/lze_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=stored",
      "+test=bad",
      "+test=overrun",
      "+test=backpressure",
      "+test=streams",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tokens_first",
      "+test=reps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lze_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lze_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
