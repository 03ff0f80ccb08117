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
