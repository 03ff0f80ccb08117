Top floorplan
=============

The top, ``cfg_top``, places the eight tiles as hardened macros in two stacks of four and keeps its own logic in a spine between them.
Tiles 0 to 3 form the west stack and tiles 4 to 7 the east stack, both numbered from south to north.
West tiles are placed R0 and east tiles MY, so each tile's outer long edge, which carries its PE ports, faces the die edge, and PE order runs from south to north in both stacks.
The floorplan script (``flow/cfg_top/floorplan.tcl``) finds the tiles by their master, reads the tile's size from its abstract and derives the die from it, so a new abstract gives a new die without any edit.

Die size
--------

The outline is built from the tile, two kinds of plain channel, the spine and two edge strips.
Every tile corner falls on a 0.576 um grid, the common pitch of the M1 to M7 tracks in both directions, so that the mirrored east copies stay on track.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Reason
   * - Tile, w x h
     - 81.216 x 121.824 um
     - the tile's abstract at the time of writing
   * - Edge strip, e
     - 2.304 um
     - rows for the buffers of the tiles' ports, between each stack and the die edge
   * - Stack channel, c
     - 5.0 um
     - between each stack and the spine
   * - Spine, s
     - 48.0 um, then rounded
     - south-end pins and six links north (below)
   * - End margin, b
     - 2.304 um
     - south and north die edges
   * - Tile pitch, p
     - h + 2.0 um, rounded up to the grid: 123.840 um
     - leaves a 2.016 um channel between the tiles of a stack

The width is 2 (e + w + c) + s and the height is 2 b + 3 p + h, each rounded up to the grid.
With the tile above this gives a die of 225.216 x 498.240 um (0.112 mm2) and a spine of 48.176 um.
The core spans the die's width and stops 2.16 um (eight rows) short of the south and north edges, so the grid's straps stay clear of the south pins and leave them room to escape.

Both channel widths stay under the 10 um limit.
The stack channel carries the links into the tiles' inner edge on M2, M4 and M6 and gives the spine some extra vertical tracks.
The channel between tiles in a stack carries nothing but the top's straps.
Both are kept plain by placement blockages, and the rows are cut back from them, so no cell, tap or filler stands in a channel.

Spine
-----

The spine is full height.
Its width is set by two loads:

* The pins at its south end: 564 configuration memory pins, 106 register pins, the clocks, resets, test pins and the top's own 28 scan pins, 705 in all (run top-26).
  On M5 and M7 at two tracks from pin to pin, 48 um holds 500 pins on M5 and 375 on M7.
* The six links that run north, 131 wires each (flit, kind, valid and credit), with ``done``, ``commit``, ``abort`` and the resets.
  The spine and its two channels offer about 2,000 vertical tracks on M3, M5 and M7 after the straps and the router's reserve, so the links take well under half of them.

Rows exist only in the spine and in the two edge strips.
A row keeps one site (0.054 um) from a tile's side, because a row that starts on the tile's edge puts its M2 rail against the tile's own rail of the other supply.
That happens where a stack's outer edge falls on a site, as the east stack's did in run top-17, which routed with 3,648 shorts.

Pins
----

A port that is wired to one tile pin alone sits on the die edge level with that pin and on its layer.
All other ports are placed at the south end of the spine by the pin placer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``pe_*`` of tile t (index 8t+p)
     - west for tiles 0 to 3, east for tiles 4 to 7
     - as the tile pin (M4)
     - level with the tile's pins, so in PE order from south to north
   * - ``scan_in``, ``scan_out`` bits 32t to 32t+31
     - as for tile t
     - as the tile pin (M4)
     - level with the tile's scan pins, at the south end of its outer edge
   * - ``cm_*``, ``s_axi_*``
     - south, within the spine
     - M5, M7
     - by the pin placer
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south, within the spine
     - M5, M7
     - by the pin placer
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 256 to 269
     - south, within the spine
     - M5, M7
     - by the pin placer

