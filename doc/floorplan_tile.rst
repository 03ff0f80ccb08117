Tile floorplan
==============

The tile is a hard block with a width to height ratio of exactly 1:1.5.
It is placed R0 in the west stack and MY in the east stack, so its west edge is always the outer edge.
The data flows from the link pins on the inner (east) edge, through ingress, dispatch and the three lanes, to the eight PE port blocks along the outer edge.
The layout scripts are in ``flow/cfg_tile`` and ``flow/lib``, and ``make final-cfg_tile abstract-cfg_tile`` builds the tile and its views.

.. image:: images/tile_layout.png
   :width: 220
   :alt: Routed cfg_tile

The picture shows the routed tile of run tile-16, PE ports to the left, and ``make doc-images`` draws it again from the build.

Size
----

The outline was derived again for release 1.1, because the clock gate on every storage entry removed the load-enable muxes, and is frozen at 81.216 x 121.824 um, a goal of the sign-off limits (at most 12,300 um2).
To derive it we add the width that scan adds to every flop and the growth from repair, hold buffers and the clock tree, and divide by the final utilization of the specification (64%), less the share of the taps.
The die is then the core plus 1.08 um on every side (four rows, twenty sites), with its width rounded up to four sites and its height exactly 1.5 times the width.
Release 1.0 used an outline of 90.504 x 135.756 um, derived in the same way from the netlist of the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Synthesized cells
     - 22,618 cells, 11,891 flops, 4,604.8 um2
     - netlist
   * - Scan flops
     - +866.9 um2 (0.0729 um2 for each of 11,891 flops)
     - ``SDFHx1`` against ``DFFHQNx1``
   * - Growth from repair, hold and clock tree
     - 9.9%
     - measured on the first routed tile with ``ICGx5`` gates (run tile-9: 6,011.6 um2 of cells over 5,471.7 um2)
   * - Taps
     - 0.4% of the core
     - measured on the tile of release 1.0, and 0.48% in run tile-11 (1,553 taps and end caps)
   * - Final utilization
     - 64%
     - specification
   * - Core
     - 79.056 x 119.610 um (443 rows), 9,455.9 um2
     - derived
   * - Die
     - 81.216 x 121.824 um
     - derived

The routed tile of run tile-11 came out at 64.7% (6,068.8 um2 of cells and 45.3 um2 of taps over the core).
``floorplan.tcl`` still runs the derivation on every netlist and prints the width it would give, but lays out the frozen die, and it stops where the derived width passes the frozen one, since the utilization would then pass the target.

Pins
----

Every signal pin is on M4, 0.24 x 0.024 um, on the M4 tracks (offset 0.012 um, pitch 0.048 um), one pin every third track (0.144 um).
The pins of one group are contiguous and in the order given below, south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Order
     - Pins
     - y (um)
   * - west
     - scan
     - ``scan_en``, then ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 31
     - 65
     - 2.0 to 11.2
   * - west
     - port p, p = 0 to 7
     - ``pe_write_valid[p]``, ``pe_write_ready[p]``, ``pe_write_slot[8p+7:8p]``, ``pe_write_data[64p+63:64p]``, ``pe_commit[p]``
     - 75 each
     - 13.6 + 13.44p to 24.3 + 13.44p
   * - east
     - link and control
     - ``link_data[63:0]``, ``link_valid``, ``link_kind[1:0]``, ``link_credit``, ``rst_n``, ``clk``, ``commit``, ``abort``, ``done``, ``done_error``, ``link_data[127:64]``
     - 138
     - 51.0 to 70.7

The eight port groups share the west edge above the scan pins in equal slots of 13.4 um, each group centred in its slot.
On the east edge ``clk`` sits at mid-height and the group is centred on it.
Because the top places east tiles MY, a mirrored tile keeps every pin's height, and PE order runs south to north in both stacks.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails on every row boundary
     - 0.018 um
     - 0.54 um per net
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12 um
     - 2.7 um
   * - M6
     - horizontal straps to the die edge, the block's power pins
     - 0.288 um
     - 5.4 um

