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

# Outputs fixed by the specification
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the protection bits are ignored, and every register is a 32-bit word at an offset that is a multiple of 4"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "flu_pipe/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and the top rewires each partition's scan inputs, which its flops read only in shift"
