set block_name $::env(CHECK_BLOCK)
set items [expr {[info exists ::env(CHECK_ITEMS)] && $::env(CHECK_ITEMS) ne "" ? $::env(CHECK_ITEMS) : {slvt grid channels}}]
source [file join [file dirname [info script]] .. flow lib kit.tcl]
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "stacks"}]
if {$outline ni {stacks rows}} {
  puts "FAIL outline: OUTLINE is stacks or rows, not $outline"
  exit 1
}

# TARGETS
set max_slvt_share 25.0                         ;# percent of cells, the specification, Floorplan
set max_channel 10.0                            ;# um, specification, Floorplan
set tile_cell cfg_tile
set tiles_per_cluster 8
set stack_rows 4
set row_tiles 4

# Width and pitch of a VDD-VSS pair in um, by layer
# Tile floorplan, Power grid
set straps(cfg_tile) {M1 {0.018 0.54} M2 {0.018 0.54} M5 {0.12 2.7} M6 {0.288 5.4}}
# Power grid and bumps, Top grid
set straps(cfg_top) {M1 {0.018 0.54} M2 {0.018 0.54} M5 {0.12 2.16} M6 {0.288 5.4} M7 {0.544 10.8} M8 {1.6 5.4} M9 {1.6 5.4}}

# RESULTS
set passed 0
set failed 0
proc item {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

set skipped 0
proc not_applicable {name text} {
  incr ::skipped
  puts "N/A $name: $text"
}

proc need_file {name variable} {
  if {![info exists ::env($variable)]} {
    item $name 0 "$variable is not set"
    return 0
  }
  foreach file $::env($variable) {
    if {![file isfile $file]} {
      item $name 0 "no file $file"
      return 0
    }
  }
  return 1
}

proc finish {} {
  puts "$::passed passed, $::failed failed, $::skipped not applicable"
  exit [expr {$::failed > 0 || $::passed + $::skipped == 0}]
}

# Fill, decap and taps are left out of the cell count, and a name of another flavour stops the count
proc cell_kind {master} {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master -> kind]} { return [string tolower $kind] }
  if {[regexp {_ASAP7_75t_SL$} $master]} { return slvt }
  if {[regexp {_ASAP7_75t_[RL]$} $master]} { return other }
  return unknown
}

# Share in percent, or 100 where no cell was counted, so that an empty layout fails
proc share_text {counts} {
  set cells [expr {[dict get $counts slvt] + [dict get $counts other]}]
  set share [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 100.0}]
  list $share [format "%.2f%% SLVT, %d of %d cells (%d fill, %d decap, %d taps left out), at most %.0f%%" \
    $share [dict get $counts slvt] $cells [dict get $counts filler] [dict get $counts decap] \
    [dict get $counts tapcell] $::max_slvt_share]
}

proc new_counts {} { dict create slvt 0 other 0 filler 0 decap 0 tapcell 0 unknown {} }

proc add_cell {countsVar master} {
  upvar $countsVar counts
  set kind [cell_kind $master]
  if {$kind eq "unknown"} {
    if {$master ni [dict get $counts unknown]} { dict lappend counts unknown $master }
  } else {
    dict incr counts $kind
  }
}

