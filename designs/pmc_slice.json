{
  "top": "pmc_slice",
  "files": [
    "rtl/common/pmc_clock_gate.v",
    "rtl/common/pmc_ram_32x46.v",
    "rtl/common/pmc_ram_128x64.v",
    "rtl/slice/pmc_bond_array.v",
    "rtl/slice/pmc_slice_in.v",
    "rtl/slice/pmc_req_queue.v",
    "rtl/slice/pmc_scoreboard.v",
    "rtl/slice/pmc_scheduler.v",
    "rtl/slice/pmc_refresh_ctl.v",
    "rtl/slice/pmc_bond_if.v",
    "rtl/slice/pmc_rob.v",
    "rtl/slice/pmc_slice_out.v",
    "rtl/slice/pmc_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pmc_slice_tb",
    "files": ["tb/pmc_bench_pkg.sv", "tb/pmc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=timings",
      "+test=load_bypass",
      "+test=hammer",
      "+test=refresh",
      "+test=write_stream",
      "+test=init",
      "+test=order",
      "+test=throughput",
      "+test=cfg",
      "+test=shared_word",
      "+test=refresh_bound"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pmc_ref_model.sv",
  "macros": ["fakeregfile_32x46", "fakeregfile_128x64", "pmc_bond_array"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pmc_slice_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
