# Analysis at the branch-miss window for the supply contract, not a sign-off: the sign-off run of signoff/cdu.toml
# judges this window with every tap fed. Runs with --only power,ir give the pin voltages and segment currents of
# another feeding, and the drop there is for information.
include = ["signoff/cdu.common.toml", "signoff/cdu_eco.common.toml"]
kind = "block"
kit = "ihp-sg13g2"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
from_ns = "branch_miss_start_ns"
to_ns = "branch_miss_end_ns"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]
