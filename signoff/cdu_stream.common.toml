# Analysis at the stream window for the grid's current density, not a sign-off: the sign-off's power window is
# the branch-miss window of signoff/cdu.toml. Runs with --only power,ir give each grid segment's current in
# ir/VDD.current.csv and ir/VSS.current.csv, and the drop there is for information.
include = ["signoff/cdu.common.toml", "signoff/cdu_eco.common.toml"]
kind = "block"
kit = "ihp-sg13g2"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]
