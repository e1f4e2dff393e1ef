# Plane decoder partition sign-off

include = "signoff/plane_decoder.limits.toml"
design = "designs/plane_decoder.json"

[files]
synth = "build/plane_decoder/synth/plane_decoder.v"
def = "build/plane_decoder/final.def"
gds = "build/plane_decoder/final.gds"

# Boundary budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/plane_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_decoder_shift.sdc"]

# Line banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, the chains are stitched by place after global placement, and every link is rebuilt by clock-gate group after the clock tree"

# Routed utilization
# The specification plans 52% of the core for cells, taps and banks on the routed partition; a few points either
# way are allowed for the clock tree and repair.
[[goal]]
figure = "utilisation_pct"
min = 49
max = 55

# Power at the workload
# The bench's workload at TT, with the 24 mW that the specification's bank figure adds for the eight banks.
[[goal]]
figure = "power_mw"
max = 44
