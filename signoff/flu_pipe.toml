# Aalenian-FLU lookup pipe partition
include = "signoff/flu_pipe.limits.toml"
design = "designs/flu_pipe.json"

[files]
synth = "build/flu_pipe/synth.v"
odb = "build/flu_pipe/final.odb"
gds = "build/flu_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flu_pipe.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/flu_pipe.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
