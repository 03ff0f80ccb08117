set block_name $::env(CHECK_BLOCK)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set groups [expr {[info exists ::env(CHECK_GROUPS)] && $::env(CHECK_GROUPS) ne "" ? $::env(CHECK_GROUPS) : {utilization keepouts pins orientation scan layers spares}}]
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "stacks"}]
if {$outline ni {stacks rows}} {
  puts "FAIL outline: OUTLINE is stacks or rows, not $outline"
  exit 1
}

# TARGETS
set final_utilization 64.0
set utilization_tolerance 2.0
set max_channel 10.0
set max_chain 400
set chain_balance 0.05
set tile_cell cfg_tile
set stack_rows 4
set row_tiles 4
set row_pin_layer M3                            ;# every signal pin of the row tile, and the top's ports beside them
set row_supply_layer M6
set row_end_layers {M4 M6}                      ;# the row top's ports at the west end of the spine
set level_tolerance 0.001                       ;# um from a row top's port to its tile pin, the DEF's grid
array set max_signal_layer {cfg_tile M6 cfg_top M7}
array set supply_layers {cfg_tile {M6} cfg_top {M7 M8 M9}}
set spare_spacing 25.0                          ;# um, Manhattan from a logic cell's centre to a group's centre
set spare_share {0.5 3.0}                       ;# % of the level's own cells
set revision_bits 8
set revision_gap 1.0                            ;# um between a bit's two ties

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

# SETTINGS AND LAYOUT
if {[info exists ::env(BLOCK_DIR)]} {
  source [file join $::env(BLOCK_DIR) setup.tcl]
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::units} }

proc is_flop {master} { regexp {^(S?DF|DHL|DLL|ASYNC_DFF)} [$master getName] }
proc is_fill {master} { regexp {^(FILLER|DECAP)} [$master getName] }
proc is_physical {master} { regexp {^(FILLER|DECAP|TAPCELL)} [$master getName] }

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell && [regexp {u_tile([0-9]+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}

# Port index of a PE port bit: valid, ready and commit by bit, slot by eight, data by sixty-four
proc pe_index {name} {
  if {![regexp {^pe_write_(valid|ready|slot|data)\[(\d+)\]$|^pe_(commit)\[(\d+)\]$} $name -> field bit other other_bit]} {
    return -1
  }
  if {$field eq ""} { return $other_bit }
  return [expr {$bit / [dict get {valid 1 ready 1 slot 8 data 64} $field]}]
}

proc bterm_box {bterm} {
  set box [$bterm getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc edge_of {bterm} {
  lassign [bterm_box $bterm] x0 y0 x1 y1
  set die $::die
  if {$x0 <= [um [$die xMin]] + 0.001} { return west }
  if {$x1 >= [um [$die xMax]] - 0.001} { return east }
  if {$y0 <= [um [$die yMin]] + 0.001} { return south }
  if {$y1 >= [um [$die yMax]] - 0.001} { return north }
  return inside
}

proc bterm_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
    }
  }
  return $layers
}

# Row top: inner edges of the south and north rows of tiles and the spine's rows between them, in database units.
# Without spine rows the spine spans the whole gap.
proc row_spine {} {
  set south [$::die yMin]
  set north [$::die yMax]
  set east [tcl::mathfunc::max {*}[lmap inst [dict values $::tiles] { [$inst getBBox] xMax }]]
  dict for {index inst} $::tiles {
    if {$index < $::row_tiles} {
      set south [expr {max($south, [[$inst getBBox] yMax])}]
    } else {
      set north [expr {min($north, [[$inst getBBox] yMin])}]
    }
  }
  set low $north
  set high $south
  foreach row [$::block getRows] {
    set box [$row getBBox]
    # The rows beside the tiles are cut back to a few sites east of them, which hold only their taps
    if {[$box xMin] >= $east} continue
    if {[$box yMin] >= $south && [$box yMax] <= $north} {
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  if {$low > $high} {
    set low $south
    set high $north
  }
  list $south $low $high $north
}

# Tile pin that a port alone reaches, straight or through its port buffer and the buffers that repairs added
proc tile_pin_of {bterm} {
  set net [$bterm getNet]
  set chain {}
  while {$net ne "NULL" && [llength $chain] < 8} {
    set iterms [lmap iterm [$net getITerms] { if {[$iterm getInst] in $chain} continue; set iterm }]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 1} { return "" }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::tile_cell} { return $iterm }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    lappend chain $inst
    set previous $net
    set net "NULL"
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] ne "SIGNAL"} continue
      if {[$other getNet] ne "NULL" && [$other getNet] ne $previous} { set net [$other getNet] }
    }
  }
  return ""
}

