source [file join [file dirname [info script]] .. cfg_tile setup.tcl]

# ROW OUTLINE
# The row tile is the stacks tile laid out again with its rows along the long edge, PE ports on the north edge and
# the links on the south edge. Everything that is not set here is the stacks tile's.
namespace eval block {
  # M5 straps block about one track in seven along the north edge, which leaves too few places for 665 pins
  variable pin_layer M3
  variable pin_spacing 3                        ;# M3 tracks from pin to pin, 0.108 um

  variable spare_columns 8                      ;# about one for each PE port slot
  variable spare_rows 4
}

# Pins in the given order along the north or south edge, from x_start (um) eastwards, one every `step` tracks
proc flow::place_edge_row {side names layer x_start step {length 0.24}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [track_positions $layer x]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($units)}]
  set y [expr {$side eq "south" ? $length / 2.0 : [$die yMax] / double($units) - $length / 2.0}]

  set index [lsearch -sorted -integer -bisect $tracks [expr {round($x_start * $units)}]]
  incr index
  foreach name $names {
    if {$index >= [llength $tracks]} { error "pins: $side edge is full at $name" }
    set x [expr {[lindex $tracks $index] / double($units)}]
    if {$x > [$die xMax] / double($units) - 1.0} { error "pins: $name runs past the $side edge" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
    incr index $step
  }
  return [expr {[lindex $tracks [expr {$index - $step}]] / double($units)}]
}