Every port but the clocks gets a buffer.
The buffers of the ports wired to a tile pin (the 5,312 PE and scan ports) stand in the edge strips beside their pins, and an exclusive region keeps every other cell out of the strips, so that no net has to cross a tile.
Buffers that a later repair puts on those nets join the strips too.

Placement by data flow
----------------------

Register groups are found by their module names in the netlist, and each group, with the gates that feed only it, is held to a band across the spine for the first placement.
The bands follow the data, which enters at the south end and runs north to the tile rows in turn.

.. list-table::
   :header-rows: 1

   * - Band
     - Modules
     - Centre
   * - south
     - ``u_reader``, ``u_skid``, ``u_crc``, ``u_parser``, ``u_registers``, ``u_load_timer``, ``u_core_events``, ``u_transmitter0`` to ``7``
     - starts at the south end
   * - row 1
     - ``u_station1``, ``u_station5``
     - middle of tile row 1
   * - tiles 3 and 7, first stations
     - ``u_station3_south``, ``u_station7_south``
     - three quarters up tile row 1
   * - commit
     - ``u_commit``
     - middle of the spine
   * - row 2
     - ``u_station2``, ``u_station6``
     - middle of tile row 2
   * - row 3
     - ``u_station3_north``, ``u_station7_north``
     - middle of tile row 3

Each band is as tall as its cells need at 35% density, and at least 4 um.
The transmitters stay in the south band with the parser, so that only the links themselves run north: with the transmitters left free, the placer spread them up the spine and the 1,040 parser wires overflowed the spine's vertical tracks above the south band.
The gates that feed a band's registers go into the band with them.
Without them the placer kept those gates out of the band and piled them at its edge, where global routing overflowed by up to six times.
The bands are released before the repairs, so the clock tree and the repair buffers find room anywhere. Held through repair, they pushed the buffers of the south ports about 140 um north of their pins, because the legalizer keeps every cell outside a band's group out of the band.

The commit controller sits in the middle of the spine, about 190 um from the inner pins of tiles 0, 3, 4 and 7 (run top-21), as the plan's commit budget assumes.

Clock tree
----------

The clock enters at the south end and passes the test clock mux, which the placer puts in the spine between the first two tile rows.
The tree builder takes the tiles' clock pins as sinks with the insertion delay of their timing views (193 ps at SS in run top-26), so it reaches them earlier than the spine's registers by that delay.
The tree is built from LVT buffers, routed on M6 and M7 and estimated on M7, and its skew is bounded.
Its mean arrival at the spine's registers is 495.6 ps at SS and 313.7 ps at FF from an ideal edge at the port, without derates (run top-26, ``make clock-insertion``), because it must reach the farthest tiles about 190 ps early. An RVT tree on M4 to M7 took 630 ps at SS, and every port path paid the 5% derate on that length.
Moving the mux to the south end of the spine made the tree 20 to 35 ps longer, so the mux stays where the placer puts it.
After the tree, a buffer is put before a tile's clock pin where the tile's registers would otherwise come ahead of the spine's, since a tile early by 12 to 26 ps cost ``pe_write_ready`` about 20 ps.

``clk`` and ``axi_clk`` are synchronous and timed as one, but their trees are built apart, and the core tree is the longer because it waits for the tiles.
After the tree is built, LVT delay cells at the ``axi_clk`` port bring the register domain's mean arrival to within 20 ps of the core domain's at SS, the corner at which the clock script compares them (2.2 ps on placement estimates in run top-26, 2.1 ps late after routing). At FF it stays 19.3 ps early (run top-26). RVT delay cells balanced it at SS but left it 39 ps early at FF.
The cells stay ahead of the register domain's test mux. The tree builder already balances ``scan_clk`` at the two muxes, so cells behind the mux delayed the register domain twice in ``shift`` and broke hold by 131 ps (run top-10).

