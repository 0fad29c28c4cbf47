include = ["signoff/cdu.limits.toml", "signoff/cdu.common.toml"]
design = "design.json"

# Release 2.2 as frozen. The release is its routed database with the ECO of signoff/cdu_eco.toml.
[files]
synth = "build/flow/1_synth.v"
def = "build/flow/5_route.def"

# POWER
# Release 2.0 gates the clock by register bank. The branch-miss window sets the IR-drop limit, and release 1.1
# took 88.93 mW in it (run r11).
[[goal]]
figure = "power_mw"
max = 52.0
