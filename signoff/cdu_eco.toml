include = ["signoff/cdu.limits.toml", "signoff/cdu.common.toml", "signoff/cdu_eco.common.toml"]
name = "cdu"

# The release is named as the design, so that its report, its open items and the grid checks keep the names
# of the design's own.
[frozen]
start = "build/flow/5_route.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
except = [
    "_1227_", "_1255_", "_1258_", "net19976", "net21981", "spare_tie_40_0_0_net", "spare_tie_40_0_1_net",
    "spare_tie_52_0_3_net", "spare_tie_64_0_3_net", "spare_tie_74_0_0_net", "spare_tie_74_0_1_net",
    "spare_tie_74_0_2_net", "spare_tie_74_0_3_net", "spare_tie_76_0_3_net", "u_config_unit._0158_",
    "u_config_unit.disable_answer", "u_config_unit.disable_answer_n", "u_config_unit.disable_wait",
    "u_fill_master.flush_1", "u_fill_master.flush_2", "u_fill_master.flush_3", "u_fill_master.last_clear",
    "u_fill_master.last_clear_n", "u_memory_bist._076_", "u_memory_bist._077_", "u_memory_bist._079_",
    "u_memory_bist.drain_end_n", "u_memory_bist.reset_q", "u_memory_bist.running_next",
    "u_memory_bist.test_continues",
]
reason = """release 2.4 is a metal and via change on the spare cells of release 2.2's routed database. The ECO stage \
routes only the nets whose pins changed, which the list names: the flush's way to the fill master and the reset \
term of the last line's valid flag, the closing term's and the answer's nets in the config unit, the memory \
test's drain end, BIST enables and running, the reset net that takes running's place in the test clock's \
enable, and the tie nets that the used spares left. Every other net keeps its wiring"""

# POWER
# The branch-miss window sets the IR-drop limit.
[[goal]]
figure = "power_mw"
max = 52.0

# FROZEN FIGURES
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
