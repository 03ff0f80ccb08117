# CLOCKS
# The row outline is offered at 1.5 GHz alone, and its top closes at that grade.
# axi_clk is divided from clk outside the block, with rising edges on every
# second clk edge, so paths between the two are timed as ordinary paths.
create_clock -name clk -period 666.665 [get_ports clk]
create_clock -name axi_clk -period 1333.33 [get_ports axi_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition, at every corner
set_max_transition 60 -clock_path [all_clocks]

# Both modes are closed together here, with test_mode free, so scan_clk and
# the functional clocks reach the same registers through the clock muxes.
# They never run there together, so each mode's clocks are timed apart.
set_clock_groups -physically_exclusive -group {clk axi_clk} -group scan_clk

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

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

# Scan chains, with the functional clock's budget, which is tighter than the
# shift mode's
set_input_delay {*}$core -max 200 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable
# The test controller switches it between shift and capture on the 5 ns scan
# clock, and it is held in functional use, so it is timed against scan_clk.
# The tiles' own enable trees take about 270 ps of that cycle.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 200 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]

# Test mode
# In shift and capture the test controller times every other port against
# scan_clk with a fifth of its cycle. The delays are added to the functional
# ones, so that hold is repaired against both clocks.
set test_inputs [get_ports -filter {direction == input} {cm_* s_axi_* pe_write_ready* scan_in*}]
set_input_delay {*}$scan -max 1000 -add_delay $test_inputs
set_input_delay {*}$scan -min 0 -add_delay $test_inputs
set_output_delay {*}$scan -max 1000 -add_delay [all_outputs]
set_output_delay {*}$scan -min 0 -add_delay [all_outputs]

# RESETS
# rst_n and axi_rst_n are asynchronous in functional mode and reach the
# first stage of their synchronizers, and through the test bypass every
# register. The wire is bounded to less than a cycle of the receiving clock,
# and hold is not checked, since the synchronizer resolves either sample.
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1200 -from [get_ports axi_rst_n]

# In test mode the bypass passes both resets straight to the registers, and the
# test controller times them against scan_clk like every other input. Their
# hold is repaired there, except into the synchronizers' first stages, whose
# outputs the bypass leaves unread. The row top's reset block lies close to the
# west pins, so these paths are short.
set_input_delay {*}$scan -min 0 [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}] \
  -to [get_pins {u_reset.u_core_sync.stage1*/D u_reset.u_axi_sync.stage1*/D}]

# TEST MODE
# test_mode is a strap that changes only while the clocks are stopped, and
# each sign-off mode holds it by case analysis, so it only selects clocks and
# resets here and its data paths are not timed.
set_false_path -from [get_ports test_mode]
