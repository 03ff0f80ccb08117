source [file join [file dirname [info script]] .. flow lib kit.tcl]

set case $::env(FLAT_CASE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out
set summary [open [file join $out summary.txt] w]
set failures {}

proc say {text} {
  puts $text
  puts $::summary $text
}

proc fail {key text} {
  lappend ::failures $key
  say "FAIL $key: $text"
}

# A step that stops with an error fails the run under the key given
proc attempt {key body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $key "stopped with [lindex [split $message \n] 0], see the session log"
    finish {- - - - - -}
  }
}

# Closes the summary with the figures row and leaves with the verdict
proc finish {figures} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set row [list $::case $::corner {*}$figures $verdict]
  set file [open [file join $::out figures.tsv] w]
  puts $file [join $row \t]
  close $file
  say "\nFLAT $::case $::corner $verdict"
  close $::summary
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# INPUTS
set inputs [dict create \
  "top netlist" $::env(FLAT_TOP_NETLIST) "top parasitics" $::env(FLAT_TOP_SPEF) \
  "tile netlist" $::env(FLAT_TILE_NETLIST) "tile parasitics" $::env(FLAT_TILE_SPEF) \
  constraints $::env(FLAT_SDC)]
say "Flat timing of cfg_top, case $case, corner $corner ([dict get $kit::corner_tags $corner])"
dict for {name file} $inputs {
  if {![file readable $file]} {
    fail input "no $name $file"
    continue
  }
  say [format "  %-16s %s (%s)" $name $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
}
if {[llength $failures]} { finish {- - - - - -} }

# DESIGN
attempt design {
  foreach lib [kit::liberty_files $corner] { read_liberty $lib }
  read_verilog [dict get $inputs "tile netlist"]
  read_verilog [dict get $inputs "top netlist"]
  link_design cfg_top
}

set tiles [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == cfg_tile"] { get_full_name $cell }]]
say "  tile instances  [llength $tiles]: [join $tiles { }]"
if {[llength $tiles] != 8} { fail input "expected 8 instances of cfg_tile, found [llength $tiles]" }

# PARASITICS
# The one extraction serves both corners, since the kit has a single set of extraction rules. Parasitics come
# before the constraints, whose port budgets take their reference from the extracted clock arrivals.
attempt parasitics {
  read_spef [dict get $inputs "top parasitics"]
  foreach tile $tiles { read_spef -path $tile [dict get $inputs "tile parasitics"] }
}

# A driver without parasitics is timed as an ideal wire. Dangling outputs (adders' unused carry) have no load
# and no wire, so only drivers with loads count.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set bare [dict create top 0]
foreach tile $tiles { dict set bare $tile 0 }
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  set first [lindex [split $name /] 0]
  dict incr bare [expr {$first in $tiles ? $first : "top"}]
}
set missing [tcl::mathop::+ {*}[dict values $bare]]
if {$missing} {
  fail parasitics "$missing driver pins with loads have no parasitics ([join [lmap {part count} $bare { if {!$count} continue; list $part $count }] {, }])"
} else {
  say "  parasitics      every driver with a load annotated"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the top's own registers, as the top's sign-off takes them.
# Flat, at_mean_arrival would rank the tiles' registers too, and move the reference by up to 15 ps, so the
# constraints are read with a reference of the same kind chosen among the top's registers alone.
proc top_mean_arrival {clock} {
  set_propagated_clock [get_clocks $clock]
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_tile* [lindex [split $name /] 0]] || ![kit::is_register [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> seen early late] && $seen eq $clock} {
      lappend times [list [expr {($early + $late) / 2.0}] $name]
    }
  }
  if {![llength $times]} { error "no register of the top on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 0 [lmap time $times { list [expr {abs([lindex $time 0] - $mean)}] [lindex $time 1] }]] 0 1]
  say [format "  reference       %s for %s, %.1f ps from the mean of %d top registers" $nearest $clock \
    [lindex [lsort -real -index 0 [lmap time $times { expr {abs([lindex $time 0] - $mean)} }]] 0] [llength $times]]
  list -clock $clock -reference_pin [get_pins $nearest]
}

set constraints [file join $out constraints.sdc]
set in [open [dict get $inputs constraints]]
set text [read $in]
close $in
set count [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {!$count} { fail constraints "no port budget counts from at_mean_arrival in [dict get $inputs constraints]" }
set file [open $constraints w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
attempt constraints { read_sdc $constraints }
set_propagated_clock [all_clocks]

# A register without a clock, or an endpoint inside a tile without a check, would go untimed. The top's own
# unconstrained endpoints (unread address bits, synchronizer inputs under a maximum delay) are its sign-off's to judge.
with_output_to_variable listing { check_setup -verbose -no_clock }
set unclocked [regexp -all -line {^\s+\S+$} $listing]
if {$unclocked} { fail clocks "$unclocked register clock pins have no clock" }
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set open_top 0
set open_tiles {}
foreach line [split $listing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set first [lindex [split $name /] 0]
  if {$first in $tiles} { lappend open_tiles $name } else { incr open_top }
}
if {[llength $open_tiles]} {
  fail constrained "[llength $open_tiles] endpoints inside the tiles have no timing check, such as [lindex $open_tiles 0]"
}
say "  endpoints       $open_top unconstrained at the top, [llength $open_tiles] in the tiles, $unclocked unclocked register pins"

# PATH CLASSES
# A path belongs to a tile when it starts and ends in that tile and never leaves it.
proc owner {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::tiles ? $first : "top"}
}

proc path_class {end} {
  set from [owner [get_full_name [get_property $end startpoint]]]
  set to [owner [get_full_name [get_property $end endpoint]]]
  if {$from eq "top" && $to eq "top"} { return top }
  if {$from eq "top"} { return top_to_tile }
  if {$to eq "top"} { return tile_to_top }
  if {$from ne $to} { return tile_to_tile }
  foreach pin [[$end path] pins] {
    if {[owner [get_full_name $pin]] ne $from} { return tile_to_tile }
  }
  return tile
}

set classes {tile top_to_tile tile_to_top tile_to_tile top}
set class_names {tile "inside a tile" top_to_tile "top to tile" tile_to_top "tile to top" tile_to_tile "tile to tile" top "top only"}

set registers [all_registers -cells]
set tile_registers [lmap cell $registers { if {[owner [get_full_name $cell]] eq "top"} continue; set cell }]
set top_registers [lmap cell $registers { if {[owner [get_full_name $cell]] ne "top"} continue; set cell }]
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]
set queries [list \
  tile        [list -from $tile_registers -to $tile_registers] \
  top_to_tile [list -from $top_starts -to $tile_registers] \
  tile_to_top [list -from $tile_registers -to $top_ends] \
  top         [list -from $top_starts -to $top_ends]]

# SLACK
set figures {}
foreach {side label} {max setup min hold} {
  say "\n[string toupper $label]"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]

  # Violating endpoints, each counted once with its worst path
  set counts [dict create]
  set sums [dict create]
  set seen [dict create]
  foreach class $classes { dict set counts $class 0; dict set sums $class 0.0 }
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$slack >= 0 || [dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    set class [path_class $end]
    dict incr counts $class
    dict set sums $class [expr {[dict get $sums $class] + $slack}]
  }
  set violations [dict size $seen]
  say [format "  WNS %.1f ps  TNS %.1f ps  violating endpoints %d" $worst $total $violations]
  if {$worst < 0} { fail $label [format "WNS %.1f ps, TNS %.1f ps, %d endpoints" $worst $total $violations] }
  lappend figures [format %.1f $worst] [format %.1f $total] $violations

  # Worst paths of each class, each to another endpoint
  set found [dict create]
  foreach class $classes { dict set found $class {} }
  foreach {query options} $queries {
    foreach end [find_timing_paths -path_delay $side {*}$options -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      dict lappend found [path_class $end] $end
    }
  }
  say [format "  %-14s %9s %10s   %s" class violating "TNS ps" "worst paths: slack ps, startpoint -> endpoint"]
  set report [file join $out ${label}_paths.rpt]
  set file [open $report w]
  close $file
  foreach class $classes {
    set ends [lsort -real -index 0 [lmap end [dict get $found $class] { list [get_property $end slack] $end }]]
    if {![llength $ends] && ![dict get $counts $class]} continue
    say [format "  %-14s %9d %10.1f" [dict get $class_names $class] [dict get $counts $class] [dict get $sums $class]]
    foreach item [lrange $ends 0 2] {
      lassign $item slack end
      set start [get_full_name [get_property $end startpoint]]
      set stop [get_full_name [get_property $end endpoint]]
      say [format "  %37s %7.1f  %s -> %s" "" $slack $start $stop]
      set file [open $report a]
      puts $file "\n#### [dict get $class_names $class]: $start -> $stop"
      close $file
      report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

# PE PORTS
# Port p of tile t is index 8t+p at the top, and each port's pins run straight to the tile's pins.
say "\nPE PORTS (worst slack in ps by tile)"
set pe_outputs [get_ports {pe_write_valid* pe_write_slot* pe_write_data* pe_commit*}]
set pe_inputs [get_ports pe_write_ready*]
set port_slack [dict create]
foreach {side label} {max setup min hold} {
  foreach {direction options key} [list in [list -from $pe_inputs] endpoint out [list -to $pe_outputs] startpoint] {
    foreach end [find_timing_paths -path_delay $side {*}$options -group_path_count 100000 -endpoint_path_count 1] {
      set tile [owner [get_full_name [get_property $end $key]]]
      set slack [get_property $end slack]
      set entry [list $direction $label $tile]
      if {![dict exists $port_slack $entry] || $slack < [dict get $port_slack $entry]} { dict set port_slack $entry $slack }
    }
  }
}
say [format "  %-9s %10s %10s %10s %10s" "" "in setup" "in hold" "out setup" "out hold"]
foreach tile [concat $tiles top] {
  set row {}
  foreach entry [list "in setup" "in hold" "out setup" "out hold"] {
    set key [list {*}$entry $tile]
    lappend row [expr {[dict exists $port_slack $key] ? [format %.1f [dict get $port_slack $key]] : "-"}]
  }
  if {$tile eq "top" && $row eq {- - - -}} continue
  say [format "  %-9s %10s %10s %10s %10s" $tile {*}$row]
}

# TILE PINS
# Worst paths through each group of tile pins, over all eight instances
say "\nTILE PINS (worst slack in ps over the eight tiles)"
set pin_groups {
  "link in"           {link_valid link_kind* link_data*}
  "commit, abort in"  {commit abort}
  "reset in"          rst_n
  "PE ready in"       pe_write_ready*
  "scan in"           scan_in*
  "credit, done out"  {link_credit done done_error}
  "PE out"            {pe_write_valid* pe_write_slot* pe_write_data* pe_commit*}
  "scan out"          scan_out*
}
foreach {group patterns} $pin_groups {
  set names {}
  foreach tile $tiles { foreach pattern $patterns { lappend names $tile/$pattern } }
  set pins [get_pins -quiet $names]
  set slacks {}
  set paths {}
  foreach side {max min} label {setup hold} {
    set end [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack] 0]
    if {$end eq ""} {
      lappend slacks -
      continue
    }
    lappend slacks [format %.1f [get_property $end slack]]
    lappend paths [format "      %-5s %s -> %s" $label [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  say [format "  %-17s setup %8s   hold %8s" $group {*}$slacks]
  foreach path $paths { say $path }
}

# CLOCK ARRIVAL
# Midway between the early and late arrival of the rising edge, as the port budgets take it
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

lassign [arrival [get_pins [lindex $tiles 0]/clk]] clock
say "\nCLOCK ARRIVAL of $clock (ps, midway between early and late)"
set top_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[owner $name] ne "top" || ![kit::is_register [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lassign [arrival $pin] seen time
  if {$seen eq $clock} { lappend top_arrivals $time }
}
lassign [spread $top_arrivals] top_mean top_low top_high
say [format "  top registers    %5d  mean %6.1f  earliest %6.1f  latest %6.1f" [llength $top_arrivals] $top_mean $top_low $top_high]

# The tile's port registers: those on a path from or to a tile pin other than the clock and the scan enable, but
# not by a scan flop's SI or SE pin
set shares {slow {200 260 150 220} fast {105 140 80 120}}
lassign [dict get $shares $corner] top_least top_most tile_least tile_most
say [format "  %-8s %9s %10s %5s %7s %9s %8s %8s  %s" tile "top share" "tile share" regs mean earliest latest "to top" "outside the shares"]
foreach tile $tiles {
  set pins [get_pins $tile/* -filter "direction == input"]
  set pins [lmap pin $pins { if {[lindex [split [get_full_name $pin] /] end] in {clk scan_en}} continue; set pin }]
  set clock_pins [dict create]
  foreach pin [get_fanout -from $pins -endpoints_only] {
    set name [get_full_name $pin]
    if {[owner $name] ne $tile || [lindex [split $name /] end] in {SI SE}} continue
    set cell [get_cells -of_objects $pin]
    if {![kit::is_register [get_property $cell ref_name]]} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] { dict set clock_pins $clock_pin 1 }
  }
  foreach pin [get_fanin -to [get_pins $tile/* -filter "direction == output"] -startpoints_only] {
    if {[owner [get_full_name $pin]] ne $tile || ![get_property $pin is_clock]} continue
    if {[kit::is_register [get_property [get_cells -of_objects $pin] ref_name]]} { dict set clock_pins $pin 1 }
  }
  set times {}
  foreach pin [dict keys $clock_pins] {
    lassign [arrival $pin] seen time
    if {$seen eq $clock} { lappend times $time }
  }
  lassign [arrival [get_pins $tile/clk]] seen pin_time
  lassign [spread $times] mean low high
  set share [expr {$mean - $pin_time}]
  set outside {}
  if {$pin_time < $top_least || $pin_time > $top_most} { lappend outside top }
  if {$share < $tile_least || $share > $tile_most} { lappend outside tile }
  say [format "  %-8s %9.1f %10.1f %5d %7.1f %9.1f %8.1f %+8.1f  %s" $tile $pin_time $share [llength $times] $mean $low $high \
    [expr {$mean - $top_mean}] [expr {[llength $outside] ? [join $outside " and "] : "-"}]]
}
say "  shares at [dict get $kit::corner_tags $corner]: top $top_least to $top_most ps, tile $tile_least to $tile_most ps (Clocking and budgets, Clock delay shares)"

finish $figures
