source [file join [file dirname [info script]] .. flow lib kit.tcl]

set mode $::env(INSERTION_MODE)
set corner $::env(INSERTION_CORNER)
set out $::env(INSERTION_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out
set summary [open [file join $out summary.txt] w]
set failures 0

proc say {text} {
  puts $text
  puts $::summary $text
}

proc fail {key text} {
  incr ::failures
  say "FAIL $key: $text"
}

proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  say "\nINSERTION $::mode $::corner $verdict"
  close $::summary
  exit [expr {$::failures ? 1 : 0}]
}

proc attempt {key body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $key "stopped with [lindex [split $message \n] 0], see the session log"
    finish
  }
}

# INPUTS
set inputs [dict create \
  layout $::env(INSERTION_DEF) parasitics $::env(INSERTION_SPEF) constraints $::env(INSERTION_SDC) \
  "tile LEF" $::env(INSERTION_TILE_LEF) "tile view" $::env(INSERTION_TILE_LIB)]
say "Clock insertion of cfg_top, mode $mode, corner $corner ([dict get $kit::corner_tags $corner])"
dict for {name file} $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail input "no $name $file"
    continue
  }
  say [format "  %-12s %s (%s)" $name $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
}
if {$failures} finish

# TILE VIEW INSERTION
# The view's min and max clock tree paths on clk, rising edge, as a table over the input transition at the pin
proc view_table {text clock_pin type} {
  set start [string first "timing_type : $type;" $clock_pin]
  if {$start < 0} { error "no $type on clk" }
  set body [string range $clock_pin $start [expr {$start + 2000}]]
  if {![regexp {cell_rise\((\w+)\)\s*\{([^\}]*)\}} $body -> template group]} { error "no cell_rise under $type" }
  regexp {values\(\s*"([^"]*)"} $group -> values
  set index ""
  if {![regexp {index_1\(\s*"([^"]*)"} $group -> index]} {
    set start [string first "lu_table_template($template)" $text]
    set definition [expr {$start < 0 ? "" : [string range $text $start [string first "\}" $text $start]]}]
    if {[regexp {variable_1 : input_net_transition;} $definition]} {
      regexp {index_1\(\s*"([^"]*)"} $definition -> index
    }
  }
  if {$index eq ""} { error "$type is not a table over the input transition" }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} { error "$type has [llength $values] values for [llength $index] slews" }
  list $index $values
}

# Linear between the table's points and beyond its ends, as the timer reads a table
proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index $at+1]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index $at+1]
  set y0 [lindex $values $at]
  set y1 [lindex $values $at+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set in [open [dict get $inputs "tile view"]]
set view_text [read $in]
close $in
set clock_pin ""
regexp {pin\("?clk"?\)\s*\{.*} $view_text clock_pin
attempt view {
  set early_table [view_table $view_text $clock_pin min_clock_tree_path]
  set late_table [view_table $view_text $clock_pin max_clock_tree_path]
}
say [format "  view         %.1f to %.1f ps from clk to the tile registers at 0 ps of slew" \
  [lookup $early_table 0] [lookup $late_table 0]]

# DESIGN
# One corner alone in the session: the kit's Liberty of that corner and the tile's view of the same corner
attempt design {
  foreach lib [kit::liberty_files $corner] { read_liberty $lib }
  read_liberty [dict get $inputs "tile view"]
  kit::read_lefs
  read_lef [dict get $inputs "tile LEF"]
  read_def [dict get $inputs layout]
  read_spef [dict get $inputs parasitics]
}

set tiles [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == cfg_tile"] { get_full_name $cell }]]
say "  tiles        [llength $tiles]: [join $tiles { }]"
if {![llength $tiles]} { fail input "no instance of cfg_tile in the layout" }

# CONSTRAINTS
# The table counts from an ideal edge at the clock pins, without derates. The session's copy of the constraints
# leaves out their driving cell, which cannot be taken off once read since it hides set_drive and
# set_input_transition, and their derates. The port budgets do not move a clock arrival, so at_mean_arrival gets
# no reference register and the constraints read in seconds.
set in [open [dict get $inputs constraints]]
set text [read $in]
close $in
set drivers [regsub -all -line {^\s*set_driving_cell\M.*$} $text "# driving cell left out" text]
set derates [regsub -all -line {^\s*set_timing_derate\M.*$} $text "# derate left out" text]
set constraints [file join $out constraints.sdc]
set file [open $constraints w]
puts -nonewline $file $text
close $file
say "  constraints  $drivers driving cell and $derates derate lines left out"

set ::clock_tree_built 0
attempt constraints { read_sdc $constraints }
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} { fail constraints "no clock in [dict get $inputs constraints]" }

# Early and late arrival of the rising edge
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# IDEAL EDGE
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    set slew [get_property $source slew_max_rise]
    if {$slew > 0.001} {
      fail ideal [format "%s rises at %s with %.1f ps of slew, not an ideal edge" $clock [get_full_name $source] $slew]
    }
  }
}

