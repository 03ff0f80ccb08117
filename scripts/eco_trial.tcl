source [file join $::env(BLOCK_DIR) setup.tcl]

# SETTINGS
set register_name {g_port[3].u_port.queue_word0[20]}   ;# tile: the register that gets an inverter pair ahead of D
set revision_bit 2                                      ;# top: the ID bit that moves to its high tie
set pair_cell INVx2                                     ;# spares of a group are named spare_gNN_CELL_k

if {$flow::block eq "cfg_top"} {
  block::open_stage base
} else {
  flow::open_stage base
}
flow::read_constraints 1
read_spef [file join $flow::results base.spef]
set design [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

# By its name as written in the RTL; a register may carry the suffix that synthesis gave it
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL"} { return $inst }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} { return $inst }
  }
  error "eco-trial: no instance $name"
}

# Objects of the edit come off dont_touch for it and go back on after
proc release {objects} {
  set kept {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  return $kept
}

proc keep {objects} {
  foreach object $objects { $object setDoNotTouch 1 }
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Each spare group's centre, from its cells
proc spare_groups {} {
  set members {}
  foreach inst [flow::spare_insts] {
    dict lappend members [lindex [split [$inst getName] _] 1] [flow::inst_center $inst]
  }
  set centres {}
  dict for {group points} $members {
    set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
    set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
    dict set centres spare_$group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  return $centres
}

proc nearest_group {inst} {
  lassign [flow::inst_center $inst] x y
  set best ""
  dict for {group centre} [spare_groups] {
    lassign $centre group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ID[7:0] as the revision ties drive it: a bit is 1 where its high tie has loads
proc revision_value {} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [[[find_inst "u_registers.u_revision.g_bit\[$bit\].u_high"] findITerm H] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set value [expr {$value | (1 << $bit)}] }
  }
  format 0x%02X $value
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc slack_line {label pin} {
  puts [format "eco-trial: %s, setup %.1f ps, hold %.1f ps at %s" $label [get_property $pin slack_max] \
    [get_property $pin slack_min] [get_full_name $pin]]
}

proc worst_line {label} {
  puts [format "eco-trial: %s, worst setup %.1f ps at %s, worst hold %.1f ps at %s" $label \
    [worst_slack -max -corner $::block::setup_corner] $::block::setup_corner \
    [worst_slack -min -corner $::block::hold_corner] $::block::hold_corner]
}

# EDIT
flow::step "edit"
worst_line "before"
set_routing_layers -signal $block::signal_layers -clock $block::clock_layers
foreach {layers adjustment} $block::layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

if {$flow::block eq "cfg_top"} {
  # The bit's net leaves its low tie for the high one beside it, and the low tie takes the high one's open net
  set high [find_inst "u_registers.u_revision.g_bit\[$revision_bit\].u_high"]
  set low [find_inst "u_registers.u_revision.g_bit\[$revision_bit\].u_low"]
  set bit_net [[$low findITerm L] getNet]
  set open_net [[$high findITerm H] getNet]
  if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
    error "eco-trial: ID bit $revision_bit is not on its low tie"
  }
  set before [revision_value]
  set watched {}
  foreach iterm [$bit_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $low} continue
    foreach output [$load getITerms] {
      if {[$output isOutputSignal]} { lappend watched [get_pins "[plain [$load getName]]/[[$output getMTerm] getName]"] }
    }
  }
  foreach pin $watched { slack_line "before" $pin }
  set kept [release [lsearch -all -inline -not -exact [list $high $low $bit_net $open_net] NULL]]
  [$low findITerm L] disconnect
  reconnect [$high findITerm H] $bit_net
  if {$open_net ne "NULL"} { [$low findITerm L] connect $open_net }
  keep $kept
  set touched [list $bit_net]
  set changed_cells [list $high $low]
  puts "eco-trial: ID\[7:0\] from $before to [revision_value], bit $revision_bit on [plain [$high getName]]"
} else {
  # The register's D leaves its driver's net for the pair's output, and the first inverter of the pair takes
  # that net in place of its tie
  set register [find_inst $register_name]
  set data [$register findITerm D]
  set source [$data getNet]
  lassign [nearest_group $register] group distance
  set first [$design findInst ${group}_${pair_cell}_0]
  set second [$design findInst ${group}_${pair_cell}_1]
  set ties [lsort -unique [list [[$first findITerm A] getNet] [[$second findITerm A] getNet]]]
  puts [format "eco-trial: %s, D on %s, %s %.1f um away" [plain [$register getName]] [$source getName] $group [um $distance]]
  set watched [list [get_pins "[plain [$register getName]]/D"]]
  slack_line "before" [lindex $watched 0]

  set kept [release [list $first $second {*}$ties]]
  set middle [odb::dbNet_create $design eco_pair_0]
  set output [odb::dbNet_create $design eco_pair_1]
  reconnect [$first findITerm A] $source
  [$first findITerm Y] connect $middle
  reconnect [$second findITerm A] $middle
  [$second findITerm Y] connect $output
  reconnect $data $output
  keep $kept
  set touched [list $source {*}$ties $middle $output]
  set changed_cells [list $first $second $register]
  puts "eco-trial: [$first getName] and [$second getName] between [$source getName] and D"
}

# Only the touched nets lose their wires; the new ones have none yet
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts [format "eco-trial: %s, %.2f um of wire before" [$net getName] [um [$wire getLength]]]
  odb::dbWire_destroy $wire
}
global_route -end_incremental

# ROUTE
flow::step "detailed route"
lassign [split $block::signal_layers -] bottom top
set violations [file join $flow::reports eco_trial_drc.rpt]
set started [clock milliseconds]
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set unrouted {}
foreach cell $changed_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
}
if {[llength $unrouted]} {
  error "eco-trial: unrouted after the route: [join [lsort -unique $unrouted] {, }]"
}

