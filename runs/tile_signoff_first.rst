Tile: first whole sign-off run, and its grid
============================================

The first whole ``signoff run signoff/cfg_tile.toml`` was made on the layout of commit ``d72127c`` (run tile-2's flow, rebuilt from a clean checkout).
It ended in SIGNOFF FAIL with 23 checks passed, among them slack (30 items, both modes, SS, TT and FF), clocks, electrical, routing, DRC, LVS, gate-level simulation, coverage, mutants, crossings and power.

.. code-block:: text

   FAIL  equiv        3 of 5 items passed
         fail registers: 11891 of 11891 registers' next states differ from the synthesised netlist
         note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
   FAIL  rtl          3 of 5 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.51 % (at most 0.5), 3.57 mV at clkbuf_leaf_153_clk (20.25, 14.58)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for cfg_tile: run once with --record, and commit it

* equiv and rtl compared the scan-stitched layout with netlists that have no scan. Both configurations now list the scan ports and ``scan_en`` under ``[[inserted]]``, so the comparison runs in functional mode.
* ir: the worst drop sat on the M1 and M2 rails halfway between two M5 straps, 2.7 um from each. The M5 straps now repeat every 2.7 um instead of 5.4 um.
* record waits for the first whole run that is meant to be recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 pitch
     - Sign-off drop (worst rail)
     - Tile power (TT, peak window)
     - Final WNS / hold (ps)
     - Utilization
   * - tile-2
     - 5.4 um
     - 0.51%
     - 
     - 0.0 / 5.2
     - 64.0%
   * - tile-3
     - 2.7 um
     - 0.25%
     - 42.7 mW
     - 12.1 / 8.3
     - 63.6%

tile-3's figures come from ``signoff run signoff/cfg_tile.toml --only power,ir`` at commit ``5ae4f3b``.
The tile's power in the peak window is 42.7 mW at TT, against the plan's estimate of about 27 mW, so the top's grid must be judged again at the measured figure.
The new tile views moved the top's routed setup from +5.5 ps to -9.1 ps (run top-4, four paths into the skid buffer after the routed ECO round, +9.1 ps after detailed routing, +44.2 ps at placement). That miss stands in the pending list.
Not run on tile-3: the whole sign-off run.

Recorded runs
-------------

The tile's whole run on tile-3's layout at commit ``82d90c5`` gave SIGNOFF PASS with 26 checks passed, and was recorded in ``runs/signoff.csv``.
Flat timing then changed the tile's PE budgets (``flat_timing_first.rst``), and each new layout had a whole run of its own:

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Verdict
     - Setup / hold (ps)
     - Power (mW)
     - Own drop
   * - tile-3
     - ``82d90c5``
     - PASS
     - +13.4 / +7.4
     - 42.67
     - 0.25%
   * - tile-4
     - ``0a83db9``
     - PASS
     - +0.6 / +1.4
     - 43.08
     - 
   * - tile-5
     - ``50391dc``
     - FAIL, slack: ``shift`` FF hold -2.0 ps on ``pe_write_ready``
     - 
     - 
     - 
   * - tile-5
     - ``715ca2b``
     - PASS, recorded
     - +2.7 / +4.7
     - 42.96
     - 0.26%

The run at ``50391dc`` stopped after its slack check: the tile's ``shift`` constraints still let ``pe_write_ready`` change 25 ps ahead of the tile's registers, while the flow and ``func`` had moved to 10 ps, so the tile had no hold padding for ``shift``. The ``shift`` constraints now take -10 ps for that port as well (timing note, Tile budgets), and the same layout passed.