# Next scan flop (by its SI) or scan_out port from a net, through buffers and inverters
proc next_on_chain {net} {
  set queue [list $net]
  for {set next 0} {$next < [llength $queue] && $next < 64} {incr next} {
    set net [lindex $queue $next]
    foreach port [$net getBTerms] {
      if {[regexp {^scan_out\[} [$port getName]]} { return [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
        }
      }
    }
  }
  return {}
}

# UTILIZATION
if {"utilization" in $groups} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$block_name eq "cfg_tile"} {
    set share [expr {100.0 * $area / $core_area}]
    if {$stage eq "final"} {
      item utilization [expr {abs($share - $final_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of the core, target %.0f%% +-%.0f" $share $final_utilization $utilization_tolerance]
    } else {
      item utilization [expr {$share <= $final_utilization}] \
        [format "%.1f%% of the core at placement, at most the final %.0f%%" $share $final_utilization]
    }
  } else {
    # The top has no utilization target: its die follows from the tiles
    set share [expr {100.0 * $area / $rows}]
    puts [format "INFO utilization: %.1f%% of the spine and edge rows (%.0f um2 of cells)" $share $area]
  }
}

# KEEP-OUTS
# Plain channels between each stack (row) of tiles and the spine and between its tiles: no cell, at most 10 um
if {"keepouts" in $groups} {
  if {$block_name eq "cfg_tile"} {
    puts "INFO keepouts: the tile has no channels"
  } else {
    set channels {}
    if {$outline eq "rows"} {
      lassign [row_spine] south_inner spine_low spine_high north_inner
      set west_end [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMin }]]
      set east_end [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMax }]]
      lappend channels "south row to spine" [list $west_end $south_inner $east_end $spine_low]
      lappend channels "spine to north row" [list $west_end $spine_high $east_end $north_inner]
      for {set column 0} {$column < $row_tiles - 1} {incr column} {
        foreach first [list $column [expr {$column + $row_tiles}]] {
          set west [[dict get $tiles $first] getBBox]
          set east [[dict get $tiles [expr {$first + 1}]] getBBox]
          lappend channels "u_tile$first to u_tile[expr {$first + 1}]" \
            [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        }
      }
    } else {
      set west_right 0
      set east_left [$die xMax]
      dict for {index inst} $tiles {
        set box [$inst getBBox]
        if {$index < $stack_rows} {
          set west_right [expr {max($west_right, [$box xMax])}]
        } else {
          set east_left [expr {min($east_left, [$box xMin])}]
        }
      }
      set spine_left $east_left
      set spine_right $west_right
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $west_right && [$box xMax] <= $east_left} {
          set spine_left [expr {min($spine_left, [$box xMin])}]
          set spine_right [expr {max($spine_right, [$box xMax])}]
        }
      }
      lappend channels "west stack to spine" [list $west_right [$die yMin] $spine_left [$die yMax]]
      lappend channels "spine to east stack" [list $spine_right [$die yMin] $east_left [$die yMax]]
      for {set row 0} {$row < $stack_rows - 1} {incr row} {
        foreach first [list $row [expr {$row + $stack_rows}]] {
          set low [dict get $tiles $first]
          set high [dict get $tiles [expr {$first + 1}]]
          lappend channels "u_tile$first to u_tile[expr {$first + 1}]" \
            [list [[$low getBBox] xMin] [[$low getBBox] yMax] [[$low getBBox] xMax] [[$high getBBox] yMin]]
        }
      }
    }
    foreach {name box} $channels {
      lassign $box x0 y0 x1 y1
      set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
      set inside {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
          lappend inside [$inst getName]
        }
      }
      item "keepouts/$name" [expr {$width > 0 && $width <= $max_channel && ![llength $inside]}] \
        [format "%.3f um wide, %d cells inside%s" $width [llength $inside] [expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}]]
    }
  }
}

