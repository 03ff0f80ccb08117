source [file join $::env(BLOCK_DIR) setup.tcl]

block::open_stage floorplan
flow::read_constraints
set block [ord::get_db_block]

# SPINE
# Between the south row's inner edge and the north row's, less the channels; the core's ends bound its length
set units [$block getDbUnitsPerMicron]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set columns {}
foreach inst [block::tiles] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax] + round($block::row_channel * $units))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] - round($block::row_channel * $units))}]
  }
  lappend columns [$box xMin]
}
set columns [lsort -integer -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set spine_height [expr {$spine_high - $spine_low}]
set core [$block getCoreArea]

# GUIDES
# Each group of registers, with the gates that feed only it, goes into a band across the spine, by data flow:
# ingress, CRC, parser, transmitters and registers at the west end, the stations at their tile columns and the commit
# controller in the middle. The placer keeps other cells out of the bands, which are sized for their own cells.
set groups {}
foreach {name pattern centre} $block::guides {
  set members [lmap inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  if {![llength $members]} {
    error "guides: $name matches no instance"
  }
  dict set groups $name $members
}
set groups [flow::claim_fanin_logic $groups]
foreach {name pattern centre} $block::guides {
  set members [dict get $groups $name]
  set length [expr {max([flow::cell_area $members] / $block::guide_density * $units / $spine_height, $block::guide_min_height) * $units}]
  set low [expr {$centre == 0 ? [$core xMin] : [lindex $columns 0] + $centre * $column_pitch - $length / 2}]
  flow::guide_region $name $members [lmap value [list $low $spine_low [expr {$low + $length}] $spine_high] {
    expr {$value / double($units)}
  }]
  puts [format "guide: %s, %d cells in a band %.1f um long from %.1f um" $name [llength $members] \
    [expr {$length / $units}] [expr {$low / double($units)}]]
}

flow::step "first placement"
global_placement -density $block::density

# SCAN CHAINS
# The top's own flops are cut into chains of equal length along the spine, west to east. Each chain runs east
# along the south half of its stretch and back along the north half, so both its ends face the pins at the west end.
flow::step "scan chains"
set flops [lmap inst [flow::scan_flops] {
  lassign [flow::inst_center $inst] x y
  list $x $y $inst
}]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set middle [expr {($spine_low + $spine_high) / 2}]
set tie_low [$block findNet scan_tie_low]
set lengths {}
for {set chain 0} {$chain < $block::scan_chains} {incr chain} {
  set stretch [lrange $flops [expr {$chain * $count / $block::scan_chains}] [expr {($chain + 1) * $count / $block::scan_chains - 1}]]
  set east [lsort -integer -index 0 [lmap flop $stretch { if {[lindex $flop 1] >= $middle} continue; set flop }]]
  set west [lsort -integer -decreasing -index 0 [lmap flop $stretch { if {[lindex $flop 1] < $middle} continue; set flop }]]
  set bit [expr {$block::scan_first + $chain}]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach flop [concat $east $west] {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [flow::net "scan_qn_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  flow::connect_scan_out [$block findBTerm "scan_out\[$bit\]"] $previous
  lappend lengths [llength $stretch]
}
flow::remove_dead_tie $tie_low
puts "scan: $block::scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# PORT BUFFERS
# Every port but the clocks gets a buffer. Those of the ports wired to a tile pin stand in the strips at the die
# edges, beside their pins, and the strips take no other cell, so that no net has to cross a tile.
flow::step "timing-driven placement"
buffer_ports
set strip_buffers [block::strip_cells]
set die [$block getDieArea]
set south_edge [tcl::mathfunc::min {*}[lmap inst [block::tiles] { [$inst getBBox] yMin }]]
set north_edge [tcl::mathfunc::max {*}[lmap inst [block::tiles] { [$inst getBBox] yMax }]]
set region [odb::dbRegion_create $block edge_strips]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$die xMin] [$die yMin] [$die xMax] $south_edge
odb::dbBox_create $region [$die xMin] $north_edge [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region edge_strips]
foreach inst $strip_buffers {
  $group addInst $inst
}
puts "strips: [llength $strip_buffers] port buffers"

# Each port buffer starts level with its port and is held there through the timing-driven placement. Left free,
# the buffers gathered along the strips in some placements, and the legalizer then spread them up to 60 um from
# their pins (the PE data nets from 3,000 to 83,000 um of wire).
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set held {}
foreach inst $strip_buffers {
  set port NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] { set port $bterm }
  }
  if {$port eq "NULL"} continue
  lassign [flow::bterm_center $port] x y
  set master [$inst getMaster]
  set strip_y [expr {$y < $middle_y ? ([$die yMin] + $south_edge) / 2 : ($north_edge + [$die yMax]) / 2}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$strip_y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "strips: [llength $held] port buffers held level with their ports"
global_placement -timing_driven -routability_driven -incremental -density $block::density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The bands have done their work and go before the repairs. The legalizer keeps every cell outside a group out of
# its region, so buffers that repair put at the end pins would be pushed out of the end band, far from their ports.
# The strips stay.
foreach region [$block getRegions] {
  if {[$region getName] ni [lmap {name pattern centre} $block::guides { set name }]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

flow::step "repair"
set_max_fanout $block::max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

flow::step "legalize"
detailed_placement
improve_placement

# A second repair on the legal placement closes what the first left behind the ends it could not reach
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

set spine_rows [expr {double($spine_height) * [$core dx] / $units / $units}]
set spine_cells [lmap inst [flow::logic_insts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box yMin] < $spine_low || [$box yMax] > $spine_high} continue
  set inst
}]
estimate_parasitics -placement
flow::save_stage place
write_def [file join $flow::results placed.def]
flow::report_stage place scan_chains [llength $lengths] scan_chain_max [tcl::mathfunc::max {*}$lengths] \
  spine_utilization_pct [format %.1f [expr {100.0 * [flow::cell_area $spine_cells] / $spine_rows}]]