The top's M7 straps cross the M6 pins anywhere along the tile, so the tile needs no pin of its own at a given place.
Signals are routed on M2 to M6 (M1 for pin access), the clock tree on M4 to M6.
Tap cells (``TAPCELL_ASAP7_75t_R``) stand at both row ends and in between at a 25 um step that alternates from row to row, which keeps every cell within the kit's 30 um of a tap along both of its wells.

Placement
---------

Each PE port block (three leaves, arbiter, queue and output registers) belongs next to its own 75 pins, and its 72-bit words arrive from the lanes' mid registers, which serve four ports each.
Left alone, the placer spreads every port block over the full height of the tile in a thin column, so each port's outputs run up to 100 um to their pins.
We therefore guide the first placement:

* The port block is found by query. The registers behind a port's pins are traced through the port buffers, and the block is the largest module that holds them and none of another port's. Synthesis names registers after their module but not the gates between them, so the gates that feed only that block's registers join it as well.
* Each block (about 1,630 cells) is held to a box beside its pins, one slot high (13.4 um) and as deep as its cells need at a density of 0.70 (about 44 um).
* Lanes, dispatch and ingress are left free. The placer puts the lanes with their dictionaries in the middle and ingress and dispatch along the east edge.
* After the first placement the scan chains are stitched and the boxes are released, so that the timing-driven placement, repair and the clock tree find room in them. Held to the end, the boxes kept the clock buffers out of the port blocks, and the tree's skew rose from 12 to 87 ps.

On the synthesized tile the guides give 7% less wire than a free placement at the first placement and 15% less at the end.

.. list-table::
   :header-rows: 1

   * - Placement
     - First placement wire (um)
     - Final placement wire (um)
     - Setup slack at SS (ps)
   * - free
     - 148,031
     - 227,899
     - +37.2
   * - port blocks guided
     - 137,516
     - 192,872
     - +41.3

The setup slack in this table leaves out the paths from ``scan_en``, which the flow's constraints time in one functional cycle (Open points).

The placer's target density is 0.68 against a placed utilization of about 61% (run tile-11).

Spare cells
-----------

The tile carries 32 spare groups (Specification, Spare cells) in four columns and eight rows, spread evenly over the core.
The columns stand at one, three, five and seven eighths of the core's width (about 10, 30, 49 and 69 um from its west edge), and the rows 15 um apart, about one for each PE port slot.
The west column lies among the port blocks, so each port's arbiter, queue and output registers have a group beside them. The east column lies by ingress and dispatch, and the two middle columns among the lanes and their dictionaries.
With 19.8 um between columns and 15.0 um between rows, no point of the core is more than about 17 um from a group's centre, inside the specification's 25 um.

The ``spares`` stage (``flow/cfg_tile/spares.tcl``) runs on the legal placement. It puts each group's cells side by side in two rows at its place, clocks the two flops from ``clk`` and links each into the chain behind the nearest scan flop among the chains still short of the balanced length. The legalizer then fits the groups in, moving no cell more than about 1.5 um, and the groups are fixed for every later stage.
The groups take 73 um2 (608 cells), and with the repairs after them the final utilization rises by about one point, to 65.6% in run tile-16. The chains hold 372 to 374 flops.
Put in before the timing-driven placement instead, as obstacles that it had to place around, the groups moved the worst setup after placement by 10 to 20 ps from one trial to the next at the top (runs top-29 to top-31), so both levels place them into the finished placement.

Scan
----

