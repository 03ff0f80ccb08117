# SLVT BY PATH SLACK
# Repairs keep to RVT and LVT. This step then takes the paths that still miss their target at the setup corner,
# worst first, and swaps each RVT or LVT cell on them for its SLVT twin, which has the same footprint, pins and
# wires, so a routed database needs no new route. A swap stands only where the path's endpoint keeps hold_margin of
# hold and the design's worst hold does not fall below where it stood (or below hold_margin, if it stood higher).
# The level's SLVT share stops at cap percent of its cells; the layout check holds it to the specification's 25%.

# Cells that count for the share: neither fill, decap nor taps
proc flow::slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [logic_insts] {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  list $slvt $cells
}

# One pass over the paths that miss target (ps) at corner; query narrows them (-from/-to lists). Returns the swaps.
proc flow::slvt_pass {corner target limit hold_margin hold_floor query} {
  upvar 1 slvt slvt
  set swaps 0
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max $target -corner $corner {*}$query]
  foreach path_end $ends {
    set endpoint [$path_end pin]
    foreach pin [[$path_end path] pins] {
      if {$slvt >= $limit || [get_property $endpoint slack_max] >= $target} break
      if {[$pin instance] eq "NULL" || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
      if {$twin eq ""} continue
      set cell [get_cells $name]
      replace_cell $cell $twin
      if {[get_property $endpoint slack_min] < $hold_margin || [worst_slack -min] < $hold_floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      } else {
        incr swaps
        incr slvt
      }
    }
  }
  return $swaps
}

# Passes until no path gains or the cap is reached. targets: a list of {target_ps query} pairs, taken in turn.
proc flow::swap_to_slvt {corner targets cap hold_margin} {
  lassign [slvt_count] slvt cells
  set limit [expr {int($cap / 100.0 * $cells)}]
  set hold_floor [tcl::mathfunc::min $hold_margin [worst_slack -min]]
  set before [worst_slack -max -corner $corner]
  set total 0
  foreach {target query} $targets {
    for {set pass 1} {$pass <= 3} {incr pass} {
      set swaps [slvt_pass $corner $target $limit $hold_margin $hold_floor $query]
      incr total $swaps
      puts [format "slvt: target %.0f ps%s, pass %d, %d swaps, setup %.1f ps, SLVT %d of %d cells" $target \
        [expr {[llength $query] ? " (narrowed)" : ""}] $pass $swaps [worst_slack -max -corner $corner] $slvt $cells]
      if {$swaps == 0 || $slvt >= $limit} break
    }
  }
  puts [format "slvt: %d cells to SLVT, setup %.1f to %.1f ps, hold %.1f ps, share %.2f%% (cap %.0f%%)" $total $before \
    [worst_slack -max -corner $corner] [worst_slack -min] [expr {100.0 * $slvt / max(1, $cells)}] $cap]
  return $total
}
