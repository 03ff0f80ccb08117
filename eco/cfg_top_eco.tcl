source [file join $::env(BLOCK_DIR) setup.tcl]

# METAL REVISION 0x02
# DESC_PUSH is refused when DESC_BEATS is below 10, in place of 0, and ID[7:0] reads 0x02. The zero test of
# DESC_BEATS[7:0] is an AND5 of the register's inverted outputs and of the test of bits 7:4. Its four inputs on
# bits 3:0 move to one spare OAI21 of bits 1, 2 and 3, which is 1 exactly when bits 3:0 are below 10, so the
# gate's output becomes "bits 7:0 below 10" and the AND of the three terms "DESC_BEATS below 10".
set beats_register u_registers.desc_beats
set revision_ties u_registers.u_revision.g_bit
set revision_before 0x01
set revision_after 0x02
set low_test_net eco_desc_beats_3_0_below_10
set spare_cell OAI21x1_ASAP7_75t_L

block::open_stage base
flow::read_constraints 1
read_spef [file join $flow::results base.spef]
set design [ord::get_db_block]
set units [$design getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }
proc um {value} { expr {double($value) / $::units} }

proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} { return $inst }
  }
  error "eco: no register $name"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_buffer {inst} { string match BUFx* [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INVx* [[$inst getMaster] getName] }

# A net and the nets that buffers repeat it on
proc repeated {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set out [output_net [$iterm getInst]]
      if {$out ne "NULL"} { lappend nets {*}[repeated $out] }
    }
  }
  return $nets
}

# Input pins of logic cells on a net or its repeats, with the register bit's polarity kept
proc readers {net} {
  set pins {}
  foreach one [repeated $net] {
    foreach iterm [$one getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [flow::is_register [$inst getMaster]]} continue
      lappend pins $iterm
    }
  }
  return $pins
}

