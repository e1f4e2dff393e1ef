# Compositor top-level sign-off

include = "signoff/compositor.common.toml"
design = "designs/compositor.json"

[files]
synth = "build/compositor/synth/compositor.v"
def = "build/compositor/final.def"
gds = "build/compositor/final.gds"