# PIN SIDES
if {"pins" in $groups} {
  if {$block_name eq "cfg_tile" && $outline eq "rows"} {
    # Outer edge north, inner edge south, in the tile's own frame
    set outer {}
    set inner {}
    set middle {}
    set scan {}
    set bands {}
    set off_layer {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set layers [bterm_layers $bterm]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layers ne $row_supply_layer} { lappend off_layer "$name ([join $layers /])" }
        continue
      }
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$layers ne $row_pin_layer} { lappend off_layer "$name ([join $layers /])" }
      set edge [edge_of $bterm]
      lassign [bterm_box $bterm] x0 y0 x1 y1
      set port [pe_index $name]
      if {$port >= 0} {
        if {$edge ne "north"} { lappend outer $name }
        dict lappend bands $port $x0
      } elseif {[regexp {^scan_(in|out|en)} $name]} {
        if {$edge ne "north"} { lappend outer $name }
        lappend scan $x1
      } else {
        if {$edge ne "south"} { lappend inner $name }
        lappend middle [expr {($x0 + $x1) / 2}]
      }
    }
    item pins/outer [expr {![llength $outer]}] "[llength $outer] PE or scan pins off the north edge [lrange $outer 0 2]"
    item pins/inner [expr {![llength $inner]}] "[llength $inner] link, done, commit, clock or reset pins off the south edge [lrange $inner 0 2]"
    item pins/layers [expr {![llength $off_layer]}] \
      "[llength $off_layer] pins off $row_pin_layer (signals) or $row_supply_layer (supply) [lrange $off_layer 0 2]"
    set width [um [$die dx]]
    if {[llength $middle]} {
      set centre [expr {([tcl::mathfunc::min {*}$middle] + [tcl::mathfunc::max {*}$middle]) / 2}]
      item pins/inner_middle [expr {abs($centre - $width / 2) <= $width / 8}] \
        [format "inner pins centred at %.1f um of %.1f, within an eighth of the width of the middle" $centre $width]
    } else {
      item pins/inner_middle 0 "no inner pins"
    }
    set order [expr {[dict size $bands] == 8}]
    for {set port 1} {$port < 8 && $order} {incr port} {
      if {![dict exists $bands $port] || ![dict exists $bands [expr {$port - 1}]]} {
        set order 0
      } elseif {[tcl::mathfunc::min {*}[dict get $bands $port]] <= [tcl::mathfunc::max {*}[dict get $bands [expr {$port - 1}]]]} {
        set order 0
      }
    }
    item pins/pe_order $order "PE ports 0 to 7 ([dict size $bands] found) from west to east, each port's pins together"
    item pins/scan_west [expr {[llength $scan] && [dict exists $bands 0] && [tcl::mathfunc::max {*}$scan] < [tcl::mathfunc::min {*}[dict get $bands 0]]}] \
      "scan pins west of PE port 0 on the outer edge"
  } elseif {$outline eq "rows"} {
    # A port wired to one tile pin sits on its row's die edge, level with that pin and on its layer. Every other port
    # sits on the west edge between the rows of tiles, as the stacks' end ports between the stacks.
    lassign [row_spine] south_inner spine_low spine_high north_inner
    set misplaced {}
    set off_level {}
    set off_layer {}
    set bands {}
    set scan_ends {}
    set worst_level 0.0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      set name [$bterm getName]
      set edge [edge_of $bterm]
      set layers [bterm_layers $bterm]
      lassign [bterm_box $bterm] x0 y0 x1 y1
      set pin [tile_pin_of $bterm]
      if {$pin ne ""} {
        regexp {u_tile([0-9]+)$} [[$pin getInst] getName] -> index
        set side [expr {$index < $row_tiles ? "south" : "north"}]
        if {$edge ne $side} {
          lappend misplaced "$name (u_tile$index, $edge)"
        }
        set pin_box [$pin getBBox]
        set offset [expr {abs(($x0 + $x1) / 2 - [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]])}]
        set worst_level [expr {max($worst_level, $offset)}]
        if {$offset > $level_tolerance} {
          lappend off_level [format "%s %.3f um from u_tile%d/%s" $name $offset $index [[$pin getMTerm] getName]]
        }
        if {$layers ne $row_pin_layer} { lappend off_layer "$name ([join $layers /])" }
        set port [pe_index $name]
        if {$port >= 0} {
          dict lappend bands $index [expr {$port % 8}] $x0 $x1
        } elseif {[regexp {^scan_(in|out)} $name]} {
          dict lappend scan_ends $index $x1
        }
      } else {
        if {$edge ne "west" || $y0 < [um $south_inner] || $y1 > [um $north_inner]} {
          lappend misplaced "$name ($edge)"
        }
        foreach layer $layers {
          if {$layer ni $row_end_layers} {
            lappend off_layer "$name ([join $layers /])"
            break
          }
        }
      }
    }
    item pins/sides [expr {![llength $misplaced]}] \
      "[llength $misplaced] ports neither on their tile row's die edge nor at the west end of the spine [lrange $misplaced 0 3]"
    item pins/level [expr {[dict size $bands] && ![llength $off_level]}] [format \
      "ports beside the tiles at most %.3f um in x from their tile pin, %d over %.3f um %s" \
      $worst_level [llength $off_level] $level_tolerance [lrange $off_level 0 2]]
    item pins/layers [expr {![llength $off_layer]}] \
      "[llength $off_layer] ports off $row_pin_layer beside the tiles or off [join $row_end_layers /] at the west end [lrange $off_layer 0 3]"
    set disorder {}
    dict for {index list} $bands {
      set low {}
      set high {}
      foreach {port x0 x1} $list {
        dict lappend low $port $x0
        dict lappend high $port $x1
      }
      for {set port 1} {$port < 8} {incr port} {
        if {![dict exists $low $port] || ![dict exists $high [expr {$port - 1}]]} {
          lappend disorder "u_tile$index port $port missing"
        } elseif {[tcl::mathfunc::min {*}[dict get $low $port]] < [tcl::mathfunc::max {*}[dict get $high [expr {$port - 1}]]]} {
          lappend disorder "u_tile$index port $port"
        }
      }
      if {[dict exists $scan_ends $index] && [dict exists $low 0]
          && [tcl::mathfunc::max {*}[dict get $scan_ends $index]] > [tcl::mathfunc::min {*}[dict get $low 0]]} {
        lappend disorder "u_tile$index scan"
      }
    }
    item pins/pe_order [expr {[dict size $bands] == 2 * $row_tiles && ![llength $disorder]}] \
      "PE ports of [dict size $bands] tiles in PE order from west to east, scan ports west of them [lrange $disorder 0 3]"
  } elseif {$block_name eq "cfg_tile"} {
    # Outer edge west, inner edge east, in the tile's own frame
    set outer {}
    set inner {}
    set middle {}
    set scan {}
    set bands {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      set name [$bterm getName]
      set edge [edge_of $bterm]
      lassign [bterm_box $bterm] x0 y0 x1 y1
      set port [pe_index $name]
      if {$port >= 0} {
        if {$edge ne "west"} { lappend outer $name }
        dict lappend bands $port $y0
      } elseif {[regexp {^scan_(in|out|en)} $name]} {
        if {$edge ne "west"} { lappend outer $name }
        lappend scan $y1
      } else {
        if {$edge ne "east"} { lappend inner $name }
        lappend middle [expr {($y0 + $y1) / 2}]
      }
    }
    item pins/outer [expr {![llength $outer]}] "[llength $outer] PE or scan pins off the west edge [lrange $outer 0 2]"
    item pins/inner [expr {![llength $inner]}] "[llength $inner] link, done, commit, clock or reset pins off the east edge [lrange $inner 0 2]"
    set height [um [$die dy]]
    set centre [expr {([tcl::mathfunc::min {*}$middle] + [tcl::mathfunc::max {*}$middle]) / 2}]
    item pins/inner_middle [expr {abs($centre - $height / 2) <= $height / 8}] \
      [format "inner pins centred at %.1f um of %.1f, within an eighth of the height of the middle" $centre $height]
    set order 1
    for {set port 1} {$port < 8} {incr port} {
      if {[tcl::mathfunc::min {*}[dict get $bands $port]] <= [tcl::mathfunc::max {*}[dict get $bands [expr {$port - 1}]]]} {
        set order 0
      }
    }
    item pins/pe_order $order "PE ports 0 to 7 from south to north, each port's pins together"
    item pins/scan_south [expr {[llength $scan] && [tcl::mathfunc::max {*}$scan] < [tcl::mathfunc::min {*}[dict get $bands 0]]}] \
      "scan pins south of PE port 0 on the outer edge"
  } else {
    set misplaced {}
    set bands {}
    set scan_tops {}
    set spine [list [um [[[dict get $tiles 0] getBBox] xMax]] [um [[[dict get $tiles $stack_rows] getBBox] xMin]]]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      set name [$bterm getName]
      set edge [edge_of $bterm]
      lassign [bterm_box $bterm] x0 y0 x1 y1
      set pin [tile_pin_of $bterm]
      if {$pin ne ""} {
        regexp {u_tile([0-9]+)$} [[$pin getInst] getName] -> index
        set tile [[$pin getInst] getBBox]
        set side [expr {$index < $stack_rows ? "west" : "east"}]
        if {$edge ne $side || $y0 < [um [$tile yMin]] || $y1 > [um [$tile yMax]]} {
          lappend misplaced "$name (u_tile$index, $edge)"
        }
        set port [pe_index $name]
        if {$port >= 0} {
          dict lappend bands $index [expr {$port % 8}] $y0 $y1
        } elseif {[regexp {^scan_(in|out)} $name]} {
          dict lappend scan_tops $index $y1
        }
      } elseif {$edge ne "south" || $x0 < [lindex $spine 0] || $x1 > [lindex $spine 1]} {
        lappend misplaced "$name ($edge)"
      }
    }
    item pins/sides [expr {![llength $misplaced]}] \
      "[llength $misplaced] ports neither beside their tile's pins nor at the south end of the spine [lrange $misplaced 0 3]"
    set disorder {}
    dict for {index list} $bands {
      set low {}
      set high {}
      foreach {port y0 y1} $list {
        dict lappend low $port $y0
        dict lappend high $port $y1
      }
      for {set port 1} {$port < 8} {incr port} {
        if {[tcl::mathfunc::min {*}[dict get $low $port]] < [tcl::mathfunc::max {*}[dict get $high [expr {$port - 1}]]]} {
          lappend disorder "u_tile$index port $port"
        }
      }
      if {[dict exists $scan_tops $index] && [tcl::mathfunc::max {*}[dict get $scan_tops $index]] > [tcl::mathfunc::min {*}[dict get $low 0]]} {
        lappend disorder "u_tile$index scan"
      }
    }
    item pins/pe_order [expr {[dict size $bands] == 2 * $stack_rows && ![llength $disorder]}] \
      "PE ports of [dict size $bands] tiles in PE order from south to north, scan ports south of them [lrange $disorder 0 3]"
  }
}

