{
  "top": "sgu_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sgu_slice_tb",
    "files": ["tb/sgu_slice_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=cases", "+test=random_bitmaps +seed=3", "+test=conflicts", "+test=stalls +seed=5",
                 "+test=fill", "+test=ring", "+test=core_reset +seed=7", "+test=snapshot_ring_reset +seed=19 +verilator+rand+reset+1",
                 "+test=both_resets +seed=13", "+test=short_resets +seed=17"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sgu_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sgu_slice/config.mk", "sdc": ["constraints/sgu_slice.sdc"]},
  "goal": {"figure": "bench_activations_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