After the floorplan every plain flop is swapped for the scan flop of the same drive and threshold (``DFFHQNx1`` for ``SDFHx1``), with ``SE`` on ``scan_en``.
Both have only an inverted output, so the function is unchanged and the chains invert from flop to flop.
Every storage entry has its own clock gate, and each gate (129 ``ICGx5`` with the lanes' own) keeps its wrapper instance, with ``SE`` on ``scan_en``.
After the first placement the 11,891 flops are stitched by location into 32 chains of 371 or 372 flops, from ``scan_in[c]`` to ``scan_out[c]``, and the spares stage adds its 64 flops to them (Spare cells).
The chains fan out from the scan pins in sectors of equal flop count, and each runs out along one half of its sector and back along the other, so that both of its ends lie towards the scan pins.
The buffer in front of each ``scan_out`` port, which drove a constant until then, takes the last flop of its chain.
``scan_en`` gets its buffer tree from the design repair, like any net with about 12,000 loads.

Clock tree
----------

The tree is built from LVT ``BUFx16f`` at the root and ``BUFx12f`` below, with its wires estimated on M5 and routed on M4 to M6.
Its skew is bounded to 30 ps, within the limit for the registers on port paths (5% of the period or 30 ps of their mean).
The port budgets are read again after the tree, once the mean arrival is known.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers on port paths
     - Spread about the mean
   * - SS
     - 203.9 ps
     - -4.7 to +7.6 ps
   * - FF
     - 123.7 ps
     - -5.4 to +3.9 ps

These arrivals (run tile-11, after routing) include the driving cell that the constraints put on ``clk`` and the 5% derates.
The timing views, which have neither, give 176 to 210 ps at SS, 130 to 157 ps at TT and 105 to 127 ps at FF from the ``clk`` pin to the registers at zero input slew (run tile-11), and about 4 ps more at the slew of the top's tree.
Both are inside the tile's share of the clock delay at SS (150 to 220 ps), and at FF they pass its upper end (120 ps) by up to 7 ps (Clocking and budgets, Clock delay shares).
From one placement to the next the insertion delay moved by up to 20 ps, so the top should take it from the views of the tile that it uses.

Routing and ECO
---------------

After detailed routing the ECO stage extracts the tile and, where setup or hold misses, repairs it in up to two rounds, routing again only the nets whose pins changed.
It then swaps hold buffers for setup.
Each link input carries about five ``BUFx2`` hold buffers for its minimum budget of -25 ps, and each costs 28.3 ps at SS for 11.4 ps of hold at FF, so these paths meet setup by a few picoseconds, and sign-off's extraction reads them 4.7 ps worse than the flow's.
On every path that lacks 10 ps of setup at SS, the hold buffers go one by one to their LVT twins, each giving back about 7.5 ps at SS for 1.9 ps at FF on the same footprint and wires, as long as the endpoint keeps 4 ps of hold.
In run tile-11 the stage swapped 116 buffers, and the tile met setup by 10.1 ps and hold by 4.9 ps in the flow.

From release 1.5 the flow closes at 625 ps (specification, Speed grades), and these paragraphs hold with three changes:

* The link, commit and abort inputs take a minimum of +15 ps, so their hold buffers are gone, and the routed tile repairs hold to 8 ps, since sign-off's extraction read the link inputs' hold 4.5 ps worse than the flow (run tile-a1).
* After the tree's setup repair and before its hold repair, the timing repair moves cells to SLVT on the paths that miss 10 ps, with threshold-voltage moves alone (``flow::slvt_repair``).
* After the ECO and the hold buffers' swap, the cells on each path that still misses its target go to SLVT one by one on the routed wires, worst path first, where the cell's own pins keep their hold (``flow::swap_to_slvt``). Paths between the tile's own registers aim for 25 ps, for the minimum period that the top reads from the tile's view, and every path for 10 ps. Flops, latches and clock gates keep their threshold voltage.

In run tile-a3 the tree's step moved 14 cells to SLVT and the routed step one, and the tile met setup by 11.2 ps and hold by 8.0 ps in the flow, at 65.2% utilization.

Open points
-----------

* The flow's constraints time ``scan_en`` in one functional cycle, with 450 ps outside the tile, while it fans out to about 12,000 scan enable pins whose setup alone is 78 ps at SS. Those paths miss by about 125 ps after routing, and repair spends cell area on them. In shift, the only mode in which ``scan_en`` changes, the cycle is 5 ns.
* At ``scan_in`` the functional budgets (450 ps outside, -25 ps for hold) leave a window that buffers can barely meet at both corners: about 64 ps of delay are needed at FF, and the buffers that give it take about 150 ps at SS, where about 140 ps are left. In one routed tile these paths missed hold by up to 11 ps at FF, in another they met it by 1 ps.

Row tile
--------

Release 1.6's row outline (specification, Row outline) takes its own layout of the tile, with the same netlist and the same flow constraints at 625 ps.
Its rows run along the long edge, with the PE and scan pins on the north edge and the link pins on the south edge.
The layout scripts are in ``flow/cfg_tile_rows``, which starts from the settings and stages of ``flow/cfg_tile``, and ``make OUTLINE=rows final-cfg_tile abstract-cfg_tile`` builds the tile and its views in ``build/rows``.
The figures below are from run tile-r1 (commit ``588472f``) unless they name another source.

.. image:: images/tile_layout_rows.png
   :width: 360
   :alt: Routed row cfg_tile

The picture shows the routed row tile of run tile-r1, PE ports at the top, and ``make OUTLINE=rows doc-images`` draws it again from the build.

Size
~~~~

The row tile keeps the stacks tile's area and utilization target and turns the outline, so it is 1.5 times as wide as it is high.
Its height is 141 steps of the 0.576 um macro grid, so a tile mirrored about its x axis stays on the top's grid.
The floorplan stage derives the height from the netlist in the same way as for the stacks tile, with the same growth and tap share, and stops if the derived height passes the chosen one.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Synthesized cells
     - 22,375 cells, 11,891 flops, 4,602.6 um2
     - netlist, as for the stacks tile
   * - Scan flops
     - +866.9 um2
     - ``SDFHx1`` against ``DFFHQNx1``
   * - Growth from repair, hold and clock tree
     - 9.9%
     - the stacks tile's (Size)
   * - Taps
     - 0.4% of the core
     - the stacks tile's
   * - Final utilization
     - 64%
     - specification
   * - Core needed
     - 9,451.2 um2
     - derived
   * - Height
     - 81.216 um, 141 grid steps
     - derived, with 1.08 um of core margin on every side and the width 1.5 times the height, rounded up to the grid
   * - Die
     - 121.824 x 81.216 um, 9,894.1 um2
     - chosen
   * - Core
     - 119.664 x 78.84 um (292 rows), 9,434.3 um2
     - the die less the margin, in whole rows

The floorplan log of run tile-r1 prints ``core 9451.2 um2, derived height 81.216 um, frozen die 121.824 x 81.216 um``, so the derived height equals the chosen one.
The derivation counts the core as the die less the margin (119.664 x 79.056 um, 9,460.2 um2), only 0.1% over what the netlist needs, so a netlist that grows by more than that asks for the next grid step and the floorplan stage stops.
Whole rows give 78.84 um, and the built core is 0.2% smaller than the derivation's.
The routed tile came out at 65.13%, inside the band of 62 to 66%.

Pins
~~~~

Every signal pin is on M3, 0.018 x 0.24 um, on the M3 tracks (pitch 0.036 um), one pin every third track (0.108 um).
The pins of one group are contiguous and in the order below, west to east. The positions are the pin centres in the routed DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Order
     - Pins
     - x (um)
   * - north
     - scan
     - ``scan_en``, then ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 31
     - 65
     - 2.025 to 8.937
   * - north
     - port p, p = 0 to 7
     - ``pe_write_valid[p]``, ``pe_write_ready[p]``, ``pe_write_slot[8p+7:8p]``, ``pe_write_data[64p+63:64p]``, ``pe_commit[p]``
     - 75 each
     - 12.789 to 20.781 for port 0, 108.909 to 116.901 for port 7
   * - south
     - link and control
     - ``link_data[63:0]``, ``link_valid``, ``link_kind[1:0]``, ``link_credit``, ``rst_n``, ``clk``, ``commit``, ``abort``, ``done``, ``done_error``, ``link_data[127:64]``
     - 138
     - 53.469 to 68.265

The eight port groups share the north edge east of the scan pins in equal slots, 13.716 to 13.752 um apart on the tracks, each group centred in its slot.
On the south edge ``clk`` sits at 60.921 um, mid-width, and the group is centred on it.
The supply pins stay on M6, as in the stacks tile.

Power grid
~~~~~~~~~~

The grid is the stacks tile's, laid over the turned outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails on every row boundary
     - 0.018 um
     - 0.54 um per net
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12 um
     - 2.7 um
   * - M6
     - horizontal straps to the die edge, VDD and VSS 0.096 um apart, the block's power pins
     - 0.288 um
     - 5.4 um

Placement
~~~~~~~~~

The port blocks are found as in the stacks tile and held for the first placement to boxes below their own pins, one slot wide (13.7 um) and as deep as their cells need at a density of 0.70 (about 43 um, 1,622 to 1,630 cells each).
Lanes, dispatch and ingress are left free.
After the first placement the chains are stitched and the boxes released, and the placer's target density is 0.68, as in the stacks tile.

Spare cells
~~~~~~~~~~~

The 32 spare groups stand in eight columns and four rows, the stacks tile's grid turned, about one column for each PE port slot.
The groups take 608 cells and 72.8 um2, 1.19% of the tile's cells, and the farthest logic cell lies 17.25 um from a group's centre against the 25 um allowed (``make OUTLINE=rows check-floorplan-cfg_tile``).

Scan
~~~~

The 11,891 flops are stitched after the first placement into 32 chains of 371 or 372 flops, fanning out from the scan pins at the west end of the north edge.
The spares stage adds its 64 flops, and the chains then hold 371 to 374 flops.

Results
~~~~~~~

The flow closes the tile at 625 ps, and sign-off's ``cfg_tile_rows`` judges it at 1.5 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup, flow at 625 ps
     - +20.0 ps
     - run tile-r1, final stage
   * - Hold, flow
     - +8.7 ps
     - run tile-r1, final stage
   * - Cells, area, utilization
     - 28,338 cells, 6,110.1 um2, 65.13%
     - run tile-r1, final stage
   * - Routing violations
     - 0
     - run tile-r1, and sign-off's routing check
   * - Setup at 1.5 GHz
     - +57.3 ps at SS, ``pe_write_ready[7]`` into port 7's write data
     - ``cfg_tile_rows`` sign-off, tile-r1
   * - Hold
     - +8.1 ps at FF in ``func`` and ``shift``, on a scan path between flops of port 3's leaves
     - ``cfg_tile_rows`` sign-off, tile-r1
   * - Port register skew
     - 8.6 ps at SS against 33.3 ps
     - ``cfg_tile_rows`` sign-off, tile-r1
   * - Power at TT in the peak window
     - 23.53 mW
     - ``cfg_tile_rows`` sign-off, tile-r1
   * - Own drop at peak power
     - 0.273% on VDD, 0.266% on VSS, against 0.5%
     - ``cfg_tile_rows`` sign-off, tile-r1
   * - SLVT cells
     - 2 of 28,338
     - ``make OUTLINE=rows check-layout-cfg_tile``
   * - Worst clock slew
     - 45.5 ps at SS, against 60 ps
     - ``make OUTLINE=rows check-layout-cfg_tile``

Sign-off gave SIGNOFF PASS with 28 checks passed and none open, with a reload of 194 cycles and a commit latency of 6 cycles.
The floorplan check passes all 19 items on the routed tile.