# CLOCK SLEW
# One corner and one mode a session: the final netlist with its parasitics against the mode's constraints
if {"slew" in $items} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  set name "slew/$mode/$corner"
  set ready 1
  foreach variable {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    set ready [expr {[need_file $name $variable] && $ready}]
  }
  if {!$ready} finish

  kit::read_lefs
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
    read_lef $lef
  }
  foreach lib [kit::liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}] {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $block_name
  read_spef $::env(CHECK_SPEF)

  # set_max_transition is intercepted, so that a limit given through a variable or a sourced file counts as well.
  # A form that the check can't place stops it.
  set limits {}
  set unplaced {}
  rename set_max_transition check_set_max_transition
  proc set_max_transition {args} {
    set value ""
    set flags {}
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        lappend flags $word
      } elseif {$value eq ""} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    set edges [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : "rise fall"}]
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
      # data paths alone
    } elseif {[llength [lmap flag $flags { if {$flag in {-clock_path -data_path -rise -fall}} continue; set flag }]]} {
      lappend ::unplaced "set_max_transition $args"
    } elseif {![llength $objects]} {
      lappend ::limits [list design {} $edges $value]
    } else {
      foreach object $objects {
        if {$object eq [current_design]} {
          lappend ::limits [list design {} $edges $value]
          continue
        }
        switch [sta::object_type $object] {
          Clock { lappend ::limits [list clock [get_name $object] $edges $value] }
          Pin - Port { lappend ::limits [list pin [get_full_name $object] $edges $value] }
          default { lappend ::unplaced "set_max_transition $args" }
        }
      }
    }
    uplevel 1 [list check_set_max_transition {*}$args]
  }

  set ::clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # Every pin of the clock network: the clock ports, buffers, gates, muxes and the clock pins of registers and tiles
  set pins {}
  foreach clock [all_clocks] {
    lappend pins {*}[get_property $clock sources]
  }
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { lappend pins $pin }
  }

  # Drivers without parasitics, of which those in the clock network stop the check
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    dict set unannotated [string trim $line] 1
  }
  set bare [lmap pin $pins {
    if {![dict exists $unannotated [get_full_name $pin]]} continue
    get_full_name $pin
  }]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    lappend bare "(annotation report not read)"
  }

  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set full [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "$full ($edge)"
      }
      foreach limit $limits {
        lassign $limit kind target edges value
        if {$edge ni $edges} continue
        if {$kind eq "clock" && $target ni $clocks} continue
        if {$kind eq "pin" && $target ne $full} continue
        if {$slew > $value} {
          lappend over [format "%s %s %.1f > %s" $full $edge $slew $value]
        }
      }
    }
  }

  set summary [format "worst clock slew %.1f ps at %s of %d clock network pins" $worst $worst_pin [llength $pins]]
  if {[llength $unplaced]} {
    item $name 0 "a slew limit the check can't place: [lindex $unplaced 0]"
  } elseif {![llength $pins]} {
    item $name 0 "no clock network found"
  } elseif {[llength $bare]} {
    item $name 0 "[llength $bare] clock network pins without parasitics [lrange $bare 0 2]"
  } elseif {![llength $limits]} {
    not_applicable $name "no slew limit on clock paths in the constraints (set_max_transition), $summary"
  } else {
    set values [lsort -unique -real [lmap limit $limits { lindex $limit 3 }]]
    item $name [expr {![llength $over]}] "$summary, limit [join $values { and }] ps, [llength $over] pin edges over\
      [join [lrange $over 0 2] {, }]"
  }
  finish
}

# LAYOUT
kit::read_lefs
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
  read_lef $lef
}
if {![need_file layout CHECK_DEF]} finish
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} { lappend tiles $inst }
}

# SLVT SHARE
if {"slvt" in $items} {
  set counts [new_counts]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    add_cell counts [[$inst getMaster] getName]
  }
  lassign [share_text $counts] share text
  set unknown [dict get $counts unknown]
  item slvt/$block_name [expr {$share <= $max_slvt_share && ![llength $unknown]}] \
    "$text[expr {[llength $unknown] ? ", cells of no known flavour [lrange $unknown 0 2]" : ""}]"

  # The cluster counts the top's own cells and every tile instance, from the tile's own layout
  if {$block_name ne $tile_cell} {
    if {[need_file slvt/cluster CHECK_TILE_DEF]} {
      set tile [new_counts]
      set declared -1
      set listed 0
      set in [open $::env(CHECK_TILE_DEF)]
      set section 0
      while {[gets $in line] >= 0} {
        if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} { set section 1; continue }
        if {[regexp {^END COMPONENTS} $line]} break
        if {$section && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
          incr listed
          add_cell tile $master
        }
      }
      close $in
      set cluster [new_counts]
      foreach key {slvt other filler decap tapcell} {
        dict set cluster $key [expr {[dict get $counts $key] + $tiles_per_cluster * [dict get $tile $key]}]
      }
      lassign [share_text $cluster] share text
      set unknown [dict get $tile unknown]
      set whole [expr {$listed == $declared && [llength $tiles] == $tiles_per_cluster && ![llength $unknown]}]
      item slvt/cluster [expr {$whole && $share <= $max_slvt_share}] \
        [format "%s, the top's own cells and %d times the tile's (%d tile instances placed, %d of %d tile components read)%s" \
          $text $tiles_per_cluster [llength $tiles] $listed $declared [expr {[llength $unknown] ? ", cells of no known flavour [lrange $unknown 0 2]" : ""}]]
    }
  }
}

