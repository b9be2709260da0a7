{
  "top": "llc_slice",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/ecc_encode.sv",
    "rtl/ecc_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/in_port.sv",
    "rtl/issue.sv",
    "rtl/tag_array.sv",
    "rtl/tag_compare.sv",
    "rtl/rank_unit.sv",
    "rtl/data_array.sv",
    "rtl/mshr.sv",
    "rtl/rsp_queue.sv",
    "rtl/miss_queue.sv",
    "rtl/umon.sv",
    "rtl/way_allocator.sv",
    "rtl/cfg_regs.sv",
    "rtl/llc_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "llc_tb",
    "files": ["tb/llc_fault_pkg.sv", "tb/llc_model.sv", "tb/llc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset", "+test=replacement", "+test=mshr",
                 "+test=errors", "+test=partitions", "+test=monitor", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llc_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/llc_slice_func.sdc"]},
  "goal": {"figure": "bench_hit_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
