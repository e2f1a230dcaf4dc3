{
  "top": "bishamon_frontend",
  "files": [
    "rtl/common/bishamon_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reorder_ram.sv",
    "rtl/frontend/bank_queue.sv",
    "rtl/frontend/bishamon_frontend.sv",
    "rtl/frontend/credit_counter.sv",
    "rtl/frontend/hash_stage.sv",
    "rtl/frontend/lane_input.sv",
    "rtl/frontend/ready_control.sv",
    "rtl/frontend/reorder_buffer.sv",
    "rtl/frontend/return_queue.sv",
    "rtl/frontend/return_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bishamon_tb",
    "files": [
      "rtl/macros/fakeram_256x128.sv",
      "rtl/common/slot_ram.sv",
      "rtl/bank/bank_compare.sv",
      "rtl/bank/bank_input_queue.sv",
      "rtl/bank/bank_issue.sv",
      "rtl/bank/bank_reset_seen.sv",
      "rtl/bank/bank_newest_tree.sv",
      "rtl/bank/bank_result_queue.sv",
      "rtl/bank/bank_slot_choice.sv",
      "rtl/bank/bank_slot_state.sv",
      "rtl/bank/bishamon_bank.sv",
      "rtl/bank/forward_buffer.sv",
      "rtl/top/bishamon.sv",
      "rtl/top/bus_station.sv",
      "rtl/top/credit_station.sv",
      "rtl/top/output_queue.sv",
      "rtl/top/output_stage.sv",
      "rtl/top/reset_station.sv",
      "tb/bishamon_tb_pkg.sv",
      "tb/bishamon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3",
      "+test=insert_interval +seed=4",
      "+test=mixed +seed=5",
      "+test=mixed +seed=6",
      "+test=clear_race +seed=7",
      "+test=reorder_full +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=10",
      "+test=versions +seed=11",
      "+test=stall +seed=12"
    ],
    "instance": "dut.u_frontend"
  },
  "spec": "doc/interface.rst",
  "model": "model/bishamon_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bishamon_frontend/setup.tcl",
    "sdc": [
      "constraints/bishamon_frontend.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