# POWER GRID
# Straps by layer and net from the supply wiring. The short pieces that fill the via stacks are not straps.
if {"grid" in $items} {
  set found {}
  set fill 0
  set supplies {POWER VDD GROUND VSS}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    dict set supplies $type [$net getName]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[$wire getWireShapeType] eq "DRCFILL"} {
          incr fill
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {[$wire getDX] >= [$wire getDY]} {
          set width [$wire getDY]
          set centre [expr {([$wire yMin] + [$wire yMax]) / 2.0}]
        } else {
          set width [$wire getDX]
          set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0}]
        }
        dict lappend found $layer $type [list $width $centre]
      }
    }
  }
  puts "INFO grid: $fill via stack fill pieces left out"

  set targets $straps($block_name)
  set layers [lsort -dictionary [dict keys $found]]
  set planned [lsort -dictionary [dict keys $targets]]
  item grid/layers [expr {$layers eq $planned}] "straps on $layers, planned on $planned"

  foreach {layer target} $targets {
    lassign $target width pitch
    if {![dict exists $found $layer]} {
      item grid/$layer/nets 0 "no supply straps"
      continue
    }
    set shapes [dict get $found $layer]
    set nets {}
    foreach type {POWER GROUND} {
      set count [llength [lmap {kind shape} $shapes { if {$kind ne $type} continue; set shape }]]
      lappend nets "[dict get $supplies $type] $count"
      set carries($type) $count
    }
    item grid/$layer/nets [expr {$carries(POWER) > 0 && $carries(GROUND) > 0}] "straps of [join $nets {, }]"

    set widths [lsort -unique -integer [lmap {kind shape} $shapes { lindex $shape 0 }]]
    set off [lmap value $widths { if {abs($value - $width * $units) < 0.5} continue; um $value }]
    item grid/$layer/width [expr {![llength $off]}] \
      "[join [lmap value $widths { format %.3f [um $value] }] {, }] um wide, planned $width um"

    # Pitch of each net: the most frequent step between neighbouring straps. Straps cut by the tiles share a centre,
    # and the edge strips' own pairs make a few odd steps.
    set texts {}
    set ok 1
    foreach type {POWER GROUND} {
      set centres [lsort -unique -real [lmap {kind shape} $shapes { if {$kind ne $type} continue; lindex $shape 1 }]]
      set steps {}
      foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        dict incr steps [expr {round($high - $low)}]
      }
      if {![dict size $steps]} {
        set ok 0
        lappend texts "[expr {[llength $centres] ? "one" : "no"}] [dict get $supplies $type] strap"
        continue
      }
      set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
      set total [tcl::mathop::+ {*}[dict values $steps]]
      if {abs($common - $pitch * $units) >= 0.5} { set ok 0 }
      lappend texts [format "%s %.3f um (%d of %d steps)" [dict get $supplies $type] [um $common] [dict get $steps $common] $total]
    }
    item grid/$layer/pitch $ok "[join $texts {, }], planned $pitch um"
  }
}

