Top: first whole sign-off run, and the GDS of the mirrored tiles
================================================================

The first whole ``signoff run signoff/cfg_top.toml`` was made on run top-5, the top with twelve scan chains of its own and the ECO that repairs hold only where it is negative (commit ``82d90c5``), with the tile of run tile-3.
It was stopped during DRC, because LVS had already shown that the GDS was wrong, so it has no verdict.
Before that, 24 checks passed, among them equiv, rtl, bench, coverage, mutants, gatesim, crossings, clocks, electrical, sdc, exceptions, constrained, grid, macros, routing, power and ir, and three failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 26 s
         fail listed: 2 [[allow]] names that match no finding: constant_output s_axi_bresp[0], constant_output s_axi_rresp[0]
   FAIL  slack        34 of 36 items passed, 110 s
         fail hold/shift/TT: -0.005379 ns (at least 0), rst_n to u_reset.u_core_sync.stage1$_DFF_P_/D; 1 of 10526 endpoints miss
         fail hold/shift/FF: -0.009645 ns (at least 0), rst_n to u_reset.u_core_sync.stage1$_DFF_P_/D; 1 of 10526 endpoints miss
   FAIL  lvs          1 of 3 items passed, 327 s
         fail gds/cells: 8 cells differ between the GDS and the database: u_tile4 (cfg_tile) is not at its place in the GDS, ...

The grid analysis at the bumps read 1.39% on VDD and 1.06% on VSS at peak power, with each tile at the 42.67 mW of its own run.

Diagnosis and fixes:

* LVS. The GDS merge gave the reader the tile's LEF by a relative path, which it resolves from the DEF's folder. It found no ``cfg_tile`` macro, made a dummy, and mirrored the four east tiles about their origin instead of their outline, so they lay over the spine (60.3 to 150.8 um instead of 150.8 to 241.3 um). The merge now passes full paths, stops on a missing LEF, and the make rules fail where the reader reports a cell missing from the LEFs. With that, LVS passes (run top-7).
* Structure. The response registers keep their low bit, which is always 0, as a register rather than a constant, so the two outputs are no longer constant and their ``[[allow]]`` entry went.
* Slack in ``shift``. The reset synchronizers' first stages sample the reset ports in test mode as well, although each reset mux then passes the port and leaves the synchronizer's output unread. The shift constraints (and the capture case of flat timing) no longer check hold into those two stages, with that reason written beside the exception.

A second run on top-7 with ``--only slack,exceptions,structure,lvs`` then passed structure and LVS, and read ``func`` SS setup +7.0 ps with every other mode and corner met but ``shift`` FF hold at -2.4 ps, on seven paths from ``cm_rsp_data`` into the skid buffer.
The flow had timed the ports only against ``clk``, while ``shift`` times them against ``scan_clk``, whose mean arrival differs. The flow constraints now add the test controller's budgets against ``scan_clk`` to every port, so that hold is repaired against both clocks.

Not run on these layouts: DRC of the top.

Second whole run
----------------

The second whole run, on top-11 at commit ``f5da1f4`` with the tile of run tile-5, passed 29 checks, DRC (280 of 1,400 windows, 20 minutes), LVS, levels, ir (1.40%) and power (368.6 mW) among them, and failed slack and record:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 86 s
         fail hold/shift/FF: -0.000306 ns (at least 0), cm_rsp_valid to u_reader.head_remaining[13]$_DFFE_PP_/D; 2 of 10524 endpoints miss, by 0.000521 ns in all
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for cfg_top: run once with --record, and commit it

The ECO had repaired hold only where it was negative, and had left these endpoints at +0.6 ps in the flow's own view.
A hold margin of 2 ps in the ECO added nothing there (top-12), because each buffer would have taken more setup at SS than these paths have.
The ECO now swaps LVT cells on such paths to their RVT twins where setup keeps 10 ps, which adds a few picoseconds at both corners on the same wires: six cells, and the flow's hold went from +0.6 to +2.3 ps (top-13).

Top-13 then passed the whole run (SIGNOFF PASS, 30 checks), with setup +7.3 ps and hold +1.1 ps, and was recorded.

Global-route overflow
---------------------

Top-13 still left three gcells one track over their capacity in global routing, in the spine about 129 um from its south end, against a capacity cut of 25% on M2 to M7. Detailed routing was clean, but it started from an overflowing route.
With a cut of 20% (top-14) global routing had no overflow, and the routed setup and hold were +6.4 and +2.9 ps in the flow, but sign-off read ``shift`` hold at FF as -0.16 ps on ``cm_req_ready`` into the reader.
Sign-off reads ``shift`` hold up to 3 ps worse than the flow, whose reference register comes from both corners at once, so the ECO now repairs hold to 4 ps (top-15).

.. list-table::
   :header-rows: 1

   * - Run
     - Capacity cut
     - ECO hold margin
     - Overflow
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Flat setup / hold (ps)
   * - top-13
     - 25%
     - 2 ps
     - 3
     - +8.6 / +2.3
     - +7.3 / +1.1, PASS
     - +13.3 / +4.9
   * - top-14
     - 20%
     - 2 ps
     - 0
     - +6.4 / +2.9
     - hold -0.16
     - +11.4 / +5.4
   * - top-15
     - 20%
     - 4 ps
     - 0
     - +8.1 / +4.7
     - +9.1 / +3.0, PASS
     - +13.1 / +7.1

Top-15 passed the whole run (SIGNOFF PASS, 30 checks, with the tile of run tile-5) and is the recorded one.

