Metal-only ECO trial at both levels
===================================

On release 1.5's base
---------------------

The new base (layouts closed at 625 ps, tile-a3 and top-a4) took the trial again in a CI run from a clean clone of commit ``b25334b``, with an empty HOME.
The top's trial now moves ``ID`` bit 2, since bit 1 already sits on its high tie in revision 0x02, so ``ID[7:0]`` reads 0x06 on the copy.
The tile's register of the trial kept its place and name, and the nearest group with a free inverter pair is now ``spare_g12``, 9.4 um away.
The lines of that run:

.. code-block:: text

   eco-trial: before, worst setup 11.2 ps at slow, worst hold 8.0 ps at fast
   eco-trial: g_port[3].u_port.queue_word0[20]$_DFF_P_, D on _13935_, spare_g12 9.4 um away
   eco-trial: before, setup 69.6 ps, hold 36.5 ps at g_port[3].u_port.queue_word0[20]$_DFF_P_/D
   eco-trial: spare_g12_INVx2_0 and spare_g12_INVx2_1 between _13935_ and D
   eco-trial: after, setup 39.2 ps, hold 48.1 ps at g_port[3].u_port.queue_word0[20]$_DFF_P_/D
   eco-trial: after, worst setup 11.2 ps at slow, worst hold 8.0 ps at fast
   eco-trial-cfg_tile: session took 11 s
   eco-trial: before, worst setup 12.4 ps at slow, worst hold 4.2 ps at fast
   eco-trial: ID[7:0] from 0x02 to 0x06, bit 2 on u_registers.u_revision.g_bit[2].u_high
   eco-trial: after, worst setup 12.4 ps at slow, worst hold 4.2 ps at fast
   eco-trial-cfg_top: session took 11 s
   eco-trial-cfg_tile: the trial passes the frozen check
   eco-trial-cfg_tile: the moved spare fails the frozen check, as it must
   eco-trial-cfg_top: the trial passes the frozen check

On the row outline
------------------

``make OUTLINE=rows eco-trial`` makes the same two changes on the row outline's layouts (runs tile-r1 and top-r6, specification, Row outline), in ``build/rows/eco_trial``.
The figures are from the CI run from a clean clone of commit ``203dbbb``, with an empty HOME, which passed in 1,044 s; its layouts are those of release 1.6's candidate ``545cdec``, DEF for DEF.
The row tile's nearest group with a free inverter pair is ``spare_g27``, 13.2 um from the register, so the new nets are longer than on the stacks tile and the register's setup at the flow's 625 ps falls from 65.4 to 17.3 ps, which makes it the tile's worst path in that session (20.0 ps before the change).
The lines of that run:

.. code-block:: text

   eco-trial: before, worst setup 20.0 ps at slow, worst hold 8.7 ps at fast
   eco-trial: g_port[3].u_port.queue_word0[20]$_DFF_P_, D on _13935_, spare_g27 13.2 um away
   eco-trial: before, setup 65.4 ps, hold 36.9 ps at g_port[3].u_port.queue_word0[20]$_DFF_P_/D
   eco-trial: spare_g27_INVx2_0 and spare_g27_INVx2_1 between _13935_ and D
   eco-trial: after, setup 17.3 ps, hold 55.1 ps at g_port[3].u_port.queue_word0[20]$_DFF_P_/D
   eco-trial: after, worst setup 17.3 ps at slow, worst hold 8.7 ps at fast
   eco-trial-cfg_tile: session took 14 s
   eco-trial: before, worst setup 20.0 ps at slow, worst hold 8.4 ps at fast
   eco-trial: ID[7:0] from 0x02 to 0x06, bit 2 on u_registers.u_revision.g_bit[2].u_high
   eco-trial: after, worst setup 20.0 ps at slow, worst hold 8.4 ps at fast
   eco-trial-cfg_top: session took 9 s
   eco-trial-cfg_tile: the trial passes the frozen check
   eco-trial-cfg_tile: the moved spare fails the frozen check, as it must
   eco-trial-cfg_top: the trial passes the frozen check

The sections below are release 1.3's record of the same target.

On release 1.3's base
---------------------

Both levels carry spare groups, and the top's ``ID[7:0]`` comes from a pair of ties for each bit (specification, Spare cells).
We tried one change on the spare cells of each level's final layout to show that the base layers take it on metal alone.
The figures below are from ``make eco-trial`` on release 1.3's layouts (commit ``71d1e83``: tile-16 at +10.2 / +5.1 ps in the flow, top-37 at +7.9 / +4.7 ps), in the working build, whose layouts are those of the release run DEF for DEF. On top-36, in the clean clone of ``d783e1d``, the trial gave the same outcome.
The target was first written and run five times on the layouts of ``f051bae`` (tile) and ``8268958`` (top), with the same outcome.

``make eco-trial`` (``scripts/eco_trial.mk``) copies each level's ``final.odb`` and ``final.spef`` into ``build/eco_trial/LEVEL/``, makes the edit and its route in one layout session (``scripts/eco_trial.tcl``), merges the GDS as the flow does, and writes a sign-off configuration for the trial.
That configuration holds the level's limits, its design file, ``[files]`` on the trial's DEF and GDS, the tile's views at the top, and:

.. code-block:: text

   [frozen]
   start = "build/LEVEL/flow/final.def"
   keep = ["base_layers", "placement"]

The frozen check then runs alone (``signoff run build/eco_trial/LEVEL.toml --only frozen --out build/eco_trial/LEVEL_frozen``).
The build's own files are only read.

The changes
-----------

