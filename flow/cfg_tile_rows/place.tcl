source [file join $::env(BLOCK_DIR) setup.tcl]

flow::open_stage floorplan
flow::read_constraints

set density 0.68

# PORT BLOCKS
# For the first placement each PE port's block is held to a box below its own pins, one port slot wide and as deep
# as its cells need at the guide density, as in the stacks tile with the axes turned.
set guide_density 0.70
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]
set core [$design getCoreArea]

set registers {}
set pin_columns {}
foreach bterm [$design getBTerms] {
  if {![regexp {^pe_write_(valid|slot|data)\[(\d+)\]$} [$bterm getName] -> field bit]} continue
  set port [expr {$bit / [dict get {valid 1 slot 8 data 64} $field]}]
  set register [flow::register_behind $bterm]
  if {$register ne ""} { dict lappend registers $port [$register getName] }
  lassign [flow::bterm_center $bterm] x y
  dict lappend pin_columns $port [expr {double($x) / $units}]
}

set ports [lsort -integer [dict keys $registers]]
set blocks {}
set modules {}
foreach port $ports {
  set others {}
  dict for {other names} $registers { if {$other != $port} { lappend others {*}$names } }
  dict set blocks $port [flow::own_module [dict get $registers $port] $others]
  dict set modules $port [flow::insts_under [dict get $blocks $port]]
}
set modules [flow::claim_fanin_logic $modules]

set centers [lmap port $ports { expr {([tcl::mathfunc::min {*}[dict get $pin_columns $port]] + [tcl::mathfunc::max {*}[dict get $pin_columns $port]]) / 2.0} }]
set slot [expr {([lindex $centers end] - [lindex $centers 0]) / ([llength $ports] - 1)}]
set y1 [expr {double([$core yMax]) / $units}]
set listing [open [file join $flow::reports port_blocks.txt] w]
foreach port $ports center $centers {
  set insts [dict get $modules $port]
  set depth [expr {[flow::cell_area $insts] / $guide_density / $slot}]
  set x0 [expr {max($center - $slot / 2.0, double([$core xMin]) / $units)}]
  set x1 [expr {min($center + $slot / 2.0, double([$core xMax]) / $units)}]
  flow::guide_region port_$port $insts [list $x0 [expr {$y1 - $depth}] $x1 $y1]
  puts [format "guide: port %d, %d cells, %.1f x %.1f um" $port [llength $insts] [expr {$x1 - $x0}] $depth]
  puts $listing [dict get $blocks $port]
}
close $listing

flow::step "first placement"
global_placement -density $density

# SCAN CHAINS
flow::step "scan chains"
flow::scan_stitch scan_in scan_out $block::scan_chains

flow::step "timing-driven placement"
flow::release_regions
buffer_ports
global_placement -timing_driven -incremental -density $density

flow::step "repair"
estimate_parasitics -placement
repair_design
repair_timing -setup

flow::step "legalize"
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
flow::save_stage place
write_def [file join $flow::results placed.def]
flow::report_stage place