proc inst_center_um {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign [inst_center_um $a] ax ay
  lassign [inst_center_um $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc slack_line {label pin} {
  puts [format "eco: %s, setup %.1f ps at SS, hold %.1f ps at FF, at %s" $label \
    [get_property $pin slack_max] [get_property $pin slack_min] [get_full_name $pin]]
}

proc worst_line {label} {
  puts [format "eco: %s, worst setup %.1f ps at %s, worst hold %.1f ps at %s" $label \
    [worst_slack -max -corner $::block::setup_corner] $::block::setup_corner \
    [worst_slack -min -corner $::block::hold_corner] $::block::hold_corner]
}

# FIND
flow::step "find"
worst_line "before"

# DESC_BEATS bits 3:0 as the register's inverted outputs, and the one gate that reads all four: the zero test
set inverted {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [find_register "$beats_register\[$bit\]"]
  dict set inverted $bit [[$register findITerm QN] getNet]
}
set common {}
for {set bit 0} {$bit < 4} {incr bit} {
  set insts [lsort -unique [lmap iterm [readers [dict get $inverted $bit]] { $iterm getInst }]]
  if {$bit == 0} { set common $insts } else { set common [lmap inst $common { if {$inst ni $insts} continue; set inst }] }
}
if {[llength $common] != 1} {
  error "eco: [llength $common] gates read DESC_BEATS\[3:0\] together, where the zero test should be one"
}
set zero_test [lindex $common 0]
if {[[$zero_test getMaster] getName] ne "AND5x1_ASAP7_75t_R"} {
  error "eco: the zero test [plain [$zero_test getName]] is a [[$zero_test getMaster] getName], not an AND5"
}

# Its fifth input is the test of bits 7:4, an AND4 of their inverted outputs
set low_pins {}
set high_pin ""
foreach iterm [$zero_test getITerms] {
  if {![$iterm isInputSignal]} continue
  set bit ""
  dict for {candidate net} $inverted {
    if {$candidate < 4 && [$iterm getNet] in [repeated $net]} { set bit $candidate }
  }
  if {$bit eq ""} { set high_pin $iterm } else { dict set low_pins $bit $iterm }
}
set high_gate [[[$high_pin getNet] getFirstOutput] getInst]
set high_bits [lmap iterm [$high_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set found ""
  dict for {bit net} $inverted { if {[$iterm getNet] in [repeated $net]} { set found $bit } }
  set found
}]
if {[lsort $high_bits] ne {4 5 6 7}} {
  error "eco: [pin_name $high_pin] is not the test of DESC_BEATS\[7:4\] (bits $high_bits)"
}
set zero_net [output_net $zero_test]
puts "eco: zero test [plain [$zero_test getName]] ([[$zero_test getMaster] getName]) drives [$zero_net getName], bits 7:4 from [plain [$high_gate getName]]"

# Bits 1, 2 and 3 in true polarity, from the inverters that the descriptor queue's entries already use
set true_nets {}
foreach bit {1 2 3} {
  set found {}
  foreach iterm [readers [dict get $inverted $bit]] {
    if {[is_inverter [$iterm getInst]]} { lappend found [$iterm getInst] }
  }
  if {[llength $found] != 1} { error "eco: DESC_BEATS\[$bit\] has [llength $found] inverters, not one" }
  dict set true_nets $bit [output_net [lindex $found 0]]
  puts "eco: DESC_BEATS\[$bit\] true on [[dict get $true_nets $bit] getName] from [plain [[lindex $found 0] getName]]"
}

# The unused spare OAI21 nearest, by the sum of its distances to the gates it joins
set spare ""
foreach inst [flow::spare_insts] {
  if {[[$inst getMaster] getName] ne $spare_cell} continue
  if {[output_net $inst] ne "NULL" && [llength [[output_net $inst] getITerms]] > 1} continue
  set cost [distance_um $inst $zero_test]
  foreach bit {1 2 3} { set cost [expr {$cost + [distance_um $inst [[[dict get $true_nets $bit] getFirstOutput] getInst]]}] }
  if {$spare eq "" || $cost < $spare_cost} {
    set spare $inst
    set spare_cost $cost
  }
}
if {$spare eq ""} { error "eco: no unused spare $spare_cell" }
puts [format "eco: spare %s, %.1f um from the zero test, %.1f um to its four gates" [$spare getName] \
  [distance_um $spare $zero_test] $spare_cost]

# Timing before, at the zero test's output, and at every load of a net that the change reroutes, among them the
# scan inputs behind DESC_BEATS
set watched [list [get_pins [pin_name [$zero_test findITerm Y]]]]
slack_line "before" [lindex $watched 0]
set load_nets [list {*}[dict values $true_nets] {*}[lmap iterm [dict values $low_pins] { $iterm getNet }]]
for {set bit 0} {$bit < 2} {incr bit} {
  foreach tie {u_high u_low} pin {H L} {
    set net [[[find_inst "$revision_ties\[$bit\].$tie"] findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend load_nets $net }
  }
}
set load_pins {}
foreach net [lsort -unique $load_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $zero_test} { lappend load_pins [pin_name $iterm] }
  }
}
set slack_before [dict create]
foreach name [lsort -unique $load_pins] {
  set pin [get_pins $name]
  dict set slack_before $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# EDIT
flow::step "edit"
set_routing_layers -signal $block::signal_layers -clock $block::clock_layers
foreach {layers adjustment} $block::layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set changes {}
set touched {}
proc move {iterm net} {
  set before [$iterm getNet]
  lappend ::changes [list [pin_name $iterm] [expr {$before eq "NULL" ? "" : [$before getName]}] \
    [expr {$net eq "NULL" ? "" : [$net getName]}]]
  foreach one [list $before $net] {
    if {$one ne "NULL" && $one ni $::touched} { lappend ::touched $one }
  }
  if {$before ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
}

# Dont_touch comes off the edited cells and nets for the edit, and goes back on after
proc release {objects} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  return $kept
}

# Bits 3:0 below 10: OAI21 of (bit 1 or bit 2) and bit 3, that is not (bit 3 and (bit 1 or bit 2))
set spare_nets [lmap iterm [$spare getITerms] { if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm getNet } else continue }]
set kept [release [list $spare $zero_test {*}$spare_nets]]
set low_test [odb::dbNet_create $design $low_test_net]
move [$spare findITerm A1] [dict get $true_nets 1]
move [$spare findITerm A2] [dict get $true_nets 2]
move [$spare findITerm B] [dict get $true_nets 3]
move [$spare findITerm Y] $low_test
dict for {bit iterm} $low_pins { move $iterm $low_test }
foreach object $kept { $object setDoNotTouch 1 }

# ID[7:0] is 1 where a bit's high tie has its loads: bit 0 goes to its low tie and bit 1 to its high tie, and each
# tie left open takes the other's open net
proc revision_value {} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [[[find_inst "$::revision_ties\[$bit\].u_high"] findITerm H] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set value [expr {$value | (1 << $bit)}] }
  }
  format 0x%02X $value
}
if {[revision_value] ne $revision_before} { error "eco: ID\[7:0\] reads [revision_value], not $revision_before" }
foreach {bit from to} {0 H L 1 L H} {
  set from_tie [find_inst "$revision_ties\[$bit\].u_[expr {$from eq "H" ? "high" : "low"}]"]
  set to_tie [find_inst "$revision_ties\[$bit\].u_[expr {$to eq "H" ? "high" : "low"}]"]
  set bit_net [[$from_tie findITerm $from] getNet]
  set open_net [[$to_tie findITerm $to] getNet]
  set kept [release [list $from_tie $to_tie $bit_net $open_net]]
  move [$from_tie findITerm $from] $open_net
  move [$to_tie findITerm $to] $bit_net
  foreach object $kept { $object setDoNotTouch 1 }
}
puts "eco: ID\[7:0\] from $revision_before to [revision_value]"
if {[revision_value] ne $revision_after} { error "eco: ID\[7:0\] reads [revision_value], not $revision_after" }

