# SISO slice sign-off
include = "signoff/tdec_slice.limits.toml"
design = "designs/tdec_slice.json"

[files]
synth = "build/tdec_slice/1_synth.v"
odb = "build/tdec_slice/final.odb"
gds = "build/tdec_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub for this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

[[mode]]
name = "func"
sdc = ["constraints/tdec_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_slice.sdc"]

# Port budgets from the first top floorplan: the period less the other
# partition's register and the wire through the channel
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ld_in_*"
modes = ["func"]
input_ns = [0.0, 0.095]

[[timing.port]]
name = "hd_in_*"
modes = ["func"]
input_ns = [0.0, 0.095]

[[timing.port]]
name = "ld_out_*"
modes = ["func"]
output_ns = [0.0, 0.060]

[[timing.port]]
name = "hd_out_*"
modes = ["func"]
output_ns = [0.0, 0.060]

[[timing.port]]
name = "xi_*"
modes = ["func"]
input_ns = [0.0, 0.275]

[[timing.port]]
name = "xo_ready"
modes = ["func"]
input_ns = [0.0, 0.275]

[[timing.port]]
name = "xo_valid"
modes = ["func"]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "xo_data"
modes = ["func"]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.275]

# Scan ports in functional mode, at half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
