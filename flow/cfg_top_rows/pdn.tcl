source [file join $::env(BLOCK_DIR) setup.tcl]

block::open_stage floorplan_init
flow::read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

flow::step "power grid"
kit::connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the rows. M7 runs over the tiles, where it takes in their M6 pins, and over the spine.
# M8 and M9 carry power only and reach the die edges under the bumps. The vertical M5 and M7 straps run the core's
# whole height, through the strips along the north and south edges, from the west end of the core.
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $block::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $block::rail_width -followpins
foreach layer {M5 M7} {
  lassign [dict get $block::straps $layer] width pitch
  set offset $block::strap_inset
  set sets [expr {int(($core_width - 2 * $offset - $pitch / 2 - $width) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -number_of_straps $sets
}
# The M6 straps keep 2 um from the die's south edge, as the stacks top's keep from the core's, which puts every strap
# clear of the tiles' horizontal edges; at 2 um from the core, one sat on the south row's edge (run top-r4).
lassign [dict get $block::straps M6] width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [expr {2.0 - [ord::dbu_to_microns [$core yMin]]}]
foreach layer {M8 M9} {
  lassign [dict get $block::straps $layer] width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset 1.0 -extend_to_boundary
}

# Cut pitches keep pdngen's via arrays within the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $block::m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $block::m8_m9_cut_pitch

# TILE GRID
define_pdn_grid -name tiles -macro -cells [list $block::tile_cell] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $block::m6_m7_cut_pitch

pdngen

# BUMP PINS
# Each bump lands on the straps of its own net under its pad, and those pieces become the
# net's only pins, so that the layout states where the supply enters. pdngen's pins at the
# strap ends go.
set m9 [$tech findLayer M9]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set bumps [open $::env(BUMP_MAP)]
gets $bumps header
set columns [split $header ,]
while {[gets $bumps line] >= 0} {
  foreach key $columns value [split $line ,] {
    dict set bump $key $value
  }
  set net [$block findNet [dict get $bump net]]
  set bterm [$block findBTerm [dict get $bump net]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [dict get $bump net]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set half [expr {[dict get $bump pad_um] / 2}]
  set pad_left [ord::microns_to_dbu [expr {[dict get $bump x_um] - $half}]]
  set pad_right [ord::microns_to_dbu [expr {[dict get $bump x_um] + $half}]]
  set pad_low [ord::microns_to_dbu [expr {[dict get $bump y_um] - $half}]]
  set pad_high [ord::microns_to_dbu [expr {[dict get $bump y_um] + $half}]]
  set pieces 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      set left [expr {max([$wire xMin], $pad_left)}]
      set right [expr {min([$wire xMax], $pad_right)}]
      set low [expr {max([$wire yMin], $pad_low)}]
      set high [expr {min([$wire yMax], $pad_high)}]
      if {$left >= $right || $low >= $high} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $left $low $right $high
      $bpin setPlacementStatus FIRM
      incr pieces
    }
  }
  if {$pieces == 0} {
    error "bump [dict get $bump bump] finds no [dict get $bump net] strap on M9"
  }
}
close $bumps

flow::save_stage floorplan
write_def [file join $flow::results floorplan.def]
flow::report_stage floorplan