# MACRO ORIENTATION
# Stacks: tiles 0 to 3 west and R0, tiles 4 to 7 east and MY, each stack south to north, pairs level.
# Rows: tiles 0 to 3 south and MX, tiles 4 to 7 north and R0, each row west to east, pairs level.
if {"orientation" in $groups} {
  if {$block_name eq "cfg_tile"} {
    puts "INFO orientation: the tile has no macros"
  } elseif {$outline eq "rows"} {
    item orientation/count [expr {[dict size $tiles] == 2 * $row_tiles}] "[dict size $tiles] instances of $tile_cell"
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    dict for {index inst} $tiles {
      set box [$inst getBBox]
      set south [expr {$index < $row_tiles}]
      set want [expr {$south ? "MX" : "R0"}]
      set ok [expr {[$inst getOrient] eq $want && ($south ? [$box yMax] <= $middle : [$box yMin] >= $middle)}]
      set column [expr {$index % $row_tiles}]
      if {$column > 0 && [dict exists $tiles [expr {$index - 1}]]} {
        set ok [expr {$ok && [$box xMin] > [[[dict get $tiles [expr {$index - 1}]] getBBox] xMin]}]
      }
      if {!$south && [dict exists $tiles [expr {$index - $row_tiles}]]} {
        set ok [expr {$ok && [$box xMin] == [[[dict get $tiles [expr {$index - $row_tiles}]] getBBox] xMin]}]
      }
      item orientation/u_tile$index $ok [format "%s at (%.3f, %.3f), wants %s in the %s row, column %d" \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $want [expr {$south ? "south" : "north"}] $column]
    }
  } else {
    item orientation/count [expr {[dict size $tiles] == 2 * $stack_rows}] "[dict size $tiles] instances of $tile_cell"
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    dict for {index inst} $tiles {
      set box [$inst getBBox]
      set west [expr {$index < $stack_rows}]
      set want [expr {$west ? "R0" : "MY"}]
      set ok [expr {[$inst getOrient] eq $want && ($west ? [$box xMax] <= $middle : [$box xMin] >= $middle)}]
      set row [expr {$index % $stack_rows}]
      if {$row > 0 && [dict exists $tiles [expr {$index - 1}]]} {
        set ok [expr {$ok && [$box yMin] > [[[dict get $tiles [expr {$index - 1}]] getBBox] yMin]}]
      }
      if {!$west && [dict exists $tiles [expr {$index - $stack_rows}]]} {
        set ok [expr {$ok && [$box yMin] == [[[dict get $tiles [expr {$index - $stack_rows}]] getBBox] yMin]}]
      }
      item orientation/u_tile$index $ok [format "%s at (%.3f, %.3f), wants %s in the %s stack, row %d" \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $want [expr {$west ? "west" : "east"}] $row]
    }
  }
}

