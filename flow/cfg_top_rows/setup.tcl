source [file join [file dirname [info script]] .. cfg_top setup.tcl]

# ROW OUTLINE
# Two rows of four tiles on either side of a horizontal spine. Everything that is not set here is the stacks top's.
namespace eval block {
  # FLOORPLAN
  # The spine's height comes from its horizontal tracks (specification, Row outline)
  variable row_tiles 4
  variable spine_height 76.0
  variable row_channel 5.0                      ;# row to spine, plain
  variable tile_channel 2.0                     ;# between tiles of a row, plain
  variable edge_margin 2.3                      ;# north and south strips for the port buffers
  variable end_margin 2.3                       ;# west and east die edges

  # PINS
  # Ports wired straight to a tile pin sit beside it on the north or south die edge; all others at the west end
  variable end_pin_layers {M4 M6}
  variable end_pin_vertical_layers {M5 M7}

  # POWER GRID
  variable strap_inset 1.0                      ;# first M5 and M7 strap from the west end of the core

  # PLACEMENT
  # Bands across the spine, centred at a position in tile columns from the west end of the rows; a band at 0 starts
  # at the west end
  variable guides {
    west     {^u_(reader|skid|parser|crc|registers|load_timer|core_events|transmitter[0-7])\.}  0
    column1  {^u_station[15]\.}                                                                  1.5
    middle3  {^u_station[37]_south\.}                                                            1.75
    commit   {^u_commit\.}                                                                       2.0
    column2  {^u_station[26]\.}                                                                  2.5
    column3  {^u_station[37]_north\.}                                                            3.5
  }

  # SPARES
  # Three lines along the spine, at one sixth, one half and five sixths of its height, at one pitch from end to
  # end: the stacks top's finer pitch through its south band put the spares at 3.18% of the top's cells (run top-r1)
  variable spare_lines {0.16667 0.5 0.83333}
  variable spare_pitch {24 24}                  ;# um between groups of a line, in and beyond the west band
  variable spare_west_band 100                  ;# um from the west end of the spine

  # ROUTING
  variable eco_hold_margin 8                    ;# ps; sign-off read shift hold into the skid buffer 4.8 ps worse than the flow (run top-r1)
}
