# Aalenian-FLU top level
include = ["signoff/flu_top.limits.toml", "signoff/flu_top.bumps.toml"]
design = "designs/flu_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/flu_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/flu_top/base/6_final.odb"
gds = "build/flow/results/asap7/flu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flu_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/flu_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "flu_pipe"
lef = "build/flow/flu_pipe/base/abstract/flu_pipe.lef"
gds = "build/flow/results/asap7/flu_pipe/base/6_final.gds"
lib = { slow = "build/flow/flu_pipe/base/abstract/flu_pipe_slow.lib", fast = "build/flow/flu_pipe/base/abstract/flu_pipe_fast.lib", typical = "build/flow/flu_pipe/base/abstract/flu_pipe_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
