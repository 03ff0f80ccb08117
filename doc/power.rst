Power grid and bumps
====================

Supply enters the block from an area array of bumps over the whole outline and reaches the cells through a mesh from M9 down to the rails.
The tiles carry their own grid up to M6, and the top joins their M6 pins from its M7 straps.
M8 and M9 carry power only.

Peak power
----------

Power is judged at TT in the workload's peak window (``peak_start_ns`` to ``peak_end_ns`` of the bench), where each port takes a write in 99% of the cycles and every write complements the one before.
Sign-off's power check measures it on the routed tile and on the top with its eight tiles, and the tile's configuration holds it to the plan's 27 mW as a goal.
The plan put most of the 27 mW in the clock pins of 9,000 flops and in the 73 output bits of each port.

.. list-table::
   :header-rows: 1

   * - Release
     - Tile (mW)
     - Cluster (mW)
     - Source
   * - 1.0, ``a877f31``
     - 46.77
     - 399.7
     - release 1.0's ``make signoff``
   * - 1.1, ``89a1f85``
     - 23.06
     - 212.8
     - release 1.1's ``make signoff``
   * - 1.2, ``3755d8a``
     - 23.06
     - 214.8
     - release 1.2's ``make signoff``
   * - 1.3, ``71d1e83``
     - 23.35
     - 218.0
     - release 1.3's ``make signoff``
   * - 1.4, ``b595e67``
     - 23.35
     - 218.0
     - release 1.4's ``make signoff``, on the changed top
   * - 1.5, ``b25334b``, 1.5 GHz
     - 23.60
     - 222.0
     - release 1.5's ``make signoff`` (``runs/make_signoff.rst``), ``cfg_tile`` and ``cfg_top``
   * - 1.5, ``b25334b``, 1.6 GHz
     - 25.19
     - 236.9
     - the same run, ``cfg_tile_1600`` and ``cfg_top_1600``, with the workload at 625 ps
   * - 1.6, row outline, tile-r1 (``588472f``), 1.5 GHz
     - 23.53
     -
     - ``cfg_tile_rows`` sign-off of run tile-r1. The cluster's figure comes with the release's ``make signoff``

Release 1.6's row tile is the stacks tile's netlist laid out again (Tile floorplan, Row tile). At 1.5 GHz it draws 23.53 mW, 0.07 mW less than release 1.5's stacks tile, whose 23.60 mW the plan's drop estimates for the row outline took.

Release 1.5 is a new base closed at 625 ps, with 11 SLVT cells in each tile and 1,901 at the top (specification, Speed grades). At 1.5 GHz the tile draws 0.25 mW more than release 1.4's and the cluster 4.1 mW more. At 1.6 GHz the tile draws 25.19 mW against its goal of 28.8 mW, 6.7% over its figure at 1.5 GHz, which is the clock's ratio; the plan's estimate was 25.0 mW. SLVT leakage was not split out of either figure. Each tile's limit on its own drop and the per-instance report at 1.25 times peak power are judged at 1.6 GHz, the grade with the higher power (Per-instance report).

Release 1.4 changes eleven nets of the top on metal and puts one spare ``OAI21x1`` to work, which leaves both figures as they were (217.95 mW for the cluster in both runs).

Release 1.3 adds the spare cells (Spare cells below). The tile's 64 spare flops draw 0.12 mW of clock pin power, and the rest of the tile's 0.29 mW rise was not split out. The spine's own cells draw 31.4 mW at the per-instance report's timer, 0.9 mW more than in release 1.2, with its 96 spare flops clocked among them.