The tree clocks the skid buffer's head about 80 ps after the transmitters, less about 30 to 50 ps of common path, and the paths from the head through the write check into the transmitters are the top's tightest. In run top-34 they missed by 0.6 ps after the ECO, while the paths out of the transmitters kept 29 ps of setup and those into them 39 ps of hold at FF.
One delay cell on a leaf net of the transmitters' registers therefore moves part of that skew to where it can be paid. In run top-35 an LVT ``BUFx4`` on each of the 70 leaves met setup by 11.9 ps in the flow, but its weak edge took the clock transition at the transmitters to 88 ps at SS, over the 60 ps limit, and sign-off put one transmitter 35.4 ps after the mean arrival of all registers, over the 33.3 ps allowed at registers on port paths (the transmitters drive the tiles' link pins).
The cell is now an LVT ``BUFx12f``, as strong as the tree's leaf buffers, and goes only on a leaf whose latest register stays within 15 ps after the mean arrival. In run top-37 that is 5 of 71 leaves, the worst clock transition is 54.6 ps, the transmitters lie within 17.3 ps of the mean in the flow's timer, and the top meets setup by 7.9 ps in the flow.

Routing and ECO
---------------

The top routes on M2 to M7 with a global-route capacity cut of 15% on those layers, and the clock on M6 and M7.
A cut of 25% left three gcells in the spine one track over. With the held beat's datapath in the south band, 20% left two gcells of that band one track over, and at 15% global routing ends without overflow (run top-26).
After global routing, setup is repaired to a 20 ps margin and hold to 5 ps at FF, since flat timing and sign-off read port paths up to 15 and 10 ps worse than the flow.
Hold buffers put in on placement estimates outgrow what the routes need, so those on paths within 20 ps of missing setup are taken out again, as many as the endpoint's hold slack above 12 ps pays for at about 16 ps a buffer, and both repairs run once more.
The flow's constraints time every port against ``scan_clk`` as well as against its functional clock, with the test controller's budgets, so that hold is repaired for ``shift`` too.

After detailed routing, up to three ECO rounds repair the extracted layout where setup is under its margin or hold under 4 ps, since sign-off reads hold in ``shift`` up to 3 ps worse than the flow: the hold padding is trimmed on setup-critical paths, setup and hold are repaired, only the nets whose pins changed are routed again, and the layout is extracted anew.
The held beat brought the third round, which mends what the second round's new wires cost. In run top-26 the rounds started with setup at -19.5, +1.4 and +4.4 ps and hold at -3.4, -0.7 and +2.0 ps.
Where hold still lacks a few picoseconds on a path that cannot take a buffer's setup cost, an LVT cell on it goes to its RVT twin if setup keeps 10 ps. That adds a few picoseconds at both corners on the same footprint and wires (six cells in run top-13, one in run top-26).
Last, on every path that still lacks 20 ps of setup, the hold buffers go to their LVT twins while the endpoint keeps 4 ps of hold, as in the tile (Tile floorplan, Routing and ECO).
A swap is also undone where it takes the design's worst hold below where it stood before the swaps, or below 4 ps if it stood higher. A hold buffer can serve several endpoints, and swaps checked at their own endpoint alone took the top's hold from 2.3 to 1.0 ps (run top-22).
In run top-26 the swap for setup took 131 buffers to LVT and left setup at 4.7 ps and hold at 3.9 ps in the flow.

From release 1.5 the flow closes at 625 and 1,250 ps (specification, Speed grades). After the tree's setup repair and before its hold repair, the timing repair moves cells to SLVT on the paths that miss the 20 ps margin, with threshold-voltage moves alone. Each ECO round first moves the cells of paths that miss the margin to SLVT on the routed wires, one by one and where the cell's own pins keep their hold, since that needs no route, and then repairs; a fourth round is allowed. Flops, latches and clock gates keep their threshold voltage.
In run top-a4 the tree's step took setup from -47.1 to -1.4 ps with 1,682 cells SLVT, the first two ECO rounds moved 592 and 165 more, and the top met setup by 12.4 ps and hold by 4.2 ps in the flow, with 4.61% of its cells SLVT.

Spare cells
-----------

