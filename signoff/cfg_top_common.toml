# Configuration loader top: what both grades and both outlines share. Each configuration adds its limits, design
# file, functional constraints and the tile with its own sign-off run, and names its outline's layouts, spare list
# and supply sources in [vars].
related_clocks = [["clk", "axi_clk"]]   # axi_clk is divided from clk outside, edges aligned

[files]
synth = "$layouts/cfg_top/synth/synth.v"
def = "$layouts/cfg_top/flow/final.def"
gds = "$layouts/cfg_top/flow/final.gds"

# The committed list of spare cells and revision ties is the one that make views writes from the routed top
[[rebuilt]]
committed = "$spares"
built = "$layouts/views/cfg_top/cfg_top_spares.csv"


# PORT BUDGETS
# Clock, reset and test inputs need only their driver and load.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift both resets bypass their synchronizers and are held static while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "register reset from outside, through a two-flop synchronizer on axi_clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored (interface specification, Registers)"

[[allow]]
what = "constant_output"
names = ["cm_req_addr[0]", "cm_req_addr[1]", "cm_req_addr[2]", "cm_req_addr[3]", "cm_req_addr[4]", "cm_req_addr[5]"]
reason = "requests start on a 64-byte beat, so the low six address bits are always 0"

[[rebuilt]]
committed = "$sources"
built = "$layouts/bump/cfg_top_sources.toml"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains, so the netlists are compared in functional mode"

# POWER
# Power and drop are judged in the workload's peak window, which the testbench reports. The supply sources are
# generated with the bump map (signoff/cfg_top_power.toml).
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
