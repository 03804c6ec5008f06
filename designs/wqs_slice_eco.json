{
  "top": "wqs_slice",
  "files": [
    "build/eco/src/rtl/common/wqs_clock_gate.v",
    "build/eco/src/rtl/common/wqs_rf_128x64.v",
    "build/eco/src/rtl/common/wqs_sram_256x64.v",
    "build/eco/src/rtl/slice/slice_feed.v",
    "build/eco/src/rtl/slice/slice_flow.v",
    "build/eco/src/rtl/slice/slice_init.v",
    "build/eco/src/rtl/slice/slice_list.v",
    "build/eco/src/rtl/slice/slice_pipe.v",
    "build/eco/src/rtl/slice/slice_sched.v",
    "build/eco/src/rtl/slice/wqs_slice.v"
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
    "top": "wqs_tb",
    "files": [
      "build/eco/src/rtl/common/wqs_rf_64x64.v",
      "build/eco/src/rtl/top/wqs_answer_buffer.v",
      "build/eco/src/rtl/top/wqs_client_port.v",
      "build/eco/src/rtl/top/wqs_link_register.v",
      "build/eco/src/rtl/top/wqs_request_arbiter.v",
      "build/eco/src/rtl/top/wqs_response_arbiter.v",
      "build/eco/src/rtl/top/wqs_response_fifo.v",
      "build/eco/src/rtl/top/wqs_round_robin.v",
      "build/eco/src/rtl/top/wqs_tag_table.v",
      "build/eco/src/rtl/top/wqs_top.v",
      "build/eco/src/tb/wqs_ref_pkg.sv",
      "build/eco/src/tb/wqs_bench_pkg.sv",
      "build/eco/src/tb/wqs_fabric_check.sv",
      "build/eco/src/tb/wqs_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=hot_queue",
      "+test=latency",
      "+test=flows",
      "+test=groups",
      "+test=config",
      "+test=exhaustion",
      "+test=credit",
      "+test=fabric",
      "+test=reset",
      "+test=sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/tb/wqs_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wqs_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
