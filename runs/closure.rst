Closure: one make signoff from a clean checkout
===============================================

These runs took the design from two sign-off runs at two commits to one ``make signoff`` that rebuilds and signs off both levels from an empty build folder.

Outline and thread count
------------------------

The outline is now a goal of the limits: at most 12,300 um2 for the tile and 135,300 um2 for the top.
The tile's floorplan script derived its die from the synthesized area, so any netlist change would have moved it.
It now holds the frozen 90.504 x 135.756 um and stops if the derivation on the current netlist asks for a wider die (Tile floorplan, Size).
On the netlist of run tile-5 the derivation gives the same width, and the relaid tile was identical to tile-5, byte for byte in its DEF, netlist and views.

The Makefile defaulted to 8 threads while CI and every recorded layout ran at 4.
Every rule now runs at 4, and a thread count given on the command line is ignored with a warning.

Rehearsal from a clean clone
----------------------------

``make signoff`` ran first from a clean clone at commit ``6741c53``, before the changes to the peak workload and the power window below.
Synthesis, both layouts, the tile's views and the hand-off views took 308 s, and the layouts came out identical to tile-5 and top-15 (same DEF sums), so the layouts repeat from a clean checkout at 4 threads.
The tile's whole sign-off passed in 531 s and renewed no figure of ``runs/signoff.csv``.

Hold padding on the tile's link inputs (tile-6, top-16)
-------------------------------------------------------

The tile's setup is bound by ``link_data`` into ``u_ingress.in_data``: 400 ps of the period lie outside, and each path carries an input buffer and five ``BUFx2`` hold buffers, 145 ps at SS.
The flow reads 20.8 ps of hold slack at FF on these paths (sign-off 28 ps, since its reference register is later), so one buffer of 11.7 ps at FF could go.
The buffers go in at the clock tree stage, on placement estimates.

We moved the top's hold trim into the shared library and ran it in the tile's ECO on the routed tile, under a setup margin of 10 ps, leaving 6 ps of hold and counting 12 ps a buffer.
At global route the trim found nothing, since the estimates there still read the paths short of 18 ps of hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile setup / hold, flow (ps)
     - Top setup / hold, flow (ps)
     - Hold buffers taken out
   * - tile-5, top-15 (signed off)
     - +0.3 / +6.8
     - +8.1 / +4.7
     - none
   * - tile-6, top-16 (trial)
     - +2.8 / +6.8
     - +3.4 / +6.1
     - 47 and 21 in two ECO rounds

The tile gained 2.5 ps: the other link bits held under 18 ps of hold, so the 12 ps steps left them their five buffers.
The top laid out on the new views lost 4.7 ps, on its own ``cm_rsp_data`` inputs into ``u_skid.head_data`` and on a ``pe_write_ready`` feed-through, paths that the tile's change does not touch.
The top's layout moves by a few picoseconds on any change of the tile's views, so the trial gives no net margin, and it was not carried.
A finer step needs a delay cell smaller than ``BUFx2``, and the flow's dont-use list bars the kit's narrow ``*xp*`` cells, its hold buffers among them.

Peak workload and the power window
----------------------------------

The statement of work's peak workload complements the data at every write.
The bench's peak window complemented 75% of successive writes at a port, because the reloads left the round-robin pointers of ports 1, 4 and 7 of each tile on another lane than the other five ports, and a full-mask image keeps that difference.
An alignment image of one full-mask reference per tile, which every port takes alone from the same lane, now puts all eight arbiters of a tile on one lane before the probe and peak images, with no change to the design.
The bench prints the fraction as a figure and fails on any pair that does not complement (verification note, Workload).

Sign-off's power check had averaged over the whole workload run, since the configurations named no window, so the recorded 42.96 mW was not the peak window's figure.
Both configurations now judge power and drop from ``peak_start_ns`` to ``peak_end_ns``.
The tile's figures at TT, each from a sign-off power run on the routed tile-5:

.. list-table::
   :header-rows: 1

   * - Bench
     - Averaged over
     - Complemented
     - Tile power (mW)
     - Tile's own drop, VDD / VSS
   * - before
     - whole run
     - 75%
     - 42.96
     - 0.263% / 0.254%
   * - before
     - peak window
     - 75%
     - 45.81
     - 0.275% / 0.261%
   * - after
     - whole run
     - 100%
     - 43.45
     - not run
   * - after
     - peak window
     - 100%
     - 46.77
     - 0.275% / 0.261%

The alignment image moves the window from 704 to 4,326 ns to 763 to 4,385 ns, and keeps its 5,432 cycles at 0.9938 writes per port and cycle.

Spine activity in the per-instance IR report
--------------------------------------------

The per-instance report costed the spine's cells at a vectorless input activity of 0.5, and took each tile's power from a typed figure.
``make ir-activity`` now simulates the top's routed netlist (tiles as RTL) through the workload and writes the toggles and time high of every pin of the top's cells in the peak window, and the grid analysis reads them with no default activity.
All 116,817 pins are annotated. Each tile now draws the power of the tile's own sign-off report.
On top-15, with the tile at the old 42.96 mW, the spine drew 25.7 mW at the peak window's activity, against 60.9 mW at 0.5:

.. list-table::
   :header-rows: 1

   * - Row
     - Sum at 0.5 activity
     - Sum at peak activity
   * - ``u_tile7`` VSS (worst tile)
     - 1.757%
     - 1.838%
   * - ``u_tile0`` VDD (worst tile, VDD)
     - 1.466%
     - 1.285%
   * - spine VDD
     - 1.441%
     - 0.900%
   * - spine VSS
     - 1.516%
     - 1.362%

Less power in the spine in total, yet most tile rows rose by up to 0.1 points, and the worst spine points moved from the middle of the spine to cells at the west die edge.
The likely cause is that the port buffers in the edge strips switch more in the peak than an even 0.5 suggests, which was not checked cell by cell.

The closure run
---------------

``make signoff`` ran from a clean clone at commit ``a877f31`` with an empty build folder and passed every step in 2,293 s (``runs/make_signoff.rst``).
The layouts came out identical to tile-5 and top-15 again, so timing, area and the outline are unchanged, and ``runs/signoff.csv`` was renewed by ``--record`` from its two sign-off runs.
What moved is power and drop, from the full-complement peak image judged in its window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile-5, top-15 records)
     - Closure run
   * - Tile power at TT
     - 42.96 mW (whole run)
     - 46.77 mW (peak window)
   * - Cluster power at TT
     - 366.8 mW
     - 399.7 mW
   * - Tile's own drop, sign-off
     - 0.26%
     - 0.27%
   * - Top's drop, sign-off
     - 1.40%
     - 1.53% (VDD at ``u_tile3``)
   * - Per-instance drop at 1.25 times peak, worst
     - 1.76% (``u_tile7`` VSS, spine at 0.5 activity)
     - 1.97% (``u_tile7`` VSS)
   * - Peak complement fraction
     - 0.75
     - 1.00
   * - Setup / hold, tile
     - +2.7 / +4.7 ps
     - +2.7 / +4.7 ps
   * - Setup / hold, top
     - +9.1 / +3.0 ps
     - +9.1 / +3.0 ps
   * - Flat timing, setup / hold
     - +13.1 / +7.1 ps
     - +13.1 / +7.1 ps
   * - Registers at the top's ports from their mean
     - 29.0 ps
     - 29.0 ps

The record's excerpts were written again from the run's own logs by the generator of the landing, which shows the layout steps rather than synthesis estimates in the build excerpt.
