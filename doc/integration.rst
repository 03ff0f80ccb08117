Integration
===========

The cluster's configuration loader is placed as one hard block, ``cfg_top``, which holds its eight ``cfg_tile`` instances.
It meets the configuration memory and the AXI4-Lite master at the south end of its spine, the 64 PEs along its west and east edges, and the supply through bumps over its whole area.
Signal behaviour is specified in the interface note and is not repeated here.

The clock figures in this note are from run top-a9 with tile-a3 (commit ``ee4faf4``), measured on the routed top as described under Clocks, and the other layout figures are from run top-37 with the tile of run tile-16, the layouts of release 1.3 at commit ``71d1e83``, unless they name another run.

Changes in release 1.6
----------------------

Release 1.6 adds a second outline of the block, the row outline, for clusters that need a wide and flat configuration block (specification, Row outline).
Its eight tiles stand in two rows of four beside a horizontal spine, and it is offered at 1.5 GHz only.

* The stacks outline does not change. Its layouts are release 1.5's, and the final DEFs of both levels built from release 1.6's checkout have release 1.5's sums (``runs/release_1.5_final_def.sha256``), so its views and this note's other sections hold for it as they stand.
* The function, RTL, registers, ``ID`` (``32'h4346_4702``), ports, port budgets, clocks, modes and resets of the row outline are those of release 1.5's 1.5 GHz grade, so a part of either outline looks the same to software and at its ports.
* The row outline has its own hard blocks, its own pin sides and layers, its own bump map, views and spare lists, and its tile is a layout of its own, so the views of one outline cannot be used with the other's (Row outline below).

Changes in release 1.5
----------------------

Release 1.5 is a new all-layer base that carries metal revision 0x02's function in its RTL, and it is timed for two speed grades of the same silicon (specification, Speed grades).

* The registers are those of release 1.4: ``DESC_PUSH`` is refused below 10 beats, and ``ID`` reads ``32'h4346_4702`` in both grades, so a release 1.5 part and a release 1.4 part look the same to software (interface, Registers).
* The outline, the pin sides and order, the bumps and the grid are those of release 1.4, and the LEF keeps every pin's place and layer. The cells inside are new: every layer of the base changes.
* One layout of each level serves both grades: 1.5 GHz (``clk`` at 666.7 ps, ``axi_clk`` at 1,333.3 ps) and 1.6 GHz (625.0 ps and 1,250.0 ps), with the same port budgets in picoseconds. The timing views (``LEVEL_slow.lib`` and the others) hold delays and checks alone, so they serve both grades; each grade has its own functional constraints, ``LEVEL_func.sdc`` at 1.5 GHz and ``LEVEL_1600_func.sdc`` at 1.6 GHz (Views). ``shift`` and capture run on the 5 ns scan clock in both grades.
* Cells on the paths that needed it are SLVT, chosen by path slack, within the specification's 25% (Targets in the README give the share).
* The tile's own port budgets were derived again (timing note, Tile budgets); they bind inside the block only.
* The revision tie pairs and the spare groups stay, and the spare lists are written again from the new layouts, so the new base can take metal revisions of its own.

Changes in release 1.4
----------------------

Release 1.4 is release 1.3's base with metal revision 0x02 (specification, Metal revision 0x02; interface, Registers).

* ``DESC_PUSH`` is refused, with SLVERR, ``ERROR.PUSH_REFUSED`` set and nothing queued, when ``DESC_BEATS`` is below 10, in place of the rule for 0. Such a descriptor cannot hold an image, so no memory request is made for it, and ``cm_req_beats`` is now 10 or more.
* ``ID`` reads ``32'h4346_4702``. Both revisions may be in the field, and ``ID[7:0]`` tells them apart.
* Nothing else changes: the ports and their timing, every other register, the image format, the resets, the LEF (the same file as release 1.3's), the pins, the outline, the bumps and the grid.
* The change is made on metal alone: one spare ``OAI21x1`` (group ``g00``) takes the new function and two revision bits move to their other ties, with twelve connections on eleven rerouted nets (``runs/eco_revision_02.rst``). The GDS differs from release 1.3's in the top's own shapes on M2 to M7 and their vias, and in nothing else (``make eco-gds-layers`` at release 1.4's commit). No cell is added, removed, moved or resized, and sign-off's frozen check holds the base layers, placement, pins, outline and clock tree to release 1.3's.
* The tiles are release 1.3's, and so are their views. The top's hand-off views are rebuilt from the changed top (``make eco-views``), and ``doc/spares_cfg_top_eco.csv`` lists the spares with the pins that the change rewired, both at release 1.4's commit.

Changes in release 1.3
----------------------

Release 1.3 prepares the block for a change of function on metal alone after its base layers are frozen. Nothing changes at the ports or in function, and the outline, pins, bumps and grid are those of release 1.2.

* Both levels carry spare cells in groups (specification, Spare cells): 32 groups in each tile and 70 at the top, 48 along the spine and 22 in the edge strips. Every logic cell lies within 25 um of a group. ``doc/spares_cfg_tile.csv`` and ``doc/spares_cfg_top.csv`` list every spare cell by instance, cell, group and place, and ``make views`` writes them again from the routed layouts.
* ``ID[7:0]`` is the metal revision and still reads ``0x01``. Each bit comes from a high and a low tie cell side by side, and the top's spare list names them (group ``revision``). A change of metal alone can set any bit.
* The spare flops are scan flops on the chains, so the tiles' chains now hold 372 to 374 flops and the top's 366 to 370. The scan pins and their order are unchanged.
* Five leaf nets of the transmitters' registers at the top carry a delay cell (Top floorplan, Clock tree), which changes no clock pin and no port budget.

Changes in release 1.2
----------------------

Release 1.2 changes the top's parser so that every image that commits gets ``pe_commit`` at most 7 cycles after its last accepted PE write (specification, Held beat). The tiles, the outline, the PE and memory pins and the bumps are those of release 1.1.

* The parser holds the latest token beat that writes until the next one or the trailer. An image whose last token beats write nothing therefore makes its last write after its trailer has arrived, so that write can come later than in release 1.1, by up to the memory's pause before the trailer, and ``pe_commit`` follows it in 6 cycles, as for every other image.
* Images no longer need the last beat rule of release 1.1: the last token beat may write nothing. The packing rule remains a condition of the reload figure alone, counted over the tokens of the flits that write.
* The reload of 4,096 references still takes 194 cycles from the first beat to the last write.
* The scan bus has 270 chains, two more than release 1.1: ``scan_in[268]``, ``scan_in[269]``, ``scan_out[268]`` and ``scan_out[269]`` are new pins at the south end of the spine, and the top's 14 chains hold 362 or 363 flops (Test).
* The clock, reset and test pins moved from the east end of the south pins to the west end (Pins), and the spine's clock arrivals, the top's power and its drop moved a little. The tables below give release 1.2's figures.

Row outline
-----------

The row outline's ``cfg_top`` holds eight row tiles in two rows of four, with its own logic in a spine between them.
It meets the configuration memory and the AXI4-Lite master at the west end of its spine and the 64 PEs along its north and south edges.
The figures in this section are from the row outline's layouts, run top-r6 (commit ``43e70bf``) with the tile of run tile-r1, whose floorplan, pins and bumps run top-r9 keeps, unless they name another source; the clock figures are from top-r9.
Both floorplans are described in the floorplan notes (Top floorplan, Row top, and Tile floorplan, Row tile).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``cfg_top`` die
     - 498.240 x 253.440 um (126,274 um2), origin at the lower-left corner
   * - ``cfg_tile`` die
     - 121.824 x 81.216 um (9,894 um2)
   * - Tiles 0 to 3, south row
     - MX, lower-left corners at y = 2.304 um and x = 2.304, 126.144, 249.984 and 373.824 um
   * - Tiles 4 to 7, north row
     - R0, at y = 169.920 um and the same x
   * - Spine
     - 76.032 um high and full width, from y = 88.704 to 164.736 um
   * - Signal routing
     - M1 to M7 at the top, M1 to M6 in the tiles
   * - Supply
     - M8 and M9 at the top, power only, over the whole die

Each tile's outer edge, with its PE and scan pins, faces the die edge.
MX mirrors the south-row tiles about their horizontal axis, which keeps every pin's x, so PE order runs from west to east in both rows.

Pins
~~~~

Every signal pin lies on a die edge.
A port that serves one tile pin alone sits on the die edge level with that pin and on its layer, and every other port is at the west end of the spine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``pe_*`` of ports 0 to 31 (tiles 0 to 3)
     - south
     - M3
     - x = 15.093 to 490.725, level with each tile's PE pins
   * - ``pe_*`` of ports 32 to 63 (tiles 4 to 7)
     - north
     - M3
     - as on the south edge
   * - ``scan_in``, ``scan_out`` bits 0 to 127
     - south
     - M3
     - west end of each tile, x = 4.437 to 11.241 for tile 0 and 123.840 um further east for each tile after it
   * - ``scan_in``, ``scan_out`` bits 128 to 255
     - north
     - M3
     - as on the south edge
   * - ``cm_*``, ``s_axi_*``, ``clk``, ``axi_clk``, ``scan_clk``, ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 256 to 269
     - west
     - M4 (402 pins) and M6 (303)
     - 705 pins from y = 88.716 to 164.652

Each PE port ``i`` (PE ``p`` of tile ``t``, ``i = 8t + p``) is a group of 75 contiguous pins level with the tile's own, in this order from west to east: ``pe_write_valid[i]``, ``pe_write_ready[i]``, ``pe_write_slot[8i]`` to ``[8i+7]``, ``pe_write_data[64i]`` to ``[64i+63]`` and ``pe_commit[i]``.
The groups of one tile follow each other about 13.7 um apart, PE 0 westmost.
Within a group the edge pins stand one every 0.108 um (every third M3 track), and each is 0.018 x 0.038 um.
The west pins are 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6. The clock, reset and test pins lie among them at these places:

.. list-table::
   :header-rows: 1

   * - Port
     - y (um)
     - Layer
   * - ``rst_n``
     - 97.740
     - M4
   * - ``axi_clk``
     - 98.064
     - M6
   * - ``clk``
     - 98.124
     - M4
   * - ``scan_clk``
     - 98.192
     - M6
   * - ``axi_rst_n``
     - 98.448
     - M6
   * - ``test_mode``
     - 98.508
     - M4
   * - ``scan_en``
     - 126.924
     - M4

Supply and bumps
~~~~~~~~~~~~~~~~

The supply and the bump rule are those of the stacks outline (Supply and bumps).
The row die takes an area array of 50 bumps, 25 VDD and 25 VSS, in ten columns and five rows on the 50 um pitch, the first centred at (25, 25) um, with VDD where row plus column is even.
The outer bump centres lie 25.0 um from the west and south edges, 23.24 um from the east edge and 28.44 um from the north edge.
The committed map is ``doc/bump_map_rows.csv``, written by ``make OUTLINE=rows doc-images`` from the row top's floorplan and equal to the map that its grid was built on.
The supply pins are the pieces of each net's M9 straps under its own bumps' pads, as in the stacks outline.

The row tile draws 23.53 mW at TT in the peak window at 1.5 GHz (``cfg_tile_rows`` sign-off of tile-r1).
``make OUTLINE=rows ir-report`` at ``43e70bf`` on top-r6 gave at most 1.300% of static drop (``u_tile4``, VSS) at 1.25 times peak power against 3% per rail (Power grid and bumps, Per-instance report).

Clocks
~~~~~~

The clocks, their periods and their relation are those of the stacks outline's 1.5 GHz grade (Clocks), and so is the rule that every port budget counts from the mean clock arrival at the block's own registers.
The table gives the row top's insertion delays in the same form, from ``make OUTLINE=rows clock-insertion`` at ``4d0a963`` on top-r9's ``final.def`` and ``final.spef`` with tile-r1's LEF and timing views.

.. list-table::
   :header-rows: 1

   * - Pin, mode
     - Corner
     - Top registers, earliest / mean / latest (ps)
     - Tile ``clk`` pins (ps)
     - Tile registers (ps)
   * - ``clk``, func
     - SS
     - 484.2 / 503.9 / 530.7
     - 296.0 to 320.3
     - 481.9 to 538.4
   * - ``clk``, func
     - TT
     - 373.6 / 388.0 / 408.6
     - 225.7 to 244.2
     - 364.2 to 406.7
   * - ``clk``, func
     - FF
     - 310.4 / 322.2 / 339.6
     - 185.7 to 201.7
     - 296.3 to 333.6
   * - ``axi_clk``, func
     - SS
     - 520.0 / 529.2 / 542.4
     -
     -
   * - ``axi_clk``, func
     - TT
     - 384.7 / 391.5 / 400.6
     -
     -
   * - ``axi_clk``, func
     - FF
     - 305.4 / 310.6 / 317.7
     -
     -
   * - ``scan_clk``, shift
     - SS
     - 501.6 / 523.2 / 556.8
     - 313.4 to 338.4
     - 499.3 to 556.5
   * - ``scan_clk``, shift
     - TT
     - 386.9 / 402.1 / 422.5
     - 239.1 to 258.1
     - 377.6 to 420.6
   * - ``scan_clk``, shift
     - FF
     - 321.6 / 333.6 / 351.1
     - 196.9 to 213.3
     - 307.5 to 345.2

The row top has 4,869 registers on ``clk`` and 346 on ``axi_clk``, spare flops included, and all 5,215 are on ``scan_clk`` in shift.
Every tile has one delay cell ahead of its ``clk`` pin (Top floorplan, Row top, Clock tree), and on the global routes every tile's registers come within 7.9 ps of the core registers' mean arrival at SS.
The tile's views give 185.8 to 218.3 ps from the pin to its registers at SS, 138.5 to 162.6 ps at TT and 110.6 to 131.9 ps at FF at these slews.

.. list-table::
   :header-rows: 1

   * - Pin
     - Load, SS to FF
   * - ``clk``
     - 2.07 to 3.11 fF (``BUFx24_ASAP7_75t_L``, 1.68 to 2.72 fF, and 0.39 fF of wire)
   * - ``axi_clk``
     - 0.84 to 1.06 fF (``BUFx4_ASAP7_75t_L``, 0.38 to 0.60 fF, and 0.46 fF)
   * - ``scan_clk``
     - 4.36 to 5.40 fF (``BUFx24_ASAP7_75t_L``, 1.68 to 2.72 fF, and 2.68 fF)

The ``axi_clk`` registers come 25.3 ps after the ``clk`` registers at SS and 11.6 ps ahead at FF, where the stacks top's come 60.8 ps after and 12.1 ps after.
The clock stage balances the two trees at SS on placement estimates (0.1 ps left in run top-r9), and the routed tree moved the register domain later.

Views
~~~~~

``make OUTLINE=rows views`` writes the views of each level into ``build/rows/views/LEVEL/``, with the same file names as the stacks outline's views (Views).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - Layout
     - ``LEVEL.gds``
     - all
   * - Abstract
     - ``LEVEL.lef``
     - all
   * - Netlist
     - ``LEVEL.v``
     - all
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
   * - Constraints
     - ``cfg_tile_func.sdc``, ``cfg_tile_shift.sdc``
     - ``func`` at 1.5 GHz, ``shift``
   * - Constraints
     - ``cfg_top_func.sdc``, ``cfg_top_shift.sdc``, ``cfg_top_capture.sdc``
     - ``func`` at 1.5 GHz, ``shift``, capture

There are no 1.6 GHz constraints for the row outline.
``doc/spares_cfg_tile_rows.csv`` and ``doc/spares_cfg_top_rows.csv`` list every spare cell of the row layouts by instance, cell, group and place, and ``make OUTLINE=rows views`` writes them again from the routed layouts.
The tile has 32 spare groups and the top 88, 66 along the spine and 11 in each edge strip.

Test
~~~~

The scan bus is the stacks outline's, 270 chains (Test).
The tiles' chains hold 371 to 374 flops. The top's 14 chains hold 373 flops, except chain 256, which holds 362.
``make OUTLINE=rows scan-shift-cfg_top`` flushes every chain of the row netlists.

Open items
~~~~~~~~~~

* Release 1.6's ``make signoff`` at commit ``545cdec`` signed off ``cfg_tile_rows`` and ``cfg_top_rows``: the row cluster draws 220.8 mW at TT in the peak window (23.53 mW a tile), the top's own drop is 0.88% on VDD and 0.83% on VSS, and the top's registers at ports lie within 14.6 ps of their mean arrival on ``clk`` and 5.5 ps on ``axi_clk`` at SS. Its DRC ran on a sample of 260 of the die's 1,300 windows, and its LVS traces metal to the cells' pins without a device deck, as for the stacks outline.
* Margins are thin. Sign-off of top-r6 (placement, slack, electrical, rebuilt, grid and routing alone) meets setup by 26.9 ps and hold by 7.3 ps (``shift`` at FF, ``cm_rsp_data`` into the skid buffer), flat timing meets hold by 8.7 ps at FF, and the row tile's sign-off meets setup by 57.3 ps and hold by 8.1 ps.
* The register domain's mean arrival is 25.3 ps after the core domain's at SS, against 60.8 ps in the stacks top, and 11.6 ps ahead at FF (Clocks above).
* The bump pitch and pad opening are the power note's assumptions, as for the stacks outline.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``cfg_top`` die
     - 225.216 x 498.240 um (112,212 um2), origin at the lower-left corner
   * - ``cfg_tile`` die
     - 81.216 x 121.824 um (9,894 um2)
   * - Tiles 0 to 3, west stack
     - R0, lower-left corners at x = 2.304 um and y = 2.304, 126.144, 249.984 and 373.824 um
   * - Tiles 4 to 7, east stack
     - MY, at x = 141.696 um and the same heights
   * - Spine
     - 48.176 um wide and full height, between the stacks
   * - Signal routing
     - M1 to M7 at the top, M1 to M6 in the tiles
   * - Supply
     - M8 and M9 at the top, power only, over the whole die

The tile's outline was derived again for release 1.1 and the top's die follows from it. Both derivations are in the floorplan notes (Top floorplan, Die size, and Tile floorplan, Size).
The M8 and M9 straps cover 60% of each layer from edge to edge, and the bumps land on M9, so the chip can route nothing of its own over the block.

Pins
----

Every signal pin lies on a die edge.
A port that serves one tile pin alone sits on the die edge level with that pin and on its layer, and every other port is at the south end of the spine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``pe_*`` of ports 0 to 31 (tiles 0 to 3)
     - west
     - M4
     - y = 15.900 to 492.204, level with each tile's PE pins
   * - ``pe_*`` of ports 32 to 63 (tiles 4 to 7)
     - east
     - M4
     - as on the west edge
   * - ``scan_in``, ``scan_out`` bits 0 to 127
     - west
     - M4
     - south end of each tile, y = 4.476 to 13.548 for tile 0, and 123.840 um higher for each tile above
   * - ``scan_in``, ``scan_out`` bits 128 to 255
     - east
     - M4
     - as on the west edge
   * - ``cm_*``, ``s_axi_*``, ``clk``, ``axi_clk``, ``scan_clk``, ``rst_n``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 256 to 269
     - south
     - M5 and M7
     - 705 pins from x = 88.524 to 136.620 um

Within a group the edge pins stand one every 0.144 um (every third M4 track), and each is 0.084 x 0.024 um.
The south pins are 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7.
The clock, reset and test pins lie among them at these places (run top-26). The pin placer put them at the west end of the south pins, where release 1.1 had them at the east end (x = 112.5 to 136.2 um).

.. list-table::
   :header-rows: 1

   * - Port
     - x (um)
     - Layer
   * - ``scan_clk``
     - 88.592
     - M7
   * - ``rst_n``
     - 88.716
     - M5
   * - ``axi_clk``
     - 88.720
     - M7
   * - ``clk``
     - 88.812
     - M5
   * - ``test_mode``
     - 88.848
     - M7
   * - ``axi_rst_n``
     - 88.908
     - M5
   * - ``scan_en``
     - 101.196
     - M5

Each PE port ``i`` (PE ``p`` of tile ``t``, ``i = 8t + p``) is a group of 75 contiguous pins, in this order from south to north: ``pe_write_valid[i]``, ``pe_write_ready[i]``, ``pe_write_slot[8i]`` to ``[8i+7]``, ``pe_write_data[64i]`` to ``[64i+63]`` and ``pe_commit[i]``.
The groups of one tile follow each other about 13.4 um apart, PE 0 lowest.
The east tiles are mirrored about their vertical axis, which keeps every pin's height, so PE order runs from south to north on both edges.
The scan pins of a tile alternate ``scan_in[c]`` and ``scan_out[c]`` from its lowest chain upwards.

Inside the block, each tile has its PE and scan pins on its outer edge and its link, control, reset and clock pins on its inner edge, all on M4 (Tile floorplan, Pins).

Supply and bumps
----------------

The block has one supply, VDD and VSS, at 0.7 V nominal.
It takes the supply from an area array of 40 bumps on a 50 um pitch, 20 VDD and 20 VSS, the first centred at (25, 25) um, in four columns and ten rows with VDD where row plus column is even.
The pad opening over the straps is taken as 20 um.
The committed map, ``doc/bump_map.csv``, gives every bump's name, net, centre, row, column, pad size and layer, and the power note draws it (Power grid and bumps, Bump map).

The supply pins of ``cfg_top`` are the pieces of each net's M9 straps under its own bumps' pads, four pieces of 1.6 x 20 um under every bump (80 for each net).
No supply pin lies elsewhere, so the chip's bumps must land on these pieces.
The tiles take their supply from the top's M7 straps on their M6 pins, and the grid of both levels is tabled in the power note (Power grid and bumps, Grid).

The release-1.3 run (``make signoff`` at commit ``71d1e83``) gave 218.0 mW for the whole cluster at TT in the peak window of the workload, and a static drop of at most 1.02% at peak power, within the top's share of 1.9%.
The limit for both levels together is 3% per rail at 1.25 times peak power (Power grid and bumps, IR budget).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Load at the pin, SS to FF (run top-a9)
   * - ``clk``
     - 0.66667 ns, or 0.625 ns in the 1.6 GHz grade
     - core clock
     - 5.10 to 6.17 fF (``BUFx24_ASAP7_75t_SL``, 1.77 to 2.84 fF, and 3.33 fF of wire)
   * - ``axi_clk``
     - 1.33333 ns, or 1.25 ns in the 1.6 GHz grade
     - divided from ``clk`` outside the block, rising edges on every second rising edge of ``clk`` at the pins
     - 0.95 to 1.17 fF (``BUFx4_ASAP7_75t_L``, 0.38 to 0.60 fF, and 0.57 fF)
   * - ``scan_clk``
     - 5 ns
     - asynchronous to both, used only with ``test_mode`` at 1
     - 2.14 to 3.18 fF (``BUFx24_ASAP7_75t_L``, 1.68 to 2.72 fF, and 0.46 fF)

The clock ports have no port buffer. ``clk`` and ``axi_clk`` are timed as one synchronous pair, so the divider must keep their rising edges aligned at the pins.
The constraints time the core clock at 666.665 ps in the 1.5 GHz grade, so that two of its cycles equal one ``axi_clk`` cycle exactly, and at 625.0 ps in the 1.6 GHz grade (Clocking and budgets, Clocks).

Every port budget counts from the mean clock arrival at the block's own registers, and sign-off takes the chip's registers at the ports to be balanced with them.
The chip's clock tree must therefore bring the clock to the PEs, the configuration memory and the AXI4-Lite master at the insertion delay below, to within the skew that its own budgets allow.

The table gives the clock arrival from an ideal edge at the pin, without the driving cell of the constraints and without derates.
The earliest and latest are the earliest early and the latest late arrival of the block's own registers, and the mean is over each register's midway between the two.
A tile's registers are its ``clk`` pin's arrival plus the insertion of the tile's timing view at the slew on that pin.

.. list-table::
   :header-rows: 1

   * - Pin, mode
     - Corner
     - Top registers, earliest / mean / latest (ps)
     - Tile ``clk`` pins (ps)
     - Tile registers (ps)
   * - ``clk``, func
     - SS
     - 439.7 / 467.3 / 520.4
     - 279.3 to 298.7
     - 471.3 to 522.9
   * - ``clk``, func
     - TT
     - 348.5 / 367.4 / 405.1
     - 218.5 to 232.9
     - 360.5 to 399.0
   * - ``clk``, func
     - FF
     - 300.6 / 313.8 / 342.2
     - 185.3 to 197.0
     - 299.4 to 331.9
   * - ``axi_clk``, func
     - SS
     - 513.6 / 528.1 / 574.0
     -
     -
   * - ``axi_clk``, func
     - TT
     - 387.4 / 400.9 / 436.1
     -
     -
   * - ``axi_clk``, func
     - FF
     - 313.1 / 325.9 / 354.9
     -
     -
   * - ``scan_clk``, shift
     - SS
     - 475.7 / 504.7 / 558.4
     - 315.3 to 336.3
     - 507.3 to 560.5
   * - ``scan_clk``, shift
     - TT
     - 372.8 / 392.3 / 430.5
     - 242.7 to 258.3
     - 384.8 to 424.4
   * - ``scan_clk``, shift
     - FF
     - 311.6 / 331.4 / 360.7
     - 203.0 to 215.5
     - 317.0 to 350.4

The top has 4,817 registers on ``clk`` and 362 on ``axi_clk``, spare flops included, and all 5,179 are on ``scan_clk`` in shift.
Every tile has one delay cell ahead of its ``clk`` pin, from the step that balances the tiles against the spine.
None of the transmitters' 67 leaf nets of the clock tree carries one more delay cell, since on none of them would its registers stay within 15 ps after the mean (Top floorplan, Clock tree). Ten leaves give the spare flops on them a buffer of their own.
The tile's views give 191.9 to 224.4 ps from the pin to its registers at SS, 142.0 to 166.2 ps at TT and 114.0 to 135.1 ps at FF at these slews.
Against release 1.6's layout (run top-a4) the mean arrival of the core registers is 8.7 ps earlier at SS and 10.0 ps later at FF.

The ``axi_clk`` registers come 60.8 ps after the ``clk`` registers at SS and 12.1 ps after at FF. The clock stage balances the two trees at SS on placement estimates, where it left the register domain 16.7 ps ahead, and the routed tree lies about 77 ps later; the cause was not found (Open items).
In release 1.0, with the constraints' ``BUFx2_ASAP7_75t_R`` driving the pin, the mean arrival moved later by 15.7 ps on ``clk`` and 7.7 ps on ``axi_clk`` at SS, and by 7.3 and 3.5 ps at FF, because ``clk`` carries the larger load. That was not measured again since.
The sign-off derates of 5%, early and late, leave the means within 1 ps and widen each register's window by about a tenth of its arrival.

``make clock-insertion`` makes the table and reads each clock pin's load in one session of the router's timer for each corner and mode, on the routed top (``final.def`` and ``final.spef`` of run top-a9) with the tile's LEF and timing view of that corner alone, the top's ``func`` or ``shift`` constraints without the driving cell and the derates, and propagated clocks (``scripts/clock_insertion.tcl``).
On the layout of release 1.0 it gives that release's table to within 0.3 ps.

Resets
------

Both resets are active low and asynchronous at the pins, and each passes a two-flop synchronizer in its own domain.
Their behaviour, alone and together, is specified in the interface note (Interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Timing in ``func``
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - at most 600 ps from the pin to the first synchronizer stage, clock latency not counted, no hold check
   * - ``axi_rst_n``
     - ``axi_clk``
     - 8 ``axi_clk`` cycles
     - at most 1200 ps in the same way

With ``test_mode`` at 1 the reset pins bypass the synchronizers and reach the registers directly, so in ``shift`` and capture they are timed against ``scan_clk`` like any other input, and they must be held static while the chains shift.

Port budgets
------------

Every input is taken to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 4 fF, in every mode.
Each delay below is the time outside the block, counted from the mean clock arrival at the block's registers of that clock (Clocks).

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
   * - ``func``
     - ``cm_*``
     - ``clk``
     - 0, 300
     - 0, 300
   * - ``func``
     - ``pe_*``
     - ``clk``
     - 0, 235
     - 0, 235
   * - ``func``
     - ``s_axi_*``
     - ``axi_clk``
     - 0, 650
     - 0, 650
   * - ``func``
     - ``scan_in``, ``scan_out``, idle
     - ``clk``
     - 0, 200
     - 0, 200
   * - ``shift``
     - ``cm_*``, ``s_axi_*``, ``pe_write_ready``, ``scan_in``, ``rst_n``, ``axi_rst_n`` and every output
     - ``scan_clk``
     - 0, 1000
     - 0, 1000
   * - capture
     - as in ``shift``
     - ``scan_clk``
     - 0, 1000
     - 0, 1000

The static inputs are held by case analysis in each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Held low
   * - ``func``
     - 0
     - 0
     - ``scan_clk``
   * - ``shift``
     - 1
     - 1
     - ``clk``, ``axi_clk``
   * - capture
     - 1
     - 0
     - ``clk``, ``axi_clk``

In functional use ``test_mode``, ``scan_en`` and ``scan_clk`` must therefore stay at 0.
The PE budgets assume that the PE's registers are balanced with the block's (Clocking and budgets, Port budgets count from the mean register arrival).
The derivation of every budget is in the timing note (Clocking and budgets, Top budgets).

Test
----

The block is full scan with 270 chains, each from a ``scan_in`` pin to the ``scan_out`` pin of the same index.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flops a chain
     - Pins
   * - ``32t`` to ``32t+31``, t = 0 to 7
     - 32 chains of tile ``t``, passing straight through from the top's pins
     - 372 to 374
     - beside the tile, on its outer edge
   * - 256 to 269
     - 14 chains of the top's own flops
     - 366 to 370
     - south end of the spine

They hold 100,815 scan flops: 11,955 in each tile and 5,175 in the top, the spare flops (64 in each tile, 96 in the top) included.
The four synchronizer flops of the two resets are the only flops outside the chains.
The scan flop (``SDFHx1_ASAP7_75t_R``) has only an inverted output, so a chain of odd length gives back its input inverted.

``test_mode`` at 1 puts ``scan_clk`` on both domains and on every tile's ``clk`` pin through the two clock muxes, and bypasses the reset synchronizers.
``test_mode`` is timed as a static strap, so it must change only while the clocks are stopped.
``scan_en`` at 1 shifts the chains and opens every clock gate. It has a buffer tree at each level.
``make scan-shift`` flushes a sequence through every chain of the routed netlists in the simulator.

Views
-----

``make views`` writes the views of each level into ``build/views/LEVEL/``, where ``LEVEL`` is ``cfg_top`` or ``cfg_tile``.
Release 1.4's changed top has its own views, made at that release's commit (``b595e67``) by ``make eco-views``.
The team that places the cluster needs those of ``cfg_top``, and the tile's are needed only for timing across the hierarchy.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - Layout
     - ``LEVEL.gds``
     - all
   * - Abstract
     - ``LEVEL.lef``
     - all
   * - Netlist
     - ``LEVEL.v``
     - all
   * - Timing
     - ``LEVEL_slow.lib``
     - SS
   * - Timing
     - ``LEVEL_typical.lib``
     - TT
   * - Timing
     - ``LEVEL_fast.lib``
     - FF
   * - Parasitics
     - ``LEVEL_slow.spef``
     - SS
   * - Parasitics
     - ``LEVEL_typical.spef``
     - TT
   * - Parasitics
     - ``LEVEL_fast.spef``
     - FF
   * - Constraints
     - ``cfg_tile_func.sdc``, ``cfg_tile_1600_func.sdc``, ``cfg_tile_shift.sdc``
     - ``func`` at 1.5 GHz, ``func`` at 1.6 GHz, ``shift``
   * - Constraints
     - ``cfg_top_func.sdc``, ``cfg_top_1600_func.sdc``, ``cfg_top_shift.sdc``, ``cfg_top_capture.sdc``
     - ``func`` at 1.5 GHz, ``func`` at 1.6 GHz, ``shift``, capture

The kit has one set of extraction rules, so the three parasitic views hold the same extraction.
The corners are those of the kit's cell libraries:

.. list-table::
   :header-rows: 1

   * - Corner
     - Name in the views
     - Supply
     - Temperature
   * - SS
     - slow
     - 0.63 V
     - 100 C
   * - TT
     - typical
     - 0.70 V
     - 25 C
   * - FF
     - fast
     - 0.77 V
     - 0 C

Setup is closed at SS and hold at SS and FF, and sign-off timed ``func`` and ``shift`` at all three corners.
Capture is not a mode of sign-off's configuration. It is timed at SS and FF by the flat timing of the top with its tiles (``make flat-timing``).

Open items
----------

* Margins are thin. In release 1.5's sign-off the top meets setup by 12.2 ps at 1.6 GHz (53.9 ps at 1.5 GHz) and hold by 1.3 ps (``shift`` at FF), and the tile by 16.5 ps (58.2 ps) and 7.2 ps, so a clock at the ports that strays from the insertion delays above comes out of these margins.
* The register domain's mean arrival is 60.8 ps after the core domain's at SS and 12.1 ps after at FF, against 3.4 ps after and 8.5 ps ahead on release 1.6's layout, since the routed tree lies about 77 ps later than the clock stage's balance on placement estimates (Clocks). Sign-off times every crossing between the two with these arrivals.
* The bump pitch of 50 um and the pad opening of 20 um are the power note's assumptions, not a package's figures. With them the die takes four bump columns, and the last stands 50 um from the east edge, where the drop is worst.
* There are no ATPG patterns and no fault coverage figure. Only shift through every chain is simulated, and capture is checked by timing alone.
* Four mutants survive the testbenches of release 1.4, three at the changed top and one in the tile's control logic. Each is out of reach of the ports, one of them because revision 0x02 refuses every descriptor that it would need (Verification).
