kind = "block"
kit = "ihp-sg13g2"
cells = 110000                 # twice the 54,191 cells of the frozen RTL at eight lanes

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the branch-miss window's power; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[power]
from_ns = "branch_miss_start_ns"
to_ns = "branch_miss_end_ns"

# CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]                   # reset, clock and scan ports in functional mode
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lines_per_100_cycles"   # sequential miss stream at 60% compression
min = 83.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_miss_latency_cycles"
max = 11

# OUTLINE
[[goal]]
figure = "die_area_um2"        # bounding box of the L from 56% starting utilization of the frozen netlist
max = 4160000
