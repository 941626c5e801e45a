# Aalenian-FLU lookup pipe partition
include = "signoff/flu_pipe.limits.toml"
design = "designs/flu_pipe.json"

[files]
synth = "build/flow/results/asap7/flu_pipe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/flu_pipe/base/6_final.odb"
gds = "build/flow/results/asap7/flu_pipe/base/6_final.gds"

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

# The top's macros, which the bench of the whole block also holds
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The plan's partition port list carries test_mode, but the partition's clock gates take scan_en only
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the plan's test_mode port so that every copy sees the scan mode, and none of its own logic needs it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Port budgets, derived from the top's in doc/flow.rst
[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.04, 0.8]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.04, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
