{
  "top": "flu_pipe",
  "files": ["rtl/flu_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "flu_tb", "files": ["tb/flu_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "instance": "dut.u_pipe0", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/flu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flu_pipe/config.mk", "sdc": ["constraints/flu_pipe.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Broadcast memory multi-microprocessor system, appendix (broadcast writes to replicas)"]}
}
