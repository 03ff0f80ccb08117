source [file join $::env(BLOCK_DIR) setup.tcl]

block::open_stage place
flow::read_constraints
flow::step "spares"

# SPARE GROUPS
# Three lines along the spine, with groups at the fine pitch through the west band and at most the coarse pitch east
# of it, and one line along each edge strip. Each run divides its length evenly, its end groups half a pitch from its
# ends. The spine's flops take the ungated core clock after its test mux, and in the groups by the register block
# the second flop takes the register clock.
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]
set core [$design getCoreArea]
set die [$design getDieArea]
set core_clock [[[$design findInst u_core_clock_mux.u_select] findITerm Y] getNet]
set register_clock [[[$design findInst u_register_clock_mux.u_select] findITerm Y] getNet]

proc um {value} { expr {double($value) / $::units} }

# Centres of an even run of groups from low to high, at most pitch apart
proc spare_run {low high pitch} {
  set count [expr {int(ceil(($high - $low) / $pitch))}]
  set step [expr {($high - $low) / $count}]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [expr {$low + ($k + 0.5) * $step}]
  }
  return $centres
}

set spine_low [um [$die yMin]]
set spine_high [um [$die yMax]]
set south_edge [um [$die yMax]]
set north_edge [um [$die yMin]]
foreach inst [block::tiles] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [um [$box yMax]] + $block::row_channel)}]
  } else {
    set spine_high [expr {min($spine_high, [um [$box yMin]] - $block::row_channel)}]
  }
  set south_edge [expr {min($south_edge, [um [$box yMin]])}]
  set north_edge [expr {max($north_edge, [um [$box yMax]])}]
}
set x0 [um [$core xMin]]
set x1 [um [$core xMax]]
set band_end [expr {$x0 + $block::spare_west_band}]
lassign $block::spare_pitch fine coarse

# The register block's flops, as placed
set register_x {}
set register_y {}
foreach inst [$design getInsts] {
  if {![string match $block::spare_register_block [$inst getName]] || ![flow::is_register [$inst getMaster]]} continue
  lassign [flow::inst_center $inst] x y
  lappend register_x [um $x]
  lappend register_y [um $y]
}
if {![llength $register_x]} {
  error "spares: no register of $block::spare_register_block"
}
set register_x [lsort -real $register_x]
set register_y [lsort -real $register_y]
proc register_distance {x y} {
  set dx [expr {max([lindex $::register_x 0] - $x, $x - [lindex $::register_x end], 0)}]
  set dy [expr {max([lindex $::register_y 0] - $y, $y - [lindex $::register_y end], 0)}]
  expr {$dx + $dy}
}

set height [expr {$spine_high - $spine_low}]
set lines [lmap share $block::spare_lines { expr {$spine_low + $share * $height} }]
set index 0
set register_groups 0
foreach {low high pitch} [list $x0 $band_end $fine $band_end $x1 $coarse] {
  foreach x [spare_run $low $high $pitch] {
    foreach y $lines {
      set clocks [list $core_clock]
      if {[register_distance $x $y] <= $block::spare_spacing} {
        lappend clocks $register_clock
        incr register_groups
      }
      flow::spare_group $index $x $y $flow::spare_contents $clocks
      incr index
    }
  }
}
puts "spares: $register_groups groups by the register block with a flop on the register clock"

# Strip groups join the strips' region, so that the legalizer keeps them there
set strips [$design findGroup edge_strips]
foreach y [list [expr {([um [$die yMin]] + $south_edge) / 2}] [expr {($north_edge + [um [$die yMax]]) / 2}]] {
  foreach x [spare_run $x0 $x1 $block::spare_strip_pitch] {
    flow::spare_group $index $x $y $block::spare_strip_contents {} $strips
    incr index
  }
}

# REVISION TIES
# Each bit's open tie goes beside the one that drives it, so that a metal change can move the bit
set revision {}
foreach inst [$design getInsts] {
  if {![regexp {u_revision\.g_bit\[(\d+)\]\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit level]} continue
  set net [[$inst findITerm [dict get {high H low L} $level]] getNet]
  set used [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
  dict set revision $bit [expr {$used ? "used" : "open"}] $inst
}
if {[dict size $revision] != 8} {
  error "revision: [dict size $revision] bits found, 8 expected"
}
set revision_ties {}
dict for {bit pair} $revision {
  if {![dict exists $pair used] || ![dict exists $pair open]} {
    error "revision: bit $bit lacks a used or an open tie"
  }
  set used [dict get $pair used]
  set open [dict get $pair open]
  lassign [$used getLocation] x y
  $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $open setPlacementStatus PLACED
  lappend revision_ties $used $open
}
puts "revision: [dict size $revision] bits, each open tie beside its used one"

flow::join_chains [flow::spare_flops]
kit::connect_supplies
flow::spare_report

# LEGALIZE
# A chain link to a spare flop can be long where the nearest chains are full, so the new nets get buffers first
flow::step "legalize"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
flow::fix_cells [concat [flow::spare_insts] $revision_ties]

estimate_parasitics -placement
flow::save_stage spares
flow::report_stage spares
