# Global route's use of each gcell, read from a layout database saved after global routing, for
# scripts/congestion_map.py. For each gcell and each signal routing layer the database holds the router's tracks
# (capacity) and the tracks taken by its wires and by blockages (usage).
#
# Environment: ODB, the database; OUT, the text file to write.
#
# OUT holds lines of "key value ..." (die, gcell, layer, block), then "rows", then one line for each gcell row from
# the south edge, with capacity and usage of each layer in the order of the layer lines, gcell by gcell from the
# west edge.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  puts "congestion-map: $::env(ODB) holds no gcell grid, so it was saved before global routing"
  exit 1
}

set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The signal layers that the flow routed on, as the database holds them
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
if {$bottom < 1 || $top < $bottom} {
  puts "congestion-map: the database names no signal routing layers ($bottom to $top)"
  exit 1
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} { lappend layers $layer }
}

set out [open $::env(OUT) w]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $out "gcell [llength $xs] [llength $ys] [expr {[lindex $xs 1] / double($dbu)}] [expr {[lindex $ys 1] / double($dbu)}]"
foreach layer $layers {
  puts $out "layer [$layer getName] [string tolower [$layer getDirection]]"
}

# Hard blocks, by their masters' class
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $out "block [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

puts $out "rows"
set used 0
for {set j 0} {$j < [llength $ys]} {incr j} {
  set row {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    foreach layer $layers {
      set usage [$grid getUsage $layer $i $j]
      lappend row [$grid getCapacity $layer $i $j] $usage
      if {$usage > 0} { set used 1 }
    }
  }
  puts $out [join $row " "]
}
close $out

if {!$used} {
  puts "congestion-map: no gcell of $::env(ODB) has any usage, so the router's use was not saved"
  exit 1
}
puts "congestion-map: [llength $xs] x [llength $ys] gcells on [llength $layers] layers written to $::env(OUT)"
