{
  "top": "flu_top",
  "files": ["rtl/flu_pkg.sv", "rtl/flu_*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "flu_tb", "files": ["tb/flu_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/flu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flu_top/config.mk", "sdc": ["constraints/flu_top.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": ["Hierarchical common bus multi-microcomputer system, section 3.2 (miss arbitration fairness mask)", "Broadcast memory multi-microprocessor system, appendix (broadcast writes to replicas)"]}
}