# SCAN
# Every flop but the synchronizer stages is a scan flop, on a chain of at most 400 from a scan_in port to a scan_out
# port, the chains within 5% of each other over the whole cluster
if {"scan" in $groups} {
  set keep [expr {[info exists ::block::scan_keep] ? $::block::scan_keep : {}}]
  set plain {}
  set scanned_stages {}
  set scan_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    set synchronizer 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
    }
    if {[string match SDF* [$master getName]]} {
      incr scan_count
      if {$synchronizer} { lappend scanned_stages [$inst getName] }
    } elseif {!$synchronizer} {
      lappend plain [$inst getName]
    }
  }
  item scan/flops [expr {![llength $plain]}] "$scan_count scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 2]"
  item scan/synchronizers [expr {![llength $scanned_stages]}] "[llength $scanned_stages] synchronizer stages made scan flops [lrange $scanned_stages 0 2]"

  # Flops from a net to a scan_out port, and that port, or nothing where the chain is open
  proc chain_from {net} {
    set length 0
    while {$length <= 10 * $::max_chain} {
      lassign [next_on_chain $net] kind found
      if {$kind eq "port"} { return [list $length $found] }
      if {$kind ne "flop"} break
      incr length
      set out [$found findITerm QN]
      if {$out eq "NULL"} { set out [$found findITerm Q] }
      set net [$out getNet]
      if {$net eq "NULL"} break
    }
    return {}
  }

  set lengths {}
  set broken {}
  set through_tiles {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set pin [tile_pin_of $bterm]
    if {$pin ne ""} {
      lappend through_tiles $bit $pin
      continue
    }
    lassign [chain_from [$bterm getNet]] length end
    if {$end eq "" || $length == 0} {
      lappend broken "scan_in\[$bit\]"
    } else {
      lappend lengths $length
    }
  }
  set stitched [tcl::mathop::+ 0 {*}$lengths]
  item scan/stitched [expr {[llength $lengths] && ![llength $broken] && $stitched == $scan_count}] \
    "[llength $lengths] chains hold $stitched of $scan_count scan flops, [llength $broken] chains open [lrange $broken 0 2]"

  # The top's chains through the tiles, each the tile's own chain, walked in the tile's layout, and the top's part after it.
  # The tile's layout is read into a database of its own, so that its cells stay apart from the top's.
  set cluster $lengths
  set tile_problems {}
  if {$block_name eq "cfg_top"} {
    if {![info exists ::env(CHECK_TILE_DEF)] || ![file exists $::env(CHECK_TILE_DEF)]} {
      lappend tile_problems "no tile layout in CHECK_TILE_DEF"
    } else {
      set tile_db [odb::dbDatabase_create]
      foreach lef $::env(CHECK_TILE_LEFS) {
        odb::read_lef $tile_db $lef
      }
      odb::read_def [$tile_db getTech] $::env(CHECK_TILE_DEF)
      set tile_block [[$tile_db getChip] getBlock]
      set tile_chains {}
      foreach bterm [$tile_block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
          dict set tile_chains $bit [chain_from [$bterm getNet]]
        }
      }
      set tile_lengths [lsort -integer [lmap {bit chain} $tile_chains { if {![llength $chain]} continue; lindex $chain 0 }]]
      puts "INFO scan: [llength $tile_lengths] of [dict size $tile_chains] tile chains closed, of\
        [lindex $tile_lengths 0] to [lindex $tile_lengths end] flops in $::env(CHECK_TILE_DEF)"
      foreach {bit pin} $through_tiles {
        set inst [$pin getInst]
        regexp {\[(\d+)\]$} [[$pin getMTerm] getName] -> inner
        set inner_length ""
        set outer {}
        if {[dict exists $tile_chains $inner]} {
          lassign [dict get $tile_chains $inner] inner_length inner_end
          set out [expr {$inner_end eq "" ? "NULL" : [$inst findITerm $inner_end]}]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            set outer [chain_from [$out getNet]]
          }
        }
        if {$inner_length eq "" || $inner_length == 0 || ![llength $outer]} {
          lappend tile_problems "scan_in\[$bit\] open through [$inst getName]"
        } else {
          lappend cluster [expr {$inner_length + [lindex $outer 0]}]
        }
      }
      if {![llength $through_tiles]} {
        lappend tile_problems "no scan_in port reaches a tile"
      }
    }
  }

  if {[llength $cluster]} {
    set longest [tcl::mathfunc::max {*}$cluster]
    set shortest [tcl::mathfunc::min {*}$cluster]
    set scope [expr {$block_name eq "cfg_top" ? "[llength $cluster] chains of the cluster ([llength $lengths] the top's own)" : "[llength $cluster] chains"}]
    set missing [expr {[llength $tile_problems] ? ", tile chains missing: [join [lrange $tile_problems 0 2] {, }]" : ""}]
    item scan/length [expr {$longest <= $max_chain && $missing eq ""}] \
      "longest of $scope $longest flops, at most $max_chain$missing"
    item scan/balance [expr {$longest - $shortest <= $chain_balance * $longest && $missing eq ""}] \
      "$scope of $shortest to $longest flops, within [expr {round(100 * $chain_balance)}]%$missing"
  }
}