Release 1.2 changed only the top, and its tile is release 1.1's, DEF for DEF.
In sign-off the spine's own cells draw 30.3 mW of the cluster's 214.8 mW, 2.0 mW more than in release 1.1, with the held beat's 514 flops, its select and the write check added (specification, Held beat). The top's power was not split by unit.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-table`` reads the tile's per-instance report from sign-off's power check with the activity that it was computed with and the routed netlist (``scripts/power_table.py``).
It splits the power by cell group and by unit, and fails unless every instance is counted once and the parts add up to the report's total.
A flop's internal power is split into its clock part and its data part by the energy of one clock transition, measured on the flops that are clocked in every cycle while their output stays still (605 aJ in release 1.0, 1.81 uW a flop at 1.5 GHz).
Cells that the layout flow added carry no unit in their names: a buffer takes the unit of its driver, and other logic the unit of the registers it feeds.
``make power-table-cases`` shows it failing on seven bad inputs.

By cell group, from the reports of the two releases' ``make signoff`` runs:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 cells
     - Release 1.0 (mW)
     - Release 1.1 cells
     - Release 1.1 (mW)
   * - flops' clock pins
     - 11,891
     - 21.524
     - 11,891
     - 5.399
   * - flops' data
     - -
     - 1.712
     - -
     - 4.298
   * - flop switching
     - -
     - 2.044
     - -
     - 1.620
   * - clock tree
     - 320
     - 9.036
     - 603
     - 3.620
   * - clock gates
     - 3
     - 0.010
     - 129
     - 0.292
   * - data buffers and inverters
     - 9,024
     - 8.559
     - 9,081
     - 4.975
   * - other logic
     - 17,479
     - 3.873
     - 6,744
     - 2.844
   * - fillers, decaps and taps
     - 41,659
     - 0.000
     - 31,911
     - 0.000
   * - leakage, all cells
     - -
     - 0.008
     - -
     - 0.011
   * - sum
     - 80,376
     - 46.767
     - 60,359
     - 23.060


The units below hold the cells that the rules above give them, and the clock tree and its gates stand apart.
A flop counts as clocked in a cycle when its clock pin has an edge, and as changing when its output does.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - 1.0 clocked per cycle
     - 1.0 changing per cycle
     - 1.0 (mW)
     - 1.1 clocked per cycle
     - 1.1 changing per cycle
     - 1.1 (mW)
   * - ingress (u_ingress)
     - 984
     - 984.0
     - 2.9
     - 1.868
     - 173.2
     - 2.9
     - 0.358
   * - dispatch (u_dispatch)
     - 330
     - 330.0
     - 19.7
     - 0.761
     - 140.1
     - 19.7
     - 0.417
   * - lanes: token FIFO (store, select pointers, occupancy)
     - 1,008
     - 1,000.7
     - 5.4
     - 2.213
     - 116.2
     - 5.4
     - 0.302
   * - lanes: dictionary
     - 1,536
     - 1,524.4
     - 0.2
     - 2.634
     - 0.6
     - 0.2
     - 0.003
   * - lanes: head select
     - 27
     - 26.8
     - 2.0
     - 0.204
     - 26.7
     - 2.0
     - 0.187
   * - lanes: root registers (root_*)
     - 243
     - 241.2
     - 71.5
     - 0.962
     - 240.7
     - 71.4
     - 0.913
   * - lanes: mid registers (mid_*)
     - 462
     - 458.6
     - 142.8
     - 3.391
     - 156.8
     - 142.8
     - 1.863
   * - lanes: credits
     - 72
     - 72.0
     - 15.9
     - 0.283
     - 72.0
     - 15.9
     - 0.301
   * - ports: leaves
     - 5,400
     - 5,400.0
     - 603.1
     - 13.694
     - 787.7
     - 603.1
     - 4.859
   * - ports: queues (queue_*, pointers)
     - 1,184
     - 1,184.0
     - 31.8
     - 5.900
     - 604.2
     - 31.8
     - 4.048
   * - ports: output registers
     - 592
     - 592.0
     - 556.1
     - 5.534
     - 592.0
     - 556.1
     - 5.430
   * - ports: arbiters
     - 24
     - 24.0
     - 15.9
     - 0.110
     - 24.0
     - 15.9
     - 0.124
   * - ports: credit returns
     - 24
     - 24.0
     - 15.9
     - 0.157
     - 24.0
     - 15.9
     - 0.151
   * - tile-level registers
     - 5
     - 5.0
     - 0.0
     - 0.010
     - 5.0
     - 0.0
     - 0.011
   * - clock tree and clock gates
     - 0
     - 0.0
     - 0.0
     - 9.047
     - 0.0
     - 0.0
     - 4.093
   * - fillers, decaps and taps (no power)
     - 0
     - 0.0
     - 0.0
     - 0.000
     - 0.0
     - 0.0
     - 0.000
   * - sum
     - 11,891
     - 11,866.6
     - 1,483.1
     - 46.767
     - 2,963.1
     - 1,483.0
     - 23.060


