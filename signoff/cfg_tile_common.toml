# Configuration loader tile: what both grades and both outlines share. Each configuration adds its limits, design
# file, functional constraints and power goal, and names its outline's layouts and spare list in [vars].
[files]
synth = "$layouts/cfg_tile/synth/synth.v"
def = "$layouts/cfg_tile/flow/final.def"
gds = "$layouts/cfg_tile/flow/final.gds"

# PORT BUDGETS
# The tile's own budgets, derived from the top's in the timing note (Tile budgets). Each carries the 25 ps by which
# the top's tree may place the tile's registers from its own. They are the same at both grades, since the top's side
# of each port is the same silicon.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.015, 0.350]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "done*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "commit"
modes = ["func"]
input_ns = [0.015, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "abort"
modes = ["func"]
input_ns = [0.015, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 1.500]
output_ns = [0.0, 1.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains, so the netlists are compared in functional mode"

# POWER
# Power and drop are judged in the workload's peak window, which the testbench reports
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"


# HAND-OFF
# The committed list of spare cells is the one that make views writes from the routed tile
[[rebuilt]]
committed = "$spares"
built = "$layouts/views/cfg_tile/cfg_tile_spares.csv"
