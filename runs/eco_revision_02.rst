Metal revision 0x02 on release 1.3's top
========================================

Metal revision 0x02 refuses a ``DESC_PUSH`` whose ``DESC_BEATS`` is below 10 and reads ``ID`` as ``32'h4346_4702`` (specification, Metal revision 0x02).
It is made on release 1.3's routed top by ``eco/cfg_top_eco.tcl``, which ``make eco-layout`` runs on a copy of ``build/cfg_top/flow/final.odb`` and ``final.spef``.
The figures below are from the script's run in the working build on release 1.3's layouts (top-37 with tile-16, identical DEF for DEF to the release run), at 4 threads. A second run from the same files gave the same DEF, netlist and SPEF, byte for byte, and the runs in CI's clean checkout and in release 1.4's ``make signoff`` (commit ``b595e67``) gave the same DEF again, with the same log lines.

The script finds every object by query and by name, and stops if one is not what the plan expects:

* the zero test, as the one gate that reads ``desc_beats[3:0]`` together (through buffers where the flow put them): ``_21118_`` (``AND5x1``), whose fifth input comes from ``_21117_``, the ``AND4x1`` of bits 7:4;
* bits 1, 2 and 3 in true polarity, as the one inverter on each bit: ``_21342_`` (``_06433_``), ``_21344_`` (``_06435_``), ``_21346_`` (``_06437_``);
* the spare, as the unused ``OAI21x1`` with the least total distance to those four gates: ``spare_g00_OAI21x1_0`` of group ``g00``, 13.1 um from ``_21118_`` and 53.6 um from the four together;
* the revision ties, by name, with ``ID[7:0]`` read from their loads before (0x01) and after (0x02).

Changed connections
-------------------

The script writes the list (``eco/cfg_top_connections.csv``, held equal to the built one by sign-off's rebuilt check):

.. list-table::
   :header-rows: 1

   * - Pin
     - Net before
     - Net after
   * - ``spare_g00_OAI21x1_0/A1``
     - ``spare_g00_TIELOx1_1_net``
     - ``_06433_`` (bit 1)
   * - ``spare_g00_OAI21x1_0/A2``
     - ``spare_g00_TIELOx1_1_net``
     - ``_06435_`` (bit 2)
   * - ``spare_g00_OAI21x1_0/B``
     - ``spare_g00_TIELOx1_1_net``
     - ``_06437_`` (bit 3)
   * - ``spare_g00_OAI21x1_0/Y``
     - open
     - ``eco_desc_beats_3_0_below_10``
   * - ``_21118_/B``, ``/C``, ``/D``, ``/E``
     - ``_00118_``, ``_00117_``, ``_00115_``, ``net12736`` (bits 3, 2, 0, 1 inverted)
     - ``eco_desc_beats_3_0_below_10``
   * - ``g_bit[0].u_high/H``, ``g_bit[0].u_low/L``
     - ``_06686_`` (``ID[0]``), ``u_revision._01_`` (open)
     - ``u_revision._01_``, ``_06686_``
   * - ``g_bit[1].u_low/L``, ``g_bit[1].u_high/H``
     - ``_06699_`` (``ID[1]``), ``u_revision._04_`` (open)
     - ``u_revision._04_``, ``_06699_``

Route
-----

The route is ``global_route -start_incremental``, the edit, ``odb::dbWire_destroy`` on each touched net that had a wire, ``global_route -end_incremental`` and ``detailed_route`` on the flow's signal layers (M2 to M7). No placement command runs and the fill stays.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
     - Plan's estimate of new wire (um)
   * - ``eco_desc_beats_3_0_below_10``
     - new
     - 13.14
     - 13
   * - ``_06433_``
     - 3.82
     - 19.54
     - 15
   * - ``_06435_``
     - 6.28
     - 19.60
     - 13
   * - ``_06437_``
     - 9.93
     - 22.41
     - 12
   * - ``_00115_``, ``_00117_``, ``_00118_``, ``net12736``
     - 11.42, 11.78, 7.15, 19.76
     - 11.95, 11.76, 6.79, 19.82
     - none
   * - ``spare_g00_TIELOx1_1_net``
     - 6.53
     - 6.26
     - none
   * - ``_06686_``, ``_06699_``
     - 0.43, 0.27
     - 0.27, 0.54
     - under 1

The edited nets gain 54.7 um of wire, from 77.4 to 132.1 um. Detailed routing took 1.0 s with 0 violations, ``check_drc`` found 0 and ``check_antennas`` 0, and every touched net is routed.
The register nets were rerouted whole, so ``_00115_`` came out 0.5 um longer although it lost a pin.
The GDS of the changed top differs from release 1.3's in the top's own shapes on M2 to M7 (36, 49, 35, 25, 6 and 1 shapes) and in 162 via placements, and in nothing else (``make eco-gds-layers``). The LEF of the hand-off views is the same file.

Timing
------

From the layout tool's own extraction of the changed top, with the flow's constraints (20 ps setup and 8 ps hold uncertainty, 5% derate):

.. list-table::
   :header-rows: 1

   * - Where
     - Before
     - After
   * - Worst path through ``_21118_``, setup at SS (``desc_beats[1]`` to ``entry0[30]``, ``axi_clk``)
     - 556.7 ps
     - 495.0 ps
   * - Worst path through ``_21118_``, hold at FF (``desc_beats[7]`` to ``s_axi_bresp[1]``)
     - 101.1 ps
     - 114.8 ps
   * - Loads of the rerouted nets (26 pins), worst setup
     - 216.1 ps
     - 219.8 ps
   * - Loads of the rerouted nets, worst hold (``desc_address[6]/SI``, shift)
     - 35.6 ps
     - 34.8 ps
   * - The top, worst setup at SS and hold at FF
     - +7.9 / +4.7 ps
     - +7.9 / +4.7 ps

The change costs the new path 61.7 ps at SS, against the plan's 100 ps, and the only scan input among the touched loads loses 0.8 ps of hold, against the plan's 1 ps.
Flat timing of the changed top with its eight tiles gives the figures of release 1.3 (setup +8.8 ps, hold +3.8 ps, every case and corner passing).

Frozen check
------------

``signoff run signoff/cfg_top_eco.toml --only frozen`` against release 1.3's final top DEF, with keep ``base_layers``, ``placement``, ``pins``, ``outline`` and ``clock_tree``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 58 s
           pass base_layers: 0 changes
           pass placement: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11

The eleven rerouted nets are the plan's count, and the goals of the configuration hold ``nets_rerouted`` to it and the four cell counts to 0.

In release 1.4's run
--------------------

``make signoff`` at commit ``b595e67`` (``runs/make_signoff.rst``) made the change on the top that it had just rebuilt and signed it off whole as ``cfg_top_eco``: SIGNOFF PASS, 31 checks passed.
Its frozen check gave the figures above (5 of 5 items, ``nets_rerouted`` 11 against the goal's 11), ``equiv`` proved the changed netlist equal to the patched RTL synthesized again (6 of 6 items), and ``rtl`` compared it with the patched RTL (7 of 7 items, 84 of 21,540 points, the CRC's state, resting on 20,000 random cycles, against 88 for release 1.3's top).
Sign-off's slack of the changed top is that of release 1.3's top: setup +6.3 ps at SS (``pe_write_ready[25]`` into tile 3) and hold +2.4 ps in ``shift`` at FF (``cm_rsp_data[281]`` into the skid buffer), and none of the paths that the change touched comes near them.
