source [file join $::env(BLOCK_DIR) setup.tcl]

flow::step "netlist"
flow::read_netlist $::env(NETLIST)
flow::read_constraints

# SIZE
# The stacks tile's frozen outline turned to 1.5:1 width to height: the same area at the same 64% utilization, and
# a height of 141 macro grid steps (0.576 um), so that a tile mirrored about its x axis stays on the top's tracks.
# The derivation from the current netlist, with the stacks tile's growth, must not ask for more.
set width 121.824
set height 81.216
set utilization 0.64
set growth 0.099
set tap_share 0.004
set margin 1.08                                 ;# core to die, four rows and twenty sites

set db [ord::get_db]
set synth_area [flow::cell_area [flow::logic_insts]]
set scan_extra 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set twin [flow::scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set scan_extra [expr {$scan_extra + [flow::master_area [$db findMaster $twin]] - [flow::master_area [$inst getMaster]]}]
}
set core_target [expr {($synth_area + $scan_extra) * (1.0 + $growth) / ($utilization - $tap_share)}]

# Height from (1.5h - 2m)(h - 2m) = core, rounded up to the macro grid
set derived [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_target)) / 3.0}]
set step 0.576
set derived [format %.3f [expr {ceil($derived / $step - 1e-9) * $step}]]
puts [format "size: synthesized %.1f um2, scan %.1f um2, core %.1f um2, derived height %s um, frozen die %s x %s um" \
  $synth_area $scan_extra $core_target $derived $width $height]
if {$derived > $height + 1e-6} {
  error "floorplan: the netlist needs a die $derived um high at 64% utilization, over the chosen $height um"
}

initialize_floorplan -site $kit::site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
kit::make_layer_tracks $block::top_layer

# PINS
# Outer (north) edge: scan pins at the west end, then the eight PE ports in order, each port's pins together.
# Inner (south) edge: link, done and commit around the clock at mid-width.
set port_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend port_pins [concat \
    [list "pe_write_valid\[$port\]" "pe_write_ready\[$port\]"] \
    [flow::bus_bits pe_write_slot [expr {8 * $port}] [expr {8 * $port + 7}]] \
    [flow::bus_bits pe_write_data [expr {64 * $port}] [expr {64 * $port + 63}]] \
    [list "pe_commit\[$port\]"]]
}
set scan_pins [list $block::scan_enable]
for {set chain 0} {$chain < $block::scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set spacing $block::pin_spacing
set edge_start 2.0
set scan_end [flow::place_edge_row north $scan_pins $block::pin_layer $edge_start $spacing]
set slot [expr {($width - 2.0 - $scan_end - 1.0) / 8.0}]
set pin_pitch [expr {$spacing * 0.036}]
for {set port 0} {$port < 8} {incr port} {
  set pins [lindex $port_pins $port]
  set span [expr {[llength $pins] * $pin_pitch}]
  set start [expr {$scan_end + 1.0 + $port * $slot + ($slot - $span) / 2.0}]
  flow::place_edge_row north $pins $block::pin_layer $start $spacing
}

set inner [concat \
  [flow::bus_bits link_data 0 63] \
  [list link_valid {link_kind[0]} {link_kind[1]} link_credit rst_n clk commit abort done done_error] \
  [flow::bus_bits link_data 64 127]]
set clock_index [lsearch $inner clk]
flow::place_edge_row south $inner $block::pin_layer [expr {$width / 2.0 - $clock_index * $pin_pitch}] $spacing

# TAPS
tapcell -distance 25 -tapcell_master $kit::tap_cell -endcap_master $kit::tap_cell

# POWER GRID
# The stacks tile's grid: M1 and M2 rails on every row, M5 and M6 straps, pins on M6 for the top's M7 straps
kit::connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# SCAN FLOPS
flow::step "scan"
flow::scan_swap $block::scan_enable $block::scan_keep
kit::connect_supplies

flow::save_stage floorplan
flow::report_stage floorplan die_width_um $width die_height_um $height derived_height_um $derived \
  synth_area_um2 [format %.1f $synth_area] scan_extra_um2 [format %.1f $scan_extra]