# Connections changed, for the record and for the floorplan check's spare items
set out [open [file join $flow::reports connections.csv] w]
puts $out "pin,net_before,net_after"
foreach change $changes { puts $out [join $change ,] }
close $out
set wired [lmap net $touched { if {[$net getWire] eq "NULL" && $net ne $low_test} continue; set net }]
puts "eco: [llength $changes] connections changed on [llength $touched] nets, [llength $wired] of them to be routed"

# Only the touched nets lose their wires; the new one has none yet
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts [format "eco: %s, %.2f um of wire before" [$net getName] [um [$wire getLength]]]
  odb::dbWire_destroy $wire
}
global_route -end_incremental

# ROUTE
flow::step "detailed route"
lassign [split $block::signal_layers -] bottom top
set violations [file join $flow::reports eco_drc.rpt]
set started [clock milliseconds]
detailed_route -output_drc $violations -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "eco: unrouted after the route: [join $unrouted {, }]" }

# HAND-OFF VIEWS
# Written ahead of extraction, which drops the router's patches
flow::step "hand-off views"
flow::save_stage final
write_def [file join $flow::results final.def]
write_verilog [file join $flow::results final.v]
set drc [file join $flow::reports final_drc.rpt]
drt::check_drc -output_file $drc
set antennas [check_antennas -report_file [file join $flow::reports eco_antenna.rpt]]

# TIMING
flow::step "timing"
flow::extract [file join $flow::results final.spef]
slack_line "after" [lindex $watched 0]
set out [open [file join $flow::reports eco_loads.rpt] w]
puts $out [format "%-48s %10s %10s %10s %10s" pin "setup was" "setup now" "hold was" "hold now"]
set worst {}
dict for {name before} $slack_before {
  set pin [get_pins $name]
  set after [list [get_property $pin slack_max] [get_property $pin slack_min]]
  puts $out [format "%-48s %10.1f %10.1f %10.1f %10.1f" $name [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  foreach index {0 1} {
    foreach value [list [lindex $before $index] [lindex $after $index]] stage {was now} {
      set key [lindex {setup hold} $index]_$stage
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} { dict set worst $key $value }
    }
  }
}
close $out
puts [format "eco: loads of the rerouted nets (%d pins), worst setup %.1f ps, was %.1f; worst hold %.1f ps, was %.1f" \
  [dict size $slack_before] [dict get $worst setup_now] [dict get $worst setup_was] [dict get $worst hold_now] [dict get $worst hold_was]]
report_checks -through $watched -path_delay max -corner $block::setup_corner -fields {slew cap fanout} -digits 1 \
  > [file join $flow::reports eco_setup.rpt]
report_checks -through $watched -path_delay min -corner $block::hold_corner -fields {slew cap fanout} -digits 1 \
  > [file join $flow::reports eco_hold.rpt]
set wire 0.0
foreach net $touched {
  if {[$net getWire] eq "NULL"} continue
  set length [um [[$net getWire] getLength]]
  set wire [expr {$wire + $length}]
  puts [format "eco: %s, %.2f um of wire after" [$net getName] $length]
}
worst_line "after"

set figures [dict create connections [llength $changes] nets [llength $touched] nets_routed [llength $wired] wire_um [format %.1f $wire] \
  route_s [format %.1f $route_seconds] drc_route [flow::count_violations $violations] \
  drc_check [flow::count_violations $drc] antennas $antennas \
  setup_wns_ps [format %.1f [worst_slack -max -corner $block::setup_corner]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner $block::hold_corner]]]
puts "\nECO $figures"
set out [open [file join $flow::reports eco.metrics] w]
dict for {key value} $figures { puts $out "$key $value" }
close $out

# A violation, an antenna or a negative slack stops the ECO
if {[dict get $figures drc_route] || [dict get $figures drc_check] || $antennas} {
  error "eco: router violations [dict get $figures drc_route], check_drc [dict get $figures drc_check], antennas $antennas"
}
if {[dict get $figures setup_wns_ps] < 0 || [dict get $figures hold_wns_ps] < 0} {
  error "eco: negative slack after the change"
}