# CHANNELS
# Gaps between neighbouring tiles of a stack (row) and from each tile's inner edge to the spine's rows, from the placed
# tile outlines
if {"channels" in $items} {
  if {$block_name eq $tile_cell} {
    puts "INFO channels: the tile has no channels"
  } elseif {[llength $tiles] != 2 * $stack_rows} {
    item channels/tiles 0 "[llength $tiles] instances of $tile_cell, planned [expr {2 * $stack_rows}]"
  } elseif {$outline eq "rows"} {
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set south {}
    set north {}
    foreach inst $tiles {
      set box [$inst getBBox]
      if {([$box yMin] + [$box yMax]) / 2.0 < $middle} {
        lappend south [list [$box xMin] $inst]
      } else {
        lappend north [list [$box xMin] $inst]
      }
    }
    set south [lmap pair [lsort -integer -index 0 $south] { lindex $pair 1 }]
    set north [lmap pair [lsort -integer -index 0 $north] { lindex $pair 1 }]
    item channels/rows [expr {[llength $south] == $row_tiles && [llength $north] == $row_tiles}] \
      "[llength $south] tiles in the south row and [llength $north] in the north row"

    set south_edge [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
    set north_edge [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
    # The rows beside the tiles are cut back to a few sites east of them, which hold only their taps
    set east_edge [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] xMax }]]
    set spine {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $east_edge} continue
      if {[$box yMin] >= $south_edge && [$box yMax] <= $north_edge} {
        lappend spine [$box yMin] [$box yMax]
      }
    }
    if {![llength $spine]} {
      item channels/spine 0 "no rows between the rows of tiles"
    } else {
      set spine_low [tcl::mathfunc::min {*}$spine]
      set spine_high [tcl::mathfunc::max {*}$spine]
      puts [format "INFO channels: spine rows from %.3f to %.3f um" [um $spine_low] [um $spine_high]]
      foreach inst $south {
        set gap [um [expr {$spine_low - [[$inst getBBox] yMax]}]]
        item "channels/[$inst getName] to spine" [expr {$gap >= 0 && $gap <= $max_channel}] \
          [format "%.3f um, at most %.0f um" $gap $max_channel]
      }
      foreach inst $north {
        set gap [um [expr {[[$inst getBBox] yMin] - $spine_high}]]
        item "channels/spine to [$inst getName]" [expr {$gap >= 0 && $gap <= $max_channel}] \
          [format "%.3f um, at most %.0f um" $gap $max_channel]
      }
    }
    foreach row [list $south $north] {
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        item "channels/[$west getName] to [$east getName]" [expr {$gap >= 0 && $gap <= $max_channel}] \
          [format "%.3f um, at most %.0f um" $gap $max_channel]
      }
    }
  } else {
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set west {}
    set east {}
    foreach inst $tiles {
      set box [$inst getBBox]
      if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
        lappend west [list [$box yMin] $inst]
      } else {
        lappend east [list [$box yMin] $inst]
      }
    }
    set west [lmap pair [lsort -integer -index 0 $west] { lindex $pair 1 }]
    set east [lmap pair [lsort -integer -index 0 $east] { lindex $pair 1 }]
    item channels/stacks [expr {[llength $west] == $stack_rows && [llength $east] == $stack_rows}] \
      "[llength $west] tiles in the west stack and [llength $east] in the east stack"

    set west_edge [tcl::mathfunc::max {*}[lmap inst $west { [$inst getBBox] xMax }]]
    set east_edge [tcl::mathfunc::min {*}[lmap inst $east { [$inst getBBox] xMin }]]
    set spine {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
        lappend spine [$box xMin] [$box xMax]
      }
    }
    if {![llength $spine]} {
      item channels/spine 0 "no rows between the stacks"
    } else {
      set spine_left [tcl::mathfunc::min {*}$spine]
      set spine_right [tcl::mathfunc::max {*}$spine]
      puts [format "INFO channels: spine rows from %.3f to %.3f um" [um $spine_left] [um $spine_right]]
      foreach inst $west {
        set gap [um [expr {$spine_left - [[$inst getBBox] xMax]}]]
        item "channels/[$inst getName] to spine" [expr {$gap >= 0 && $gap <= $max_channel}] \
          [format "%.3f um, at most %.0f um" $gap $max_channel]
      }
      foreach inst $east {
        set gap [um [expr {[[$inst getBBox] xMin] - $spine_right}]]
        item "channels/spine to [$inst getName]" [expr {$gap >= 0 && $gap <= $max_channel}] \
          [format "%.3f um, at most %.0f um" $gap $max_channel]
      }
    }
    foreach stack [list $west $east] {
      foreach low [lrange $stack 0 end-1] high [lrange $stack 1 end] {
        set gap [um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
        item "channels/[$low getName] to [$high getName]" [expr {$gap >= 0 && $gap <= $max_channel}] \
          [format "%.3f um, at most %.0f um" $gap $max_channel]
      }
    }
  }
}

finish
