# Compositor idle power

# The released top's power over the cycles after the workload's last pixel, on its layout after the
# metal-only ECO and with the patched bench. The bound covers the top's own cells and register files.
# Each partition counts 0.001 mW, the least that sign-off takes for a hardened block, in place of its
# own run's workload power, and the 6 mW that the specification's register-file figure adds for the
# return buffer is taken off with those 4 uW.
# The ECO's configuration sets its own name, which a file that includes it cannot change, so this
# file takes the shared settings and names the ECO's design and files itself.
include = "signoff/compositor.common.toml"
name = "compositor-idle"
design = "designs/compositor_eco.json"

[files]
synth = "build/eco/c13/synth/compositor.v"
def = "build/compositor_eco/final.def"
gds = "build/compositor_eco/final.gds"

[power]
from_ns = "pixels_per_kcycle_end_ns"
macro_mw.plane_decoder = 0.001

[[goal]]
figure = "idle_power_mw"
value = "power_mw - 6.0 - 4 * 0.001"
max = 4.0