Release 1.0 clocked all 11,891 flops in every cycle while 1,483 of them changed their output.
The leaf FIFOs, the port queues, the ingress FIFO (six entries of 139 bits, 834 flops) and the lanes' token FIFOs hung on the ungated clock or on the lane's gate, which stays open through the peak, and so did the dictionaries, which are written only while an image loads.
The dictionaries were clocked 1,524 times a cycle and changed 0.2 times, the leaves 5,400 times for 603 changes, the port queues 1,184 times for 32, and the ingress and token FIFOs about 2,000 times for 8.
Every flop cost 1.81 uW in its clock pin, 21.5 mW in all, and the tree that drove those pins 9.0 mW more.

The plan missed its 27 mW for three reasons:

* It counted the clock pins of 9,000 flops. The design has 11,891, among them the third leaf entry that the first review added (1,728 flops), and every one was clocked in every cycle.
* It left out the clock tree, 9.0 mW, which drives those pins.
* It left out the data buffers and inverters, 8.6 mW. The complemented data toggles the write bus of every leaf, queue and FIFO entry and the read multiplexers behind them, in every cycle of the peak window.

Release 1.1 gives every storage entry a clock gate that opens only in a cycle that writes the entry (specification, Tile).
The flops' clock pins fall to 5.4 mW, with 2,963 flops clocked a cycle, and the clock tree with its 129 gates to 3.9 mW.
The gates also take the load-enable multiplexers out, 10,700 cells of other logic, and the data buffers and inverters drop from 8.6 to 5.0 mW.
``runs/power_recovery.rst`` records each trial, its power at global route and after routing, and what it decided.