# TOP REGISTERS
# The block's own flip-flops and latches; clock gates and the tiles are not registers of the top. The mean is taken
# over each register's arrival midway between early and late, and the earliest and latest are the earliest early
# and the latest late arrival. Without derates early and late differ by the pin capacitance ranges alone, by under
# 5% of the arrival here against more than 10% with the derates of 5%. A wider window means that a derate reached
# the timer by another way, such as a file that the constraints source.
set window_limit 0.06
set rows {}
set widest 0.0
foreach clock $clocks {
  set middles {}
  set earlies {}
  set lates {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $tiles || ![kit::is_register [get_property $cell ref_name]]} continue
    set found [arrival $pin $clock]
    if {![llength $found]} continue
    lassign $found early late
    lappend earlies $early
    lappend lates $late
    lappend middles [expr {($early + $late) / 2.0}]
    if {$late > 0 && ($late - $early) / $late > $widest} { set widest [expr {($late - $early) / $late}] }
  }
  if {![llength $middles]} {
    fail registers "no register of the top on $clock"
    continue
  }
  set low [tcl::mathfunc::min {*}$earlies]
  set high [tcl::mathfunc::max {*}$lates]
  say [format "\n%s: %d top registers, earliest %.1f, mean %.1f, latest %.1f ps (midway: %.1f to %.1f ps)" $clock \
    [llength $middles] $low [mean $middles] $high [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  dict set rows $clock [list [llength $middles] $low [mean $middles] $high - - - -]
}
say [format "  widest early to late window at a top register: %.1f%% of its late arrival" [expr {100 * $widest}]]
if {$widest > $window_limit} {
  fail derates [format "a register's early and late arrival lie %.1f%% of its arrival apart, more than %.0f%%" \
    [expr {100 * $widest}] [expr {100 * $window_limit}]]
}

# TILES
# A tile's earliest register is its clk pin's early arrival plus the view's min clock tree path at the pin's early
# slew, and its latest the late arrival plus the max clock tree path at the late slew. Cells that drive a tile's
# clk pin alone come ahead of it.
set tile_clock ""
set pin_times {}
set register_times {}
set insertions {}
set delayed {}
if {[llength $tiles]} {
  say [format "\n%-8s %8s %15s %13s %15s %15s  %s" tile clock "pin ps" "slew ps" "insertion ps" "registers ps" "cells ahead of clk"]
}
foreach tile $tiles {
  set pin [get_pins $tile/clk]
  set found {}
  foreach clock $clocks {
    set found [arrival $pin $clock]
    if {[llength $found]} break
  }
  if {![llength $found]} {
    fail tiles "$tile/clk has no arrival of [join $clocks { or }]"
    continue
  }
  if {$tile_clock eq ""} { set tile_clock $clock }
  if {$clock ne $tile_clock} { fail tiles "$tile/clk is on $clock, the other tiles on $tile_clock" }
  lassign $found early late
  set early_slew [get_property $pin slew_min_rise]
  set late_slew [get_property $pin slew_max_rise]
  set early_insertion [lookup $early_table $early_slew]
  set late_insertion [lookup $late_table $late_slew]
  lappend pin_times $early $late
  lappend register_times [expr {$early + $early_insertion}] [expr {$late + $late_insertion}]
  lappend insertions $early_insertion $late_insertion

  set ahead {}
  set load $pin
  while {1} {
    set net [get_nets -of_objects $load]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $cell_inputs] != 1} break
    lappend ahead "[get_full_name $cell] ([get_property $cell ref_name])"
    set load $cell_inputs
  }
  if {[llength $ahead]} { lappend delayed $tile }
  say [format "%-8s %8s %7.1f:%-7.1f %6.1f:%-6.1f %7.1f:%-7.1f %7.1f:%-7.1f  %s" $tile $clock $early $late \
    $early_slew $late_slew $early_insertion $late_insertion [expr {$early + $early_insertion}] [expr {$late + $late_insertion}] \
    [expr {[llength $ahead] ? [join $ahead {, }] : "-"}]]
}
if {[llength $pin_times] && [dict exists $rows $tile_clock]} {
  set pin_low [tcl::mathfunc::min {*}$pin_times]
  set pin_high [tcl::mathfunc::max {*}$pin_times]
  set register_low [tcl::mathfunc::min {*}$register_times]
  set register_high [tcl::mathfunc::max {*}$register_times]
  set row [dict get $rows $tile_clock]
  dict set rows $tile_clock [list {*}[lrange $row 0 3] $pin_low $pin_high $register_low $register_high]
  say [format "  tile clk pins %.1f to %.1f ps, view insertion %.1f to %.1f ps, tile registers %.1f to %.1f ps" \
    $pin_low $pin_high [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] $register_low $register_high]
}
say "  tiles with a cell ahead of clk: [expr {[llength $delayed] ? [join $delayed {, }] : "none"}]"

# CLOCK PIN LOADS
# What each clock port drives at this corner: the pins' capacitance range and the extracted wire
foreach port [lsort [lmap pin [get_ports -quiet {clk axi_clk scan_clk}] { get_full_name $pin }]] {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable listing { report_net -digits 2 $net }
  if {![regexp {Pin capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $listing -> pin_low pin_high] ||
      ![regexp {Wire capacitance:\s*([0-9.]+)} $listing -> wire]} {
    fail loads "no capacitance for $port in report_net"
    continue
  }
  if {$pin_high eq ""} { set pin_high $pin_low }
  set cells [lsort -unique [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    get_property [get_cells -of_objects $pin] ref_name
  }]]
  say [format "  load at %-8s pins %.2f to %.2f fF, wire %.2f fF, cells %s" $port $pin_low $pin_high $wire [join $cells {, }]]
}

# FIGURES
set file [open [file join $out figures.tsv] w]
foreach clock $clocks {
  if {![dict exists $rows $clock]} continue
  lassign [dict get $rows $clock] count low average high pin_low pin_high register_low register_high
  set figures [list $clock $mode $corner $count]
  foreach value [list $low $average $high $pin_low $pin_high $register_low $register_high] {
    lappend figures [expr {$value eq "-" ? "-" : [format %.1f $value]}]
  }
  lappend figures [expr {[llength $delayed] ? [join $delayed ,] : "-"}]
  puts $file [join $figures \t]
}
close $file

finish