# ROUTING LAYERS
# Signals up to the level's top layer, in the settings and in the wires; supply straps on the level's own layers
if {"layers" in $groups} {
  set limit $max_signal_layer($block_name)
  set setting [expr {[info exists ::block::signal_layers] ? [lindex [split $::block::signal_layers -] end] : ""}]
  item layers/settings [expr {$setting eq $limit}] "signal layers end at $setting in the settings, at $limit in the targets"
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $limit] getRoutingLevel]
  set supply {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        dict set supply [[$wire getTechLayer] getName] 1
      }
    }
  }
  # Signal wires by layer, from the DEF's regular nets
  set high {}
  set in [open $::env(CHECK_DEF)]
  set section ""
  set net ""
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {[regexp {^END NETS} $line]} break
    if {$section ne "nets"} continue
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level && [lindex $high end] ne $net} {
        lappend high $net
      }
    }
  }
  close $in
  item layers/signals [expr {![llength $high]}] "[llength $high] signal nets above $limit [lrange $high 0 2]"
  set own $supply_layers($block_name)
  set above [lmap layer [dict keys $supply] {
    if {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer [lindex $own end]] getRoutingLevel]} continue
    set layer
  }]
  set missing [lmap layer $own { if {[dict exists $supply $layer]} continue; set layer }]
  item layers/supply [expr {![llength $above] && ![llength $missing]}] \
    "supply straps on [lsort [dict keys $supply]], wanted on $own and none above"
  if {$block_name eq "cfg_top" && [info exists ::block::power_layers]} {
    item layers/power_settings [expr {$::block::power_layers eq $own}] "power layers $::block::power_layers in the settings"
  }
}