* Tile. Register ``g_port[3].u_port.queue_word0[20]`` takes an inverter pair ahead of its ``D``. Its nearest group is ``spare_g13``, 2.0 um from it. ``D`` leaves net ``_13912_`` for ``spare_g13_INVx2_0``, new net ``eco_pair_0``, ``spare_g13_INVx2_1`` and new net ``eco_pair_1``. The first inverter takes ``_13912_`` in place of its tie net ``spare_g13_TIELOx1_0_net``. The function is unchanged.
* Top. Bit 1 of ``ID`` leaves ``u_registers.u_revision.g_bit[1].u_low`` (``TIELOx1``) for ``g_bit[1].u_high`` (``TIEHIx1``) beside it, and the low tie takes the high one's open net. On this copy ``ID[7:0]`` reads 0x03 instead of 0x01. The bit's net ``_06699_`` feeds one read mux gate (``_21612_``, ``AO221x1``) ahead of ``u_registers.s_axi_rdata[1]``.

The spare cells, the revision ties and the tie nets are dont_touch in the database, so the script clears that on what it edits and sets it again afterwards.
The route is ``global_route -start_incremental``, the edit, ``odb::dbWire_destroy`` on each touched net that had a wire, ``global_route -end_incremental`` and ``detailed_route`` on the flow's layers.
No placement command runs, and the fill stays where it was.
The router needed no option of its own, so the hook file is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Nets edited
     - 4 (``_13912_``, the tie net, 2 new)
     - 1 (``_06699_``)
   * - Wire of the edited nets, before and after (um)
     - ``_13912_`` 2.18 to 5.85, tie net 6.17 to 5.11, new nets 0.50 and 4.30
     - 0.27 to 0.54
   * - Detailed route (s)
     - 0.6
     - 1.1
   * - Router violations, ``check_drc``, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Changed path, setup at SS before and after (ps)
     - 95.6 to 67.1 (at ``D``)
     - 621.6 to 621.3 (at ``_21612_/Y``)
   * - Changed path, hold at FF before and after (ps)
     - 36.3 to 47.4
     - 88.5 to 92.3
   * - Worst setup / hold of the level (ps)
     - 10.2 / 5.1, unchanged
     - 7.9 / 4.7, unchanged
   * - Frozen check
     - PASS, 45 s
     - PASS, 64 s
   * - cells_added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted
     - 4
     - 1
   * - Layout session
     - 5 s
     - 8 s

Slack is the layout tool's own from its extraction of the trial, at the register's ``D`` in the tile and at the read mux output at the top.
The pair costs the tile's path 28.5 ps at SS: two inverters, the driver's larger load on the longer net, less a slightly shorter setup time at the register.
At the top a tie drives no timed path, so the slack is that of the ``axi_clk`` path from the register block through the mux into ``s_axi_rdata[1]``.
The router rerouted only the edited nets (``nets_rerouted`` equals the count of edited nets at both levels), so no neighbour or clock wire moved.
The whole ``make eco-trial`` took about 3.5 minutes, most of it in the three frozen checks.

.. code-block:: text

   eco-trial: g_port[3].u_port.queue_word0[20]$_DFF_P_, D on _13912_, spare_g13 2.0 um away
   eco-trial: spare_g13_INVx2_0 and spare_g13_INVx2_1 between _13912_ and D
   ECO TRIAL level cfg_tile route_s 0.6 drc_route 0 drc_check 0 antennas 0 setup_wns_ps 10.2 hold_wns_ps 5.1
   PASS  frozen       2 of 2 items passed, 45 s
           pass base_layers: 0 changes
           pass placement: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   eco-trial: ID[7:0] from 0x01 to 0x03, bit 1 on u_registers.u_revision.g_bit[1].u_high
   ECO TRIAL level cfg_top route_s 1.1 drc_route 0 drc_check 0 antennas 0 setup_wns_ps 7.9 hold_wns_ps 4.7
   PASS  frozen       2 of 2 items passed, 64 s
           pass base_layers: 0 changes
           pass placement: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The bad case
------------

The tile's target also writes a DEF with one spare that the trial left alone (``spare_g00_INVx2_0``) moved one site east, and requires the frozen check to fail on placement:

.. code-block:: text

   FAIL  frozen       0 of 2 items passed, 44 s
           fail base_layers: 2 changes: spare_g00_INVx2_0 (INVx2_ASAP7_75t_L gone from 8.856 8.37 MX), spare_g00_INVx2_0 (INVx2_ASAP7_75t_L new at 8.91 8.37 MX)
           fail placement: 1 changes: spare_g00_INVx2_0 (was 8.856 8.37 MX, is 8.91 8.37 MX)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=1 nets_rerouted=4

Logic of the trials
-------------------

Outside the make target, on the layouts of ``f051bae`` and ``8268958``, the same configurations were run once with ``keep = ["logic"]``.
The tile's pair passed (``pass logic: 0 changes``), so the frozen check itself sees the function as unchanged.
At the top the check found exactly the revision change:

.. code-block:: text

   fail logic: 1 changes: u_registers.s_axi_rdata[1] (its logic differs from _21612_.Y on)

What failed or was not checked
------------------------------

* The first configuration started from ``final.odb`` and the check could not run: sign-off's OpenROAD refuses the layout tool's database (``Error: incompatible database schema revision 0.139 > 0.129``). The start is therefore the level's ``final.def``, which the final stage writes from the same database.
* Only the frozen check ran on the trials. Sign-off's routing, DRC, LVS, antenna and slack checks were not run, so the DRC and antenna counts above are the router's own and the slack is the flow's extraction.
* The trial GDS files were merged (117 and 188 cells) but not run through the decks.
* No equivalence run was made on the trial netlists. At the top the change lives only on the copy, so there is no patch of ``cfg_revision`` in ``eco/`` and the testbench still expects 0x01.
* A removed fill cell was not tried as a bad case, only the moved spare.
