set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# VIEW is cells, routing, grid or congestion
proc draw_layout {} {
  set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "cells"}]
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false

  switch $view {
    cells {
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Nets/*" visible false
    }
    routing {
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
    }
    grid {
      gui::set_display_controls "Nets/Signal" visible false
      gui::set_display_controls "Nets/Clock" visible false
    }
    congestion {
      gui::set_display_controls "Shape Types/Routing/*" visible false
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
  }

  # Cells of each name pattern (HIGHLIGHT) or module path (HIGHLIGHT_FILE, one a line) in a colour of their own.
  # An escaped bracket of a module path matches as any two characters.
  set patterns {}
  if {[info exists ::env(HIGHLIGHT)]} { set patterns $::env(HIGHLIGHT) }
  if {[info exists ::env(HIGHLIGHT_FILE)] && [file exists $::env(HIGHLIGHT_FILE)]} {
    set in [open $::env(HIGHLIGHT_FILE)]
    foreach module [split [string trim [read $in]] \n] {
      lappend patterns "[string map [list "\\\[" ?? "\\\]" ?? "\[" ? "\]" ?] $module].*"
    }
    close $in
  }
  set group 0
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight [expr {$group % 8}]
    incr group
  }
  if {[info exists ::env(HIGHLIGHT_NETS)]} {
    foreach pattern $::env(HIGHLIGHT_NETS) {
      select -type Net -name $pattern -highlight [expr {$group % 8}]
      incr group
    }
  }

  # AREA (x0 y0 x1 y1 in um) draws a window of the layout in place of the whole
  set pixels [expr {[info exists ::env(IMAGE_HEIGHT)] ? $::env(IMAGE_HEIGHT) : 2400}]
  if {[info exists ::env(AREA)]} {
    lassign $::env(AREA) x0 y0 x1 y1
    save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($y1 - $y0) / double($pixels)}] $::env(IMAGE)
  } else {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / double($pixels)}] $::env(IMAGE)
  }
}

gui::show draw_layout false