# SPARES
# The spares stage follows placement, so a placed layout has no spares yet. The spacing counts logic cells alone, the
# share every cell of the level's own, spares included.
if {"spares" in $groups && $stage ne "final"} {
  puts "INFO spares: none at the $stage stage, since the spares stage follows placement; the final layout is checked"
} elseif {"spares" in $groups} {
  set spare_groups {}
  set logic {}
  set cell_area 0.0
  set spare_area 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_g* [$inst getName]]} {
      dict lappend spare_groups [lindex [split [$inst getName] _] 1] $inst
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    } else {
      lappend logic $inst
    }
  }

  # Group centres; at the top, groups outside the tile stacks (beyond the rows of tiles) stand in the edge strips
  set west_outer [$die xMin]
  set east_outer [$die xMax]
  if {[dict size $tiles]} {
    set west_outer [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMin }]]
    set east_outer [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMax }]]
  }
  set south_outer [$die yMin]
  set north_outer [$die yMax]
  if {[dict size $tiles]} {
    set south_outer [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] { [$inst getBBox] yMin }]]
    set north_outer [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] { [$inst getBBox] yMax }]]
  }
  set centres {}
  set strip_groups {}
  dict for {group members} $spare_groups {
    set boxes [lmap inst $members { $inst getBBox }]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2.0}]
    dict set centres $group [list $x $y]
    if {$outline eq "rows" ? $y < $south_outer || $y > $north_outer : $x < $west_outer || $x > $east_outer} {
      lappend strip_groups $group
    }
  }

  set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
  set spine_groups [expr {[dict size $spare_groups] - [llength $strip_groups]}]
  set where [expr {[llength $strip_groups] ? " ($spine_groups in the spine, [llength $strip_groups] in the edge strips)" : ""}]
  set groups_ok [expr {[dict size $spare_groups] > 0}]

  # The row top holds a line of groups in each of its north and south strips
  if {$outline eq "rows" && $block_name eq "cfg_top"} {
    set south_strip [llength [lmap group $strip_groups { if {[lindex [dict get $centres $group] 1] > $south_outer} continue; set group }]]
    set north_strip [expr {[llength $strip_groups] - $south_strip}]
    set where " ($spine_groups in the spine, $south_strip in the south strip, $north_strip in the north strip)"
    set groups_ok [expr {$groups_ok && $spine_groups > 0 && $south_strip > 0 && $north_strip > 0}]
  }
  item spares/groups $groups_ok \
    [format "%d groups%s of %d cells, %.1f um2, %.2f%% of the level's %.1f um2 of cells" \
    [dict size $spare_groups] $where $spare_count $spare_area $share $cell_area]

  # Distance from each logic cell to the nearest group, in database units
  proc nearest_group {x y centres} {
    set best ""
    set best_distance 0
    dict for {group centre} $centres {
      lassign $centre group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    list $best_distance $best
  }

  set worst {}
  set worst_distance -1
  if {[dict size $centres]} {
    foreach inst $logic {
      set box [$inst getBBox]
      lassign [nearest_group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $centres] distance group
      if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst [list $inst $group]
      }
    }
  }
  if {[llength $worst]} {
    lassign $worst inst group
    set box [$inst getBBox]
    item spares/distance [expr {[um $worst_distance] <= $spare_spacing}] [format \
      "%d logic cells, the farthest %s (%s) placed at (%.3f, %.3f) %.2f um from the centre of group %s, at most %.0f um" \
      [llength $logic] [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
      [um $worst_distance] $group $spare_spacing]
  } else {
    item spares/distance 0 "[llength $logic] logic cells and [dict size $centres] groups"
  }

  lassign $spare_share share_low share_high
  item spares/share [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%.2f%% of the level's cells, within %.1f%% to %.1f%%" $share $share_low $share_high]

  # Contents, places, ties and clocks of each group
  proc tied_low {iterm group} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set drivers [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; $other getInst }]
    set driver [lindex $drivers 0]
    expr {[llength $drivers] == 1 && [string match spare_${group}_TIELO* [$driver getName]]
      && [string match TIELO* [[$driver getMaster] getName]]}
  }

  # Spares that a metal-only change used, from its list of changed connections (pin,net_before,net_after)
  set used_pins {}
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set file [open $::env(CHECK_SPARES_USED)]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] pin before after
      if {[string match spare_g* $pin]} { dict set used_pins $pin $after }
    }
    close $file
  }
  set used_insts [lsort -unique [lmap pin [dict keys $used_pins] { lindex [split $pin /] 0 }]]

  set problems {}
  dict for {group members} $spare_groups {
    set contents [expr {$group in $strip_groups ? "::block::spare_strip_contents" : "::flow::spare_contents"}]
    if {![info exists $contents]} {
      lappend problems "no $contents, since no level setup was read"
      break
    }
    set want [set $contents]
    set have {}
    foreach inst $members {
      dict incr have [[$inst getMaster] getName]
    }
    foreach master [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
      set wanted [expr {[dict exists $want $master] ? [dict get $want $master] : 0}]
      set held [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
      if {$held != $wanted} { lappend problems "$group holds $held of $wanted $master" }
    }
    foreach inst $members {
      set name [$inst getName]
      set master [$inst getMaster]
      if {![regexp {^spare_g\d\d_([^_]+)_\d+$} $name -> cell] || $cell ne [lindex [split [$master getName] _] 0]} {
        lappend problems "$name named against its cell [$master getName]"
      }
      if {![$inst isFixed]} {
        lappend problems "$name [$inst getPlacementStatus]"
      }
      if {[is_flop $master]} {
        set inputs [list [$inst findITerm D]]
        if {[[$inst findITerm CLK] getNet] eq "NULL"} { lappend problems "$name has no clock" }
      } else {
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      }
      foreach iterm [$inst getITerms] {
        set pin $name/[[$iterm getMTerm] getName]
        if {[dict exists $used_pins $pin]} {
          set net [$iterm getNet]
          set on [expr {$net eq "NULL" ? "" : [$net getName]}]
          if {$on ne [dict get $used_pins $pin]} { lappend problems "$pin on '$on', where the change put it on '[dict get $used_pins $pin]'" }
        } elseif {$iterm in $inputs && ![tied_low $iterm $group]} {
          lappend problems "$pin off the low ties of $group"
        }
      }
    }
  }
  foreach inst $used_insts {
    if {[$block findInst $inst] eq "NULL"} { lappend problems "the change used $inst, which is not in the layout" }
  }
  item spares/intact [expr {[dict size $spare_groups] && ![llength $problems]}] \
    "[dict size $spare_groups] groups checked for contents, fixed places, low ties and clocks, [llength $used_insts] used by a change ([join $used_insts {, }]) with [dict size $used_pins] pins as listed, [llength $problems] faults [lrange $problems 0 2]"

  # Revision ties at the top: each bit's used tie drives the ID read logic, and its open twin lies beside it
  if {$block_name eq "cfg_top"} {
    proc tie_loads {inst} {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      return $loads
    }

    set bits {}
    foreach inst [$block getInsts] {
      if {[regexp {u_revision\.g_bit\[(\d+)\]\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit level]} {
        dict set bits $bit $level $inst
      }
    }
    set value 0
    set widest 0.0
    set problems {}
    for {set bit 0} {$bit < $revision_bits} {incr bit} {
      if {![dict exists $bits $bit high] || ![dict exists $bits $bit low]} {
        lappend problems "bit $bit lacks a tie"
        continue
      }
      set high [dict get $bits $bit high]
      set low [dict get $bits $bit low]
      if {![string match TIEHIx1_* [[$high getMaster] getName]] || ![string match TIELOx1_* [[$low getMaster] getName]]} {
        lappend problems "bit $bit of [[$high getMaster] getName] and [[$low getMaster] getName]"
      }
      set a [$high getBBox]
      set b [$low getBBox]
      set gap [um [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) + max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $revision_gap} {
        lappend problems [format "bit %d ties %.3f um apart" $bit $gap]
      }
      set high_loads [tie_loads $high]
      set low_loads [tie_loads $low]
      if {($high_loads > 0) == ($low_loads > 0)} {
        lappend problems "bit $bit ties drive $high_loads and $low_loads loads"
      } elseif {$high_loads > 0} {
        set value [expr {$value | (1 << $bit)}]
      }
    }
    if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne "" && $value != $::env(CHECK_REVISION)} {
      lappend problems [format "reading 0x%02X, not %s" $value $::env(CHECK_REVISION)]
    }
    item spares/revision [expr {[dict size $bits] == $revision_bits && ![llength $problems]}] [format \
      "%d bits reading 0x%02X, one tie of each used and one open, at most %.3f um apart, %d faults %s" \
      [dict size $bits] $value $widest [llength $problems] [lrange $problems 0 2]]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
