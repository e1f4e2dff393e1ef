# Compositor idle power

# The top's power over the cycles after the workload's last pixel. The bound covers the top's own
# cells and register files. Each partition counts 0.001 mW, the least that sign-off takes for a
# hardened block, in place of its own run's workload power, and the 6 mW that the specification's
# register-file figure adds for the return buffer is taken off with those 4 uW.
include = "signoff/compositor.common.toml"
name = "compositor-idle"
design = "designs/compositor.json"

[files]
synth = "build/compositor/synth/compositor.v"
def = "build/compositor/final.def"
gds = "build/compositor/final.gds"

[power]
from_ns = "pixels_per_kcycle_end_ns"
macro_mw.plane_decoder = 0.001

[[goal]]
figure = "idle_power_mw"
value = "power_mw - 6.0 - 4 * 0.001"
max = 4.0
