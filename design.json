{
  "top": "vsq",
  "files": [
    "rtl/vsq_pkg.sv",
    "rtl/vsq_sync.sv",
    "rtl/vsq_reset_sync.sv",
    "rtl/vsq_clock_gate.sv",
    "rtl/vsq_data_bank.sv",
    "rtl/vsq_mbist.sv",
    "rtl/vsq_event_counter.sv",
    "rtl/vsq_apb_regs.sv",
    "rtl/vsq_store_port.sv",
    "rtl/vsq_queue_ctrl.sv",
    "rtl/vsq_entry_array.sv",
    "rtl/vsq_column_select.sv",
    "rtl/vsq_lookup.sv",
    "rtl/vsq_merge.sv",
    "rtl/vsq_drain.sv",
    "rtl/vsq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vsq_tb",
    "files": ["tb/vsq_ref.sv", "tb/vsq_tb_pkg.sv", "tb/vsq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=drain +seed=3",
      "+test=flush +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=apb +seed=7",
      "+test=mbist",
      "+test=mbist +mbist_stuck=5:45:33:1",
      "+test=stream",
      "+test=virus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vsq_ref.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vsq_func.sdc"]},
  "goal": {"figure": "bench_store_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
