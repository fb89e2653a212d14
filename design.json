{
  "top": "txe",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.12, "target_ns": 1.12},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "txe_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=event", "+test=reuse", "+test=single", "+test=setup",
                 "+test=sizes", "+test=chains", "+test=backpressure", "+test=reset", "+test=ring", "+test=readback"]
  },
  "spec": "doc/plan.rst",
  "model": "model/txe_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/txe_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_packet", "claimed": 1.5},
  "lineage": {"kind": "own", "documents": []}
}
