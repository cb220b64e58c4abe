{
  "top": "hondo_pd",
  "files": [
    "rtl/hondo_clock_gate.v",
    "rtl/hondo_sync.v",
    "rtl/hondo_fifo_ram.v",
    "rtl/hondo_input.v",
    "rtl/hondo_bin_lane.v",
    "rtl/hondo_engine_slice.v",
    "rtl/hondo_write_buffer.v",
    "rtl/hondo_fifo.v",
    "rtl/hondo_output.v",
    "rtl/hondo_throttle.v",
    "rtl/hondo_l2_pipe.v",
    "rtl/hondo_reg_bridge.v",
    "rtl/hondo_regs.v",
    "rtl/hondo_pd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.149, "target_ns": 1.149},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hondo_pd_tb",
    "files": ["macros/fakeregfile_128x64.v", "model/hondo_pd_model.sv", "tb/hondo_pd_tb.sv"],
    "inc": [],
    "data": ["tests/cases/binning_cases.txt"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=throughput", "+test=random +seed=1", "+test=small +seed=2",
                 "+test=binning", "+test=fill", "+test=skew", "+test=setup", "+test=regreset", "+test=coreset",
                 "+test=capacity", "+test=regwait"]
  },
  "spec": "doc/interface.rst",
  "model": "model/hondo_pd_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hondo_pd_func.sdc"]},
  "goal": {"figure": "bench_prims_per_kcycle", "claimed": 2000},
  "lineage": {"kind": "own", "documents": []}
}
