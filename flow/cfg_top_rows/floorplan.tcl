source [file join $::env(BLOCK_DIR) setup.tcl]

flow::step "netlist"
kit::read_lefs
read_lef $block::tile_lef
kit::read_libraries $block::corners
block::read_views
read_verilog $::env(NETLIST)
link_design $flow::block
flow::read_constraints
set block [ord::get_db_block]

# TILES BY MASTER
set tiles {}
foreach inst [block::tiles] {
  if {![regexp $block::tile_pattern [$inst getName] -> index]} {
    error "floorplan: tile [$inst getName] does not match $block::tile_pattern"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 2 * $block::row_tiles} {
  error "floorplan: [dict size $tiles] instances of $block::tile_cell, expected [expr {2 * $block::row_tiles}]"
}
set master [[ord::get_db] findMaster $block::tile_cell]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]

# DIE
# Every tile corner on the common track grid of M1 to M7, so that the mirrored south copies stay on track
set grid $block::macro_grid
set edge [expr {ceil($block::edge_margin / $grid) * $grid}]
set end [expr {ceil($block::end_margin / $grid) * $grid}]
set column_pitch [expr {ceil(($tile_width + $block::tile_channel) / $grid) * $grid}]
set width [expr {ceil((2 * $end + ($block::row_tiles - 1) * $column_pitch + $tile_width) / $grid) * $grid}]
set spine_low [expr {ceil(($edge + $tile_height + $block::row_channel) / $grid) * $grid}]
set height [expr {2 * $spine_low + ceil($block::spine_height / $grid) * $grid}]
set spine_high [expr {$height - $spine_low}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, tile pitch %.3f um" \
  $width $height [expr {$spine_high - $spine_low}] $column_pitch]

# The core spans the die's height less a row at the south edge, so that the strips along the north and south edges
# get rows while no rail or strap end crosses the die edge (a core from y = 0 put the south rail's half width and its
# vias outside the die, run top-r3). It stops short of the west edge by whole sites, since the grid's straps keep to
# the core and so leave the west pins room to escape, and reaches to four sites from the east edge, so that the strip
# east of the tiles is as wide as a regular strip of the grid (a strip of 0.27 um left slivers of strap, run top-r5).
set core_margin [expr {floor($end / $kit::site_width) * $kit::site_width}]
set east_margin [expr {4 * $kit::site_width}]
initialize_floorplan -site $kit::site -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $kit::row_height [expr {$width - $east_margin}] $height]
kit::make_layer_tracks $block::top_layer

# MACROS
# South row MX and north row R0, west to east, so each tile's PE edge faces the die edge
dict for {index inst} $tiles {
  set x [expr {$end + ($index % $block::row_tiles) * $column_pitch}]
  if {$index < $block::row_tiles} {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$height - $edge - $tile_height}]] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Channels between the rows and the spine, and between the tiles of a row, as wide as the rows of tiles
set right [expr {$end + ($block::row_tiles - 1) * $column_pitch + $tile_width}]
create_blockage -region [list $end [expr {$edge + $tile_height}] $right $spine_low]
create_blockage -region [list $end $spine_high $right [expr {$height - $edge - $tile_height}]]
for {set column 1} {$column < $block::row_tiles} {incr column} {
  set low [expr {$end + ($column - 1) * $column_pitch + $tile_width}]
  set high [expr {$end + $column * $column_pitch}]
  create_blockage -region [list $low $edge $high [expr {$edge + $tile_height}]]
  create_blockage -region [list $low [expr {$height - $edge - $tile_height}] $high [expr {$height - $edge}]]
}

# ROWS AND TAPS
# Rows stay in the spine and in the strips between the rows of tiles and the die edges, where the buffers of the
# tiles' ports stand. Rows beside the tiles and in the channels are cut back to the strip between the east tiles
# and the core's east edge, which takes only their taps: the channels stay plain, and every row height keeps a tapped
# row, since the placement check indexes the rows as one column (it stopped on run top-r2's rows) and judges each
# row's distance to a tap (it failed run top-r3's untapped rows in the channels).
set units [$block getDbUnitsPerMicron]
set south_strip [ord::microns_to_dbu $edge]
set north_strip [ord::microns_to_dbu [expr {$height - $edge}]]
set spine_bottom [ord::microns_to_dbu $spine_low]
set spine_top [ord::microns_to_dbu $spine_high]
set site_width [expr {int([ord::microns_to_dbu $kit::site_width])}]
set core [$block getCoreArea]
set tiles_east [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] { [$inst getBBox] xMax }]]
set east_start [expr {[$core xMin] + (($tiles_east - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set east_sites [expr {([$core xMax] - $east_start) / $site_width}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_strip || [$box yMin] >= $north_strip} continue
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  incr cut
}
puts "rows: $cut beside the tiles and in the channels cut back to $east_sites sites at the east end, [llength [$block getRows]] in all"
tapcell -distance $block::tap_distance -tapcell_master $kit::tap_cell -endcap_master $kit::tap_cell \
  -halo_width_x 0 -halo_width_y 0

# TILE PORTS
# A port wired to one tile pin alone sits on the die edge level with that pin, on its layer: the PE ports in PE
# order and each tile's scan pins
flow::step "pins"
set beside 0
dict for {index inst} $tiles {
  set y [expr {$index < $block::row_tiles ? 0.0 : $height}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
      incr beside
    }
  }
}

# WEST PORTS
# Memory, register, clock, reset and test ports at the west end of the spine
set west [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
puts "pins: $beside beside the tiles, [llength $west] at the west end"
set_io_pin_constraint -pin_names $west -region left:[format %.3f $spine_low]-[format %.3f $spine_high]
place_pins -hor_layers $block::end_pin_layers -ver_layers $block::end_pin_vertical_layers

# SCAN FLOPS
# The synchronizer stages stay plain flops; they are handed over by their full names
flow::step "scan"
set keep {}
foreach inst [$block getInsts] {
  foreach pattern $block::scan_keep {
    if {[string match $pattern [$inst getName]]} {
      lappend keep [$inst getName]
    }
  }
}
flow::scan_swap $block::scan_enable $keep
kit::connect_supplies

# The clock muxes stay as synthesis built them
foreach pattern $block::fixed_cells {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# So do the revision ties, one pair for each bit, which repair would otherwise move or clone
set revision_ties [lmap inst [$block getInsts] {
  if {![string match $block::revision_ties [$inst getName]]} continue
  $inst setDoNotTouch 1
  set inst
}]
if {[llength $revision_ties] != 16} {
  error "revision: [llength $revision_ties] ties found, 16 expected"
}

flow::save_stage floorplan_init
write_def [file join $flow::results floorplan_init.def]
flow::report_stage floorplan_init die_width_um [format %.3f $width] die_height_um [format %.3f $height] \
  spine_height_um [format %.3f [expr {$spine_high - $spine_low}]] tile_pitch_um [format %.3f $column_pitch]