# VIEWS
# Written ahead of extraction, which drops the router's patches
flow::step "views"
flow::save_stage eco
write_def [file join $flow::results eco.def]
write_verilog [file join $flow::results eco.v]
set drc [file join $flow::reports eco_trial_check_drc.rpt]
drt::check_drc -output_file $drc
set antennas [check_antennas -report_file [file join $flow::reports eco_trial_antenna.rpt]]

# TIMING
flow::step "timing"
flow::extract [file join $flow::results eco.spef]
foreach pin $watched { slack_line "after" $pin }
report_checks -through $watched -path_delay max -corner $block::setup_corner -fields {slew cap fanout} -digits 1 \
  > [file join $flow::reports eco_trial_setup.rpt]
report_checks -through $watched -path_delay min -corner $block::hold_corner -fields {slew cap fanout} -digits 1 \
  > [file join $flow::reports eco_trial_hold.rpt]
foreach net $touched {
  if {[$net getWire] eq "NULL"} continue
  puts [format "eco-trial: %s, %.2f um of wire after" [$net getName] [um [[$net getWire] getLength]]]
}
worst_line "after"

set figures [dict create level $flow::block route_s [format %.1f $route_seconds] \
  drc_route [flow::count_violations $violations] drc_check [flow::count_violations $drc] antennas $antennas \
  setup_wns_ps [format %.1f [worst_slack -max -corner $block::setup_corner]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner $block::hold_corner]]]
puts "\nECO TRIAL $figures"
set out [open [file join $flow::reports eco_trial.metrics] w]
dict for {key value} $figures { puts $out "$key $value" }
close $out

# BAD CASE
# A spare that the trial left alone goes one site east, for the frozen check to refuse
if {[info exists ::env(ECO_TRIAL_BAD)] && $::env(ECO_TRIAL_BAD) ne ""} {
  foreach moved [flow::spare_insts] {
    if {$moved ni $changed_cells} break
  }
  set site [[[lindex [$design getRows] 0] getSite] getWidth]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + $site}] $y
  $moved setPlacementStatus FIRM
  write_def $::env(ECO_TRIAL_BAD)
  puts [format "eco-trial: bad case %s moved to %.3f %.3f um" [$moved getName] [um [expr {$x + $site}]] [um $y]]
}
