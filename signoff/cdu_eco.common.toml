design = "build/eco/design.json"

# The patched RTL is synthesized as the reference of the equivalence check only. The layout is release 2.2's
# routed database with the ECO on its spare cells.
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/gds/6_final.gds"
