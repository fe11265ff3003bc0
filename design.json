{
  "top": "group_switch",
  "files": [
    "rtl/gsw_pkg.sv",
    "rtl/gsw_clock_gate.sv",
    "rtl/gsw_escape_request.sv",
    "rtl/gsw_input_stage.sv",
    "rtl/gsw_link_output.sv",
    "rtl/gsw_queue_store.sv",
    "rtl/gsw_queue.sv",
    "rtl/gsw_read_sequencer.sv",
    "rtl/gsw_route_fifo.sv",
    "rtl/gsw_route_select.sv",
    "rtl/gsw_rx_ready.sv",
    "rtl/gsw_port_slice.sv",
    "rtl/port_pair.sv",
    "rtl/gsw_round_robin.sv",
    "rtl/gsw_round_robin_late.sv",
    "rtl/gsw_route_store.sv",
    "rtl/gsw_route_table.sv",
    "rtl/gsw_allocator.sv",
    "rtl/gsw_crossbar.sv",
    "rtl/gsw_ahb_regs.sv",
    "rtl/group_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "group_switch_tb",
    "files": [
      "tb/gsw_tb_pkg.sv",
      "tb/gsw_tb_link_sender.sv",
      "tb/gsw_tb_link_receiver.sv",
      "tb/gsw_tb_ahb_master.sv",
      "tb/group_switch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=permutation +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=ahb +seed=1",
      "+test=bubble +seed=1",
      "+test=fill +seed=1",
      "+test=framing +seed=1",
      "+test=framing +seed=2",
      "+test=enable +seed=1",
      "+test=ready +seed=1",
      "+test=routing +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gsw_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "port_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/group_switch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
