{
  "top": "pmc_tile",
  "files": [
    "rtl/common/pmc_sync.v",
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
    "rtl/slice/pmc_slice.v",
    "rtl/tile/pmc_port_in.v",
    "rtl/tile/pmc_req_xbar.v",
    "rtl/tile/pmc_rsp_xbar.v",
    "rtl/tile/pmc_reg_port.v",
    "rtl/tile/pmc_reg_file.v",
    "rtl/tile/pmc_refresh_timer.v",
    "rtl/tile/pmc_pass_station.v",
    "rtl/tile/pmc_tile.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pmc_tile_tb",
    "files": ["tb/pmc_bench_pkg.sv", "model/pmc_ref_model.sv", "tb/pmc_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=core_reset",
      "+test=register_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=back_pressure",
      "+test=order",
      "+test=aligned",
      "+test=one_port",
      "+test=uniform"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pmc_ref_model.sv",
  "macros": ["pmc_slice", "fakeregfile_32x46", "fakeregfile_128x64", "pmc_bond_array"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pmc_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