What is left is mostly work that the peak window asks for.
The port output registers (5.4 mW) take a complemented word at every port in every cycle, and the leaves (4.9 mW) and queues (4.0 mW) write one entry a cycle each.
The flops' data part grew from 1.7 to 4.3 mW, because the complemented write bus now reaches the data pins of entries whose clock stays off, and a flop draws internal power from a data edge even without a clock edge.
The ungated part of the tree still drives the 129 gates and the flops that load in most cycles (pointers, credits, dispatch's slots, root and output registers) in every cycle.

Spare cells
~~~~~~~~~~~

Release 1.3 adds 32 spare groups to each tile and 70 to the top (specification, Spare cells).
Their gates have every input tied, so they never switch and cost leakage alone. The spare flops are clocked in every cycle and cost their clock pins, 1.81 uW a flop, like every other flop that the clock reaches.
From the tile's sign-off power report (``make power-table``) on the layout of release 1.3, at TT in the peak window:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power
   * - spare cells, all but leakage (the 64 flops' clock pins)
     - 608
     - 0.116 mW, 0.5% of the tile's 23.35 mW
   * - spare cells, leakage
     - 608
     - 0.54 uW of the tile's 9.42 uW
   * - tile, all cells
     - 60,852
     - 23.35 mW

The ``BUFx6f`` leaks about 4 nW and the ``XOR2x2`` about 2 nW, the other spare gates under 1.1 nW each, and a tie cell about 1 pW.
The top's 96 spare flops add about 0.17 mW of clock pin power at the same rate. The top's power was not split by cell group, so its spares' leakage was not read from a report. At the tile's leakage per cell type, its 1,066 spare cells leak about 1 uW.

Stage power
~~~~~~~~~~~

``make stage-power STAGE=place|cts|groute`` gives the tile's peak power before routing in full.
It runs the workload on the RTL in the simulator, reads the peak window of tile 0 (the tile that sign-off's power check follows) as the activity of every register, clock gate and port by the register table of synthesis, and reports the power on that stage's database at TT with the stage's parasitic estimates.
The timer propagates the activity through the logic itself, and it fails unless 95% of the registers' and clock gates' outputs take their activity from the simulation.
On release 1.0's layout it read 51.45 mW at global route against sign-off's 46.77 mW, and on release 1.1's 23.26 mW against 23.06 mW.
``make stage-power-cases`` shows it failing on an activity file of another instance, one whose registers the netlist lacks, and a missing database.


Bump map
--------

The bumps sit on a 50 um pitch over the whole outline, the first at (25, 25) um from the lower-left corner, with VDD and VSS alternating in both directions (VDD where row plus column is even).
Each bump lands on the M9 straps under a pad opening taken as 20 um (40% of the pitch), and a bump is kept where its pad lies wholly inside the die.
``scripts/bumpmap.py`` generates the map from the die outline of the floorplan (``make bump-cfg_top``) and writes:

* ``build/bump/cfg_top_bumps.csv``: name, net, centre, row, column, pad size and layer of every bump
* ``build/bump/cfg_top_bumps.png``: a picture of the die, the tiles and the bumps
* ``build/bump/cfg_top_VDD.vsrc`` and ``cfg_top_VSS.vsrc``: the same bumps as sources for the grid analysis
* ``build/bump/cfg_top_sources.toml``, from the floorplan's straps: the sign-off feed points (below)

The die of 225.216 x 498.240 um takes four columns and ten rows, 40 bumps: 20 VDD and 20 VSS.
The tile placements are not multiples of the pitch, so each tile has one to three bump centres per rail over it, each at its own offset.

The map of the current floorplan is committed as ``doc/bump_map.csv``, generated by ``scripts/bumpmap.py``, for the team that places the cluster (Integration, Supply and bumps).
``make doc-images`` draws it over the die and the tiles:

.. image:: images/bump_map.png
   :width: 240
   :alt: Bump map of cfg_top

Grid
----

The table gives both levels' grids as laid in the final layouts of runs tile-11 and top-21.
A pitch runs from one strap of a net to the next strap of the same net, and each net's via arrays stand where its own straps cross.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Where
     - Vias to the layer below
   * - tile
     - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
     - whole core
     - M1 to M2: one row of cuts along the whole rail, cut pitch 0.036 um
   * - tile
     - M5
     - vertical straps, VSS and VDD 0.072 um apart
     - 0.12
     - 2.7
     - whole core
     - M2 to M5: a stack at every rail crossing, with three V2 cuts at 0.036 um, two V3 at 0.052 um and two V4 at 0.058 um
   * - tile
     - M6
     - horizontal straps to the die edge, VSS and VDD 0.096 um apart, the tile's supply pins
     - 0.288
     - 5.4
     - whole die width
     - M5 to M6: two V5 cuts at 0.058 um
   * - top
     - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
     - spine and edge strips
     - as in the tile
   * - top
     - M5
     - vertical straps
     - 0.12
     - 2.16
     - spine and stack channels, and a pair of its own in each edge strip
     - as in the tile
   * - top
     - M6
     - horizontal straps
     - 0.288
     - 5.4
     - spine, channels and edge strips
     - as in the tile
   * - top
     - M7
     - vertical straps
     - 0.544
     - 10.8
     - over the tiles and the spine, and a pair of its own in each edge strip
     - M6 to M7: 3 x 7 V6 cuts at 0.08 um, on the top's M6 straps and on the tiles' M6 pins
   * - top
     - M8
     - horizontal straps, power only
     - 1.6
     - 5.4
     - whole die, to the edges
     - M7 to M8: 21 x 7 V7 cuts at 0.078 um
   * - top
     - M9
     - vertical straps, power only
     - 1.6
     - 5.4
     - whole die, to the edges
     - M8 to M9: 14 x 14 V8 cuts at 0.114 um

The M6 to M7 and M8 to M9 cut pitches are set in the grid script, because the generator's default arrays break the kit's via spacing on those layers. The other arrays are the generator's own.
Over each tile a macro grid joins the tile's M6 supply pins to the M7 straps above them.

The edge strips are 2.3 um wide, narrower than the strap pitch, so a regular pitch would put only one net, or none, into a strip.
Each strip therefore gets its own VSS and VDD pair on M5 and on M7, 0.4 um in from the die edge, and the regular M5 and M7 straps start 1 um inside the stacks.
The M8 and M9 straps are wide and close (60% of each layer), because the grid's drop is set by how far the current spreads from a 20 um pad on thin upper metal (0.4 ohm a square).

The pieces of each net's M9 straps under its own bumps' pads are the net's pins, so the layout states where the supply enters.

Sign-off feed
-------------

Sign-off feeds each rail at its bumps over a pad-sized region, not at one point.
``scripts/bumpmap.py --sources`` reads the DEF of the floorplan, where the grid is laid once and for all, and lists, for every bump, the crossings of its net's M9 and M8 straps under its pad, where the grid analysis has nodes.
These points go into the top's sign-off configuration as ``power.sources``:

.. code-block:: toml

   [power]
   sources.VDD = [["M9", 19.900, 16.660], ["M9", 19.900, 22.060], ...]
   sources.VSS = [...]

IR budget
---------

The limit is 3% static drop per rail at 1.25 times the peak workload's power.
Static drop is linear in current, so that is 2.4% at peak power, which is what sign-off measures on the peak workload.
The drops of the two levels add, so the budget is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak power
     - Share at 1.25 times peak
     - Measured by
   * - Tile, from its M6 pins to its cells
     - 0.5%
     - 0.625%
     - the tile's sign-off, fed at its pins
   * - Top, from the bumps to the tiles' M6 pins and the spine's cells
     - 1.9%
     - 2.375%
     - the top's sign-off, fed at the bumps
   * - Sum
     - 2.4%
     - 3%
     - the per-instance report, tile by tile

The tile's own drop is small, since its M6 pins sit over all of it.
Most of the budget goes to the top, where one bump per rail may serve a large part of a tile.

Per-instance report
-------------------

``make ir-report`` runs the grid analysis on the routed top at TT with the bumps as 20 um sources and writes the drop of each tile instance and rail at 1.25 times peak power (``build/ir_report/ir/reports/ir_instances.txt``).
Each tile draws the power that the tile's sign-off power check measured (``power_mw`` of its report), spread evenly over pieces of its M6 supply pins, so the drop is read along each pin.

The spine's cells switch as the routed netlist does in the workload's peak window.
``make ir-activity`` runs the workload (``+test=workload``, seed 1) on the top's routed netlist in the simulator, with the kit's cell models and the tiles as RTL, and dumps the top's own nets.
``scripts/peak_activity.py`` takes the window from the ``peak_start_ns`` and ``peak_end_ns`` figures of that run, counts each net's toggles and time high inside it, and writes them for every pin of the top's instances to ``build/ir_activity/peak.saif``.
The grid analysis reads this file with no default activity, and the report fails unless at least 95% of the pins take their activity from it.
The activity run is repeated only when the content of the netlist, the testbench, the tile's RTL or the cell models changes.

Static drop is linear in current, so the analysis runs at peak power and every drop is scaled by 1.25. The tile's own drop is its sign-off figure, scaled the same way, and is added to the top's drop at that instance.
``make ir-report-cases`` shows the report failing with tiles at 100 mW, without the tile's sign-off report, with an empty activity file, with an activity file whose instances the design lacks, and with an activity simulated on another netlist.

Release 1.5's run (``make signoff`` at commit ``b25334b``) gave, with each tile at its 1.6 GHz figure of 25.19 mW and the spine's cells at 35.8 mW, both at TT in the peak window of the workload at 625 ps, the figures below. Release 1.3's and 1.4's runs gave at most 2.089% (``u_tile7``, VSS) at 1.5 GHz.

.. list-table::
   :header-rows: 1

   * - Instance
     - Rail
     - Top, worst (%)
     - Tile's own (%)
     - Sum at 1.25 times peak (%)
   * - ``u_tile0``
     - VDD
     - 0.803
     - 0.426
     - 1.229
   * - ``u_tile0``
     - VSS
     - 0.952
     - 0.306
     - 1.258
   * - ``u_tile1``
     - VDD
     - 0.766
     - 0.426
     - 1.192
   * - ``u_tile1``
     - VSS
     - 0.664
     - 0.306
     - 0.970
   * - ``u_tile2``
     - VDD
     - 0.719
     - 0.426
     - 1.145
   * - ``u_tile2``
     - VSS
     - 0.650
     - 0.306
     - 0.956
   * - ``u_tile3``
     - VDD
     - 1.017
     - 0.426
     - 1.443
   * - ``u_tile3``
     - VSS
     - 0.657
     - 0.306
     - 0.963
   * - ``u_tile4``
     - VDD
     - 1.847
     - 0.426
     - 2.273
   * - ``u_tile4``
     - VSS
     - 1.531
     - 0.306
     - 1.838
   * - ``u_tile5``
     - VDD
     - 1.366
     - 0.426
     - 1.792
   * - ``u_tile5``
     - VSS
     - 1.536
     - 0.306
     - 1.842
   * - ``u_tile6``
     - VDD
     - 1.333
     - 0.426
     - 1.760
   * - ``u_tile6``
     - VSS
     - 1.481
     - 0.306
     - 1.787
   * - ``u_tile7``
     - VDD
     - 1.361
     - 0.426
     - 1.787
   * - ``u_tile7``
     - VSS
     - 1.916
     - 0.306
     - 2.222
   * - spine
     - VDD
     - 1.974
     - -
     - 1.974
   * - spine
     - VSS
     - 1.826
     - -
     - 1.826

Every row is within the 3% per rail. The worst is ``u_tile4`` on VDD at 2.273%, at the die's south-east corner. Release 1.4's worst at 1.5 GHz was ``u_tile7`` on VSS at 2.089%, and the plan had estimated 2.23% at 1.6 GHz from it.
The committed excerpt of the report is ``runs/ir_instances.txt``.

The worst drops lie along the die's east edge, most at its corners. The last bump column stands 50 um from that edge, and the first 25 um from the west edge.
Sign-off's own ir check of the top, fed at the strap crossings under the bumps with each tile at its own run's power, read 0.95% on VDD and 1.02% on VSS at peak power in the release-1.3 run and on the changed top in release 1.4's, both in the east edge strip (beside ``u_tile6`` and ``u_tile7``), and at most 1.06% at 1.5 GHz and 1.13% at 1.6 GHz in release 1.5's, against the top's share of 1.9%.
An earlier grid with M5 and M6 at a 10.8 um pitch dropped 2.7% at the plan's 27 mW a tile, nearly all of it in the rails on their way to the M5 straps, which set the M5 pitch at 2.16 um.

Row outline
~~~~~~~~~~~

``make OUTLINE=rows ir-report`` runs the same analysis on the row top, at 1.25 times peak power at 1.5 GHz, the row outline's only grade.
At commit ``43e70bf`` it read the routed top and bump map of run top-r6, with each tile at the 23.53 mW of the ``cfg_tile_rows`` sign-off of tile-r1 and its own drop from that sign-off, and the spine's cells at 32.7 mW from the workload's peak window (765 to 4,387 ns at 666.67 ps, 100% of 145,792 pins annotated).
All 18 rows pass. The table sets each figure beside the plan's estimate (specification, Row outline, IR per instance), and the committed excerpt of the report is ``runs/ir_instances_rows.txt``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Rail
     - Estimate (%)
     - Top, worst (%)
     - Tile's own (%)
     - Sum at 1.25 times peak (%)
   * - ``u_tile0``
     - VDD
     - 1.15
     - 0.662
     - 0.341
     - 1.002
   * - ``u_tile0``
     - VSS
     - 1.18
     - 0.838
     - 0.332
     - 1.170
   * - ``u_tile1``
     - VDD
     - 1.12
     - 0.643
     - 0.341
     - 0.984
   * - ``u_tile1``
     - VSS
     - 0.91
     - 0.635
     - 0.332
     - 0.967
   * - ``u_tile2``
     - VDD
     - 1.07
     - 0.666
     - 0.341
     - 1.007
   * - ``u_tile2``
     - VSS
     - 0.90
     - 0.578
     - 0.332
     - 0.910
   * - ``u_tile3``
     - VDD
     - 1.35
     - 0.873
     - 0.341
     - 1.213
   * - ``u_tile3``
     - VSS
     - 0.90
     - 0.612
     - 0.332
     - 0.945
   * - ``u_tile4``
     - VDD
     - 1.20
     - 0.689
     - 0.341
     - 1.029
   * - ``u_tile4``
     - VSS
     - 1.23
     - 0.968
     - 0.332
     - 1.300
   * - ``u_tile5``
     - VDD
     - 1.17
     - 0.645
     - 0.341
     - 0.985
   * - ``u_tile5``
     - VSS
     - 0.96
     - 0.734
     - 0.332
     - 1.066
   * - ``u_tile6``
     - VDD
     - 1.12
     - 0.686
     - 0.341
     - 1.027
   * - ``u_tile6``
     - VSS
     - 0.95
     - 0.699
     - 0.332
     - 1.031
   * - ``u_tile7``
     - VDD
     - 1.40
     - 0.879
     - 0.341
     - 1.219
   * - ``u_tile7``
     - VSS
     - 0.95
     - 0.699
     - 0.332
     - 1.031
   * - ``spine``
     - VDD
     - below 1.85
     - 1.146
     - -
     - 1.146
   * - ``spine``
     - VSS
     - below 1.85
     - 1.178
     - -
     - 1.178

The worst is ``u_tile4`` on VSS at 1.300%, at the die's north-west corner, against an estimate of 1.23%.
Tiles 3 and 7 in the east column reach 1.213% and 1.219% on VDD, under their estimates of 1.35% and 1.40%, and the stacks outline's worst was 2.273% at 1.6 GHz.
The tile's own drop differs from what the plan took (0.341% and 0.332% against 0.426% and 0.306%). On VDD every tile comes out 0.06 to 0.19 points under its estimate, and on VSS every tile lies within 0.01 points under to 0.11 points over its estimate.
In run top-r5 tiles 3 and 7 dropped up to 1.577% on VDD and 1.376% on VSS, at x = 493.0 um near the tiles' east edge. In top-r6 the straps of the wider strip east of the tiles feed that edge, and the two tiles' worst points lie at x = 487.7 um (VDD) and 418.9 um (VSS).
The spine's cells drop at most 1.178% (VSS, at the west end of the north strip) and 1.146% on VDD (at the east end of the south strip), under the stacks top's 1.85% at 1.5 GHz.