The top's logic lies only in the spine and the edge strips, so its spare groups (Specification, Spare cells) stand there too.

* Spine. Two columns, a quarter and three quarters of the way across the spine (12 um from each side). Through the south band, where the skid buffer, parser, CRC, transmitters and register block lie and change most often, the rows are 16 um apart. Above it, along the stations and the commit controller, the rest of the spine is divided into rows at most 24 um apart. That gives 10 rows in the band and 14 above it, 48 groups in all, and no point of the spine is more than about 24 um from a group's centre.
* Edge strips. The strips hold only port buffers, so each has 11 small groups (inverters, a buffer, a NAND and a NOR gate, ties), about 45 um apart. Within a strip 2.3 um wide, no point is more than about 24 um from a group.

The ``spares`` stage (``flow/cfg_top/spares.tcl``) runs on the legal placement and finds the spine between the tile stacks and the strips by query, as the placement does. Strip groups join the strips' exclusive region, so the legalizer keeps them in the strip.
Each spare flop joins the chain behind the nearest scan flop whose chain is still short of the balanced length, so the top's chains hold 366 to 370 flops. Joined to the nearest chain alone, the northern spares all went to the last chain, which grew to 395 flops (run top-33).
The spine's flops take the core clock after its test mux. The groups within 25 um of the register block's flops (six) give their second flop the register clock instead.
The tree builder does not see the spare flops. Once the tree is built, each joins the leaf net of the nearest register of its own clock (at most 50.7 um away in run top-37), because as sinks of the tree, scattered in pairs along the spine, they cost the worst setup after the tree another 14 ps (runs top-31 and top-32).
The stage also places the open tie of each revision bit beside the used one, so the bit can be moved from one tie to the other with a short wire on M1 or M2. All sixteen revision ties are kept from repair from the floorplan on.

Scan
----

