include = "signoff/cfr_engine.limits.toml"
design = "design.json"

# The build folder, which make passes as -D build=...
[vars]
build = "build/cfr_engine"

[files]
synth = "$build/synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/cfr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/cfr_engine.sdc"]

# Port budgets in shift mode, as the shift SDC writes them
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[power]
mode = "func"
