# SLVT BY PATH SLACK
# Repairs keep to RVT and LVT. This step then takes the paths that still miss their target at the setup corner and
# moves cells on them to SLVT, which has the same footprint, pins and wires as RVT and LVT. Before routing, the
# timing repair does it with threshold voltage moves alone (flow::slvt_repair), and hold is repaired after it.
# On a routed database, where a new hold buffer would need a route, the cells on each path are swapped one by one,
# worst path first (flow::swap_to_slvt), and a swap stands only where the cell's own pins keep hold_margin of hold
# (or the hold they had, if that was less). The layout check holds the share to the specification's 25%.

proc flow::slvt_repair {corner margin} {
  lassign [slvt_count] before cells
  set setup [worst_slack -max -corner $corner]
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $::block::dont_use_with_slvt
  repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_last_gasp
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $::block::dont_use
  lassign [slvt_count] slvt cells
  puts [format "slvt: repair by threshold voltage, setup %.1f to %.1f ps, SLVT %d to %d of %d cells (%.2f%%)" \
    $setup [worst_slack -max -corner $corner] $before $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
  return [expr {$slvt - $before}]
}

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
proc flow::slvt_pass {corner target limit hold_margin query} {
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
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} continue
      set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
      if {$twin eq ""} continue
      set cell [get_cells $name]
      set hold_before [get_property $pin slack_min]
      replace_cell $cell $twin
      if {[get_property $pin slack_min] < min($hold_margin, $hold_before)} {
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
  set before [worst_slack -max -corner $corner]
  set total 0
  foreach {target query} $targets {
    for {set pass 1} {$pass <= 3} {incr pass} {
      set swaps [slvt_pass $corner $target $limit $hold_margin $query]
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