The top's own flops are swapped for scan flops at the floorplan, except the two synchronizer stages of each reset.
After the first placement they are cut into 14 chains of equal length along the spine (362 or 363 flops, 366 to 370 once the spares stage has added its 96 flops, while the tiles' chains hold 372 to 374), from ``scan_in[256+c]`` to ``scan_out[256+c]``, each running north along the west half of its stretch and back along the east half.
The tiles' chains pass straight from a top port to the tile and back.

Checks
------

``make check-floorplan-cfg_top`` holds the placed top to these rules: channel widths and keep-outs, pin sides and PE order, tile orientation and order, scan flops and chain lengths, and the signal and supply layers.
``make check-floorplan-cfg_tile`` does the same for the tile, and ``make check-floorplan-cases`` shows the check failing on a top whose tile 5 is not mirrored, on a tile far below its utilization, and on chains of unequal length.
The chain balance at the top counts the tiles' chains from the tile's DEF, so it is judged over the whole cluster.

Row top
-------

Release 1.6's row outline (specification, Row outline) places the eight row tiles in two rows of four on either side of a horizontal spine.
Tiles 0 to 3 form the south row and tiles 4 to 7 the north row, both numbered from west to east.
The layout scripts are in ``flow/cfg_top_rows``, which starts from the settings and stages of ``flow/cfg_top``, and ``make OUTLINE=rows final-cfg_top`` builds the top in ``build/rows`` from the row tile's abstract (Tile floorplan, Row tile).
The figures below are from run top-r6 (commit ``43e70bf``) with the tile of run tile-r1, unless they name another source.

.. image:: images/layout_rows.png
   :width: 620
   :alt: Routed row cfg_top

The picture shows the routed row top of run top-r6, with the west band's logic at the left end of the spine, and ``make OUTLINE=rows readme-image`` draws it again from the build.

Die size
~~~~~~~~

The die is built as in the stacks outline, turned, with the spine's height set by its horizontal tracks (specification, Row outline, Die and spine).
Every tile corner falls on the 0.576 um grid.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Reason
   * - Tile, w x h
     - 121.824 x 81.216 um
     - the row tile's abstract
   * - Edge strip, e
     - 2.304 um
     - rows for the port buffers, between each row of tiles and the north or south die edge
   * - End margin, b
     - 2.304 um
     - west and east die edges
   * - Row channel, c
     - 5.0 um, 5.184 um after rounding
     - between each row of tiles and the spine
   * - Tile pitch, p
     - w + 2.0 um, rounded up to the grid (123.840 um)
     - leaves a 2.016 um channel between the tiles of a row
   * - Spine, s
     - 76.0 um, 76.032 um after rounding
     - the horizontal track count

The width is 2 b + 3 p + w and the height 2 (e + h + c) + s, each rounded up to the grid.
The floorplan log prints ``die 498.240 x 253.440 um, spine 76.032 um, tile pitch 123.840 um``, 126,274 um2 against the goal of 135,300 um2.
The spine runs from y = 88.704 to 164.736 um. Its rows start on the 0.27 um row grid, at 88.830 um and up to 164.700 um, so the channel check measures 5.310 um from the south row and 5.220 um to the north row, against 5.184 um nominal and the 10 um limit.
The core starts one row (0.27 um) above the south die edge and ends at y = 253.260 um.
It starts 2.268 um in from the west edge, which leaves the west pins room to escape past the grid's straps, and ends four sites (0.216 um) short of the east edge, at x = 497.988 um, so it is 495.720 x 252.990 um (125,412 um2).

South-row tiles are placed MX and north-row tiles R0, so each tile's outer edge, with its PE pins, faces the die edge.
MX keeps every pin's x, so PE order runs from west to east in both rows.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Orientation
     - Lower-left corners (um)
   * - 0 to 3, south row
     - MX
     - x = 2.304, 126.144, 249.984 and 373.824, y = 2.304
   * - 4 to 7, north row
     - R0
     - the same x, y = 169.920

Channel rows
~~~~~~~~~~~~

The floorplan keeps the 295 rows of the spine and the strips whole.
The 642 rows beside the tiles and in the channels are cut back to a strip of 43 sites (2.322 um) between the east tiles and the core's east edge (x 495.666 to 497.988 um).
Each of these short rows holds its two end taps and fill, and no logic.
The channels therefore have no rows, and their placement blockages span the tiles' width alone (x 2.304 to 495.648 um).

Every row height must keep a tapped row, because sign-off's placement check indexes the rows as one column and measures each row's distance to a tap.
In run top-r2 the rows beside the tiles were removed, and the check stopped on a range error with no verdict.
Run top-r3 put untapped pieces of them back in the channels, which early sign-off's placement check failed (13.6% of the rows over 30 um from a tap), and run top-r5 cut them back to the five sites (0.27 um) that its core left east of the tiles, where the grid left slivers of strap that failed the layout check and vias that it could not place.
From run top-r6 the core reaches to four sites from the east die edge, which makes the strip wide enough for the regular grid (Power grid below).

On top-r6 sign-off's placement check passes with every cell within 12.42 um of a tap, early sign-off's placement check passes (2 of 2, no row over 30 um from a tap), and the floorplan check finds no cell in any channel.

Pins
~~~~

The 5,312 PE and scan ports sit on the north and south die edges level with their tile pins, on M3, 0.018 x 0.038 um, one every third M3 track.
The floorplan check measures them at most 0.000 um in x from their tile pin.
The other 705 ports are placed at the west end by the pin placer, within the spine's height and two tracks from pin to pin, 402 on M4 and 303 on M6, from y = 88.716 to 164.652 um.
Integration, Row outline, gives the positions.

Power grid
~~~~~~~~~~

The grid is the stacks top's (Power grid and bumps, Grid), except that the M5 and M7 straps run the core's whole height from its west end and feed the strips' rails, so the strips need no pair of their own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
     - spine, edge strips and the strip east of the tiles
   * - M5
     - vertical straps, the first 1.0 um inside the core's west end
     - 0.12
     - 2.16
     - spine with its channels, the edge strips and the strip east of the tiles
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - everywhere outside the tiles
   * - M7
     - vertical straps, joining the tiles' M6 pins
     - 0.544
     - 10.8
     - over the tiles and the spine, the core's whole height
   * - M8
     - horizontal straps, power only
     - 1.6
     - 5.4
     - whole die, to the edges
   * - M9
     - vertical straps, power only
     - 1.6
     - 5.4
     - whole die, to the edges

The cut pitches of M6 to M7 (0.08 um) and M8 to M9 (0.114 um) are the stacks top's.
The M6 straps are offset 2 um from the die's south edge, not from the core, so they are centred at y = 2.0 + 2.7 k um, and each keeps at least 0.16 um from the tiles' horizontal edges.
In run top-r4 the offset was taken from the core, which now starts 0.27 um higher. Its first M6 strap then ran along the south tiles' edge at y = 2.304 um and left two spacing violations of VSS on M5 and M6 at the south-east corner of ``u_tile0``.

The 2.322 um strip east of the tiles, where the short rows stand, takes the rails, M5 and M7 straps of both nets and short M6 straps between them, all at their planned widths.
On top-r6 ``make OUTLINE=rows check-layout-cfg_top`` finds every layer from M1 to M9 at its planned width and pitch, the grid log reports no via that could not be inserted, and sign-off's grid check passes.

Bump map
~~~~~~~~

The bump rule is the stacks outline's (Power grid and bumps, Bump map), with its own map from the row top's floorplan.
The die takes 10 columns and 5 rows, 50 bumps, 25 VDD and 25 VSS, the first at (25, 25) um.
The outer bump centres lie 25.0 um from the west and south edges, 23.24 um from the east edge and 28.44 um from the north edge, and the spine lies under the third row (y = 125 um).
``make OUTLINE=rows check-bumps`` passes 481 checks on it, and ``make OUTLINE=rows doc-images`` draws it:

.. image:: images/bump_map_rows.png
   :width: 500
   :alt: Bump map of the row cfg_top

Placement by data flow
~~~~~~~~~~~~~~~~~~~~~~

The register groups are held to bands across the spine for the first placement, as in the stacks top, with each band a stretch along the spine.
The place log gives the bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Modules
     - Cells
     - Stretch (um from the west edge)
   * - west
     - ``u_reader``, ``u_skid``, ``u_crc``, ``u_parser``, ``u_registers``, ``u_load_timer``, ``u_core_events``, ``u_transmitter0`` to ``7``
     - 14,958
     - 2.3 to 103.6
   * - column 1
     - ``u_station1``, ``u_station5``
     - 532
     - 185.7 to 190.5
   * - tiles 3 and 7, first stations
     - ``u_station3_south``, ``u_station7_south``
     - 532
     - 216.6 to 221.4
   * - commit
     - ``u_commit``
     - 48
     - 248.0 to 252.0
   * - column 2
     - ``u_station2``, ``u_station6``
     - 532
     - 309.5 to 314.3
   * - column 3
     - ``u_station3_north``, ``u_station7_north``
     - 532
     - 433.4 to 438.2

Each band is as long as its cells need at 35% density and at least 4 um, and the bands are released before the repairs.

Clock tree
~~~~~~~~~~

The clocks enter at the west end, and the tree builder takes the tiles' clock pins as sinks with the insertion delay of their timing views, as in the stacks top.
The clock and route logs of run top-r6 give these figures.

* The ``clk`` tree has 134 leaf buffers, paths 10 to 16 cells deep and 9,288 um of wire. ``axi_clk`` has 13 leaf buffers and ``scan_clk`` 2.
* Before balancing, ``axi_clk`` reached its registers 280.9 ps ahead of ``clk``. 12 delay cells at the ``axi_clk`` port left 2.7 ps on placement estimates, against 8 cells for 192.6 ps in the stacks top.
* Seven tiles have one delay cell ahead of their ``clk`` pin. The clock stage placed those of ``u_tile0``, ``u_tile1``, ``u_tile5`` and ``u_tile6``, and the second balancing pass on the global routes added those of ``u_tile2``, ``u_tile3`` and ``u_tile7``. A cell at ``u_tile4`` overshot in both passes and was taken out.
  After the second pass the tiles' registers lie between 11.1 ps behind and 10.4 ps ahead of the core registers, with a view insertion of 195.8 ps, so ``u_tile4`` (10.4 ps ahead) stays outside the balancing's tolerance of 8 ps.
* 6 of the transmitters' 44 leaf nets carry a ``BUFx12f`` delay cell.
* The 132 spare flops join the nearest leaf of their clock, at most 58.1 um from its register.

The routed top's arrivals are tabled in Integration, Row outline, Clocks.

Spare cells
~~~~~~~~~~~

The spine's groups stand in three lines along it, at one sixth, one half and five sixths of its height, at most 24 um apart along each line. Each strip takes 11 small groups.
In run top-r1 the stacks top's 16 um pitch through the west band gave 94 groups, 3.18% of the top's cells against 3%, so from run top-r2 the lines keep 24 um from end to end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 88, with 66 in the spine (22 on each line) and 11 in each strip
   * - Cells
     - 1,408 cells, 161.7 um2, 2.86% of the top's 5,659.6 um2 of cells
   * - Spare flops
     - 132. In the eight groups by the register block the second flop takes the register clock
   * - Farthest logic cell
     - 24.33 um from a group's centre, against 25 um
   * - Revision ties
     - 8 bits reading 0x02, each open tie beside its used one

The figures are from the spares log and ``make OUTLINE=rows check-floorplan-cfg_top``.

Scan
~~~~

The top's 5,079 flops, all but the four synchronizer stages, are stitched after the first placement into 14 chains of 362 or 363 flops, each running east along the spine over its stretch and back.
The spares stage adds the 132 spare flops to chains still short of the balanced length.
In run top-r6 chain 256 received none and holds 362 flops, and chains 257 to 269 hold 373.
Over the cluster the 270 chains hold 362 to 374 flops, within the 5% allowed, and ``make OUTLINE=rows scan-shift-cfg_top`` shifts all of them.

Global route
~~~~~~~~~~~~

The spine's height was set by a track count, so each row top was judged at global route (Laying out the row outline, Global route of the spine).
In run top-r6 the router's first routes overflowed by 492 tracks on 465 gcell edges, 24 tracks on 18 edges were left after the first pass, and seven rounds of rerouting left none.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, run top-r2
     - Usage, run top-r6
   * - M4
     - 20.69%
     - 20.74%
   * - M6
     - 19.98%
     - 19.63%
   * - All layers
     - 9.47%
     - 9.42%

The tightest area in top-r6 is at (65.0, 104.9) to (67.3, 107.2) um, in the west band, at 83% of what detailed routing can fill, and no part of the die is over 100%.
Where top-r6's first routes overflowed was not located, because the route log gives only the totals of each round.

.. image:: images/congestion_rows.png
   :width: 620
   :alt: Congestion map of the row top's global route

The congestion map of top-r9's global route (``make OUTLINE=rows congestion-image``, report in ``runs/congestion_rows.txt``) gives each gcell's share of tracks taken by wires and blockages, summed over the horizontal layers (M2, M4, M6, upper panel) and the vertical layers (M3, M5, M7, lower panel), read from the database that the route stage saved after global routing.
Blue is empty, green half full, yellow 80% and red full; the tiles are grey, since their layers are blocked.
Clear of the tiles, the horizontal layers reach 80% on 944 gcells, 892 of them in the 100 um at the west end, and 90% on 15, all in the west band, the most (8) at x 60 to 80 um and y 120 to 160 um; the highest is 97.2%.
East of x = 100 um the horizontal layers are 32 to 45% used on average, and no gcell reaches 90%. The vertical layers reach at most 94.4%, and 90% on one gcell.
The map of top-r6, the row top of release 1.6, gave 877, 30 and 89.2% in the same places.
The narrow yellow columns further east lie at x of about 188, 219, 312 and 436 um, the placement bands of the stations (1.5, 1.75, 2.5 and 3.5 tile columns from the west end of the rows).
The long wires along the spine take about a fifth of M4 and M6, as in top-r2, and only the west band comes near full. We therefore judge the 76 um spine sufficient, and detailed routing ended without a violation.
For comparison, the stacks top's map (``doc/images/congestion.png``, ``runs/congestion.txt``, run top-a9) has 2,186 gcells at or above 90% on its vertical layers, the spine's long direction, and 294 at or above 100%, all in its south part at y 60 to 160 um (top-a4: 2,258 and 238).

Results
~~~~~~~

The flow closes the row top at the 1.5 GHz periods with its own flow constraints (``constraints/cfg_top_rows_flow.sdc``).
Sign-off's figures are from ``signoff run cfg_top_rows --only placement,slack,electrical,rebuilt,grid,routing`` on top-r6's layout, and all six of these checks pass. The rest of the configuration waits for the release's ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup, flow
     - +20.0 ps
     - run top-r6, final stage
   * - Hold, flow
     - +8.4 ps
     - run top-r6, final stage
   * - Cells, utilization
     - 44,574 cells, 67.74% of the core (125,412 um2) with the tiles
     - run top-r6, final stage
   * - Setup, sign-off
     - +26.9 ps at SS, ``cm_rsp_data[76]`` into the skid buffer's second entry
     - sign-off of top-r6
   * - Hold, sign-off
     - +7.3 ps in ``shift`` at FF and +10.3 ps in ``func`` at FF, both from ``cm_rsp_data[94]`` into the skid buffer's second entry
     - sign-off of top-r6
   * - Placement, routing, grid, electrical
     - pass, no routing violation, open or short, every cell within 12.42 um of a tap
     - sign-off of top-r6
   * - Early sign-off, placement
     - 2 of 2 pass
     - early sign-off of ``43e70bf``
   * - Flat timing
     - all six cases pass (three modes at SS and FF), +22.5 ps setup in ``func`` at SS, +8.7 ps hold at FF in all three modes
     - ``make OUTLINE=rows flat-timing`` on top-r6 and tile-r1
   * - SLVT cells
     - 548 of 44,566 (1.23%), 0.21% over the cluster
     - ``make OUTLINE=rows check-layout-cfg_top``
   * - Worst clock slew
     - 53.5 ps at SS, at a spare flop, against 60 ps
     - ``make OUTLINE=rows check-layout-cfg_top``
   * - Grid, channels
     - pass, every layer from M1 to M9 at its planned width and pitch, channels 5.310, 5.220 and 2.016 um
     - ``make OUTLINE=rows check-layout-cfg_top``
   * - Floorplan check
     - 35 of 35 items pass
     - ``make OUTLINE=rows check-floorplan-cfg_top``

In run top-r3 the core's first row started on the south die edge, so its VSS rails on M1 and M2 lay on the edge.
They and the via stacks and M5 strap ends that join them reached up to 0.023 um past it, and the router warned 762 times that VSS had wires outside the die.
From run top-r4 the core starts one row above the edge.
We read top-r6's final DEF and found none of its 306,533 special wire and via shapes outside the die.
The lowest rails (VSS on M1 and M2) reach down to y = 0.261 um and the lowest via to 0.247 um.
At the east end the rails stop at the core's edge, 0.252 um inside the die, and the easternmost via at 0.072 um inside it.
Only the M8 and M9 straps, which run to the die edges by design, end on them.
The route log of top-r6 carries no such warning.
In release 1.6's ``make signoff`` (commit ``545cdec``), sign-off's DRC of the row top ran its deck on 260 of the die's 1,300 windows with no judged marker, and its LVS traced the GDS's metal to the cells' pins with 0 shorts and 0 of 50,201 nets open.
The kit has no LVS deck, so no device was extracted, and the DRC windows are a sample (``runs/release.rst``).
