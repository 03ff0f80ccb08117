# CLOCKS
# axi_clk is divided from clk outside the block, with rising edges on every
# second clk edge, so paths between the two are timed as ordinary paths.
create_clock -name clk -period 625.0 [get_ports clk]
create_clock -name axi_clk -period 1250.0 [get_ports axi_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Clock transition, at every corner
set_max_transition 60 -clock_path [get_clocks {clk axi_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: both clock muxes pass clk and axi_clk, the resets go
# through their synchronizers, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is used only in test mode, so it is held low here and times nothing.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival axi_clk]

# Configuration memory
set_input_delay {*}$core -max 300 [get_ports -filter {direction == input} cm_*]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} cm_*]
set_output_delay {*}$core -max 300 [get_ports -filter {direction == output} cm_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} cm_*]

# PE write ports
set_input_delay {*}$core -max 235 [get_ports pe_write_ready*]
set_input_delay {*}$core -min 0 [get_ports pe_write_ready*]
set_output_delay {*}$core -max 235 [get_ports {pe_write_valid* pe_write_slot* pe_write_data* pe_commit*}]
set_output_delay {*}$core -min 0 [get_ports {pe_write_valid* pe_write_slot* pe_write_data* pe_commit*}]

# Registers, AXI4-Lite on axi_clk
set_input_delay {*}$registers -max 650 [get_ports -filter {direction == input} s_axi_*]
set_input_delay {*}$registers -min 0 [get_ports -filter {direction == input} s_axi_*]
set_output_delay {*}$registers -max 650 [get_ports -filter {direction == output} s_axi_*]
set_output_delay {*}$registers -min 0 [get_ports -filter {direction == output} s_axi_*]

# Scan chains, idle in this mode
set_input_delay {*}$core -max 200 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only the first stage of
# their synchronizers. The wire is bounded to less than a cycle of the
# receiving clock, and hold is not checked, since the synchronizer resolves
# either sample.
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1200 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
