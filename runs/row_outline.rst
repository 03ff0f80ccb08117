Laying out the row outline
==========================

The layout runs of release 1.6's row outline (specification, Row outline), in order, each on the commit named.
Both levels take the same synthesized netlists as the stacks outline, built again from the same RTL and script in ``build/rows`` (the same sums).
Slack is sign-off's, from ``signoff run CONFIGURATION --only slack,electrical`` on the run's layout, at SS for setup and FF for hold, unless a row says the flow's own.
Every layout ran at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Run
     - Commit
     - Change
     - Result
   * - tile-r1
     - ``588472f``
     - The row tile: 121.824 x 81.216 um, PE and scan pins on the north edge and link pins on the south edge on M3, port blocks held below their pins for the first placement, spare groups in eight columns and four rows. The stacks tile's netlist, flow constraints at 625 ps and stages.
     - Flow: +20.0 ps setup, +8.7 ps hold, no routing violation, utilization 65.13%. Sign-off at 1.5 GHz: setup +57.3 ps, hold +8.1 ps, 23.53 mW.
   * - top-r1
     - ``dc62849`` with the stacks top's flow constraints at 625 ps and the stacks top's spare pitches
     - The row top: the die from the row tile's abstract, the rows MX and R0 beside a 76.032 um spine, bands along the spine, three lines of spares at 16 um through the west band and 24 um beyond, the stacks top's flow constraints.
     - Flow: -8.2 ps setup at 625 ps on ``cm_rsp_data`` into the skid buffer, +1.0 ps hold. Sign-off at 1.5 GHz: setup +35.9 ps, hold -10.1 ps in ``shift`` at FF from ``rst_n`` through the reset bypass into ``u_reset.tile_rst_n[1]``, and -3.9 ps on 119 ``cm_rsp_data`` inputs into the skid buffer's second entry (124 endpoints in all). The floorplan check failed the spare share: 94 groups, 3.18% of the top's cells against 3%.
   * - top-r2
     - ``dc62849``
     - Flow constraints of the row top's own at the 1.5 GHz periods, which also time the reset ports' hold against ``scan_clk`` through the bypass (the stacks flow constraints leave it out, and the stacks layout met it by its placement). Hold margin of the routed top's ECO from 4 to 8 ps. Spares at 24 um along all three lines.
     - Flow: +20.2 ps setup, +8.1 ps hold, no routing violation, 45,458 cells. Sign-off at 1.5 GHz: setup +24.0 ps, hold +6.0 ps. The floorplan check passes, spares at most 24.30 um from a logic cell. A whole sign-off run found no verdict in its placement check: the kit's placement checker stopped with a range error (row index 938 of 299), since the floorplan had taken out every row beside the tiles and in the channels.
   * - top-r3
     - ``d41f510``
     - Every row height keeps a row: the grid stage puts pieces of the removed rows back in the channels between and beside the tiles, after the rails, each under a placement blockage. A first try put them back after the taps but before the grid, and the rails' via stacks then shorted the tiles' M3 pins (2,698 routing violations); it was stopped before the ECO.
     - Flow: +19.9 ps setup, +8.1 ps hold, no routing violation, 48,167 cells, utilization 68.19% of the core. Sign-off at 1.5 GHz: setup +22.5 ps, hold +7.0 ps (``shift`` at FF), and its placement, electrical and grid checks pass. Flat timing: all six sessions pass, ``func`` +19.9 ps setup at SS, ``shift`` and capture +7.9 ps hold at FF. The floorplan check passes 35 items, the layout check's channels read 5.310 and 5.220 um to the spine's rows and 2.016 um between tiles.
   * - top-r4
     - ``974fe23`` without its M6 offset and its rows east of the tiles
     - The core starts one row above the south die edge, since in top-r3 the south strip's first VSS rails, their vias and the M5 strap ends lay up to 0.023 um outside the die.
     - Flow: +20.0 ps setup, +8.0 ps hold, but 2 routing violations (M5 and M6 spacing of VSS at u_tile0's south-east corner): the M6 straps moved up with the core, and the first one now ran along the south row's edge. The CI trial of ``d41f510`` meanwhile failed one check: early sign-off's placement check found 13.6% of the rows over 30 um from a tap, the untapped pieces in the channels of top-r3.
   * - top-r5
     - ``974fe23``
     - The M6 straps keep their heights from the die's south edge, clear of the tiles' edges. In place of the untapped pieces in the channels, the rows beside the tiles and in the channels are cut back to the five sites east of the east tiles, which take only their two end taps, and the channels' placement blockages span the tiles' width alone.
     - Flow: +20.2 ps setup, +8.9 ps hold, no routing violation, 46,057 cells, utilization 68.12% of the core. Early sign-off passes its placement check (2 of 2), and sign-off's placement, slack (+23.7 ps setup, +3.0 ps hold in ``shift`` at FF), electrical, grid, routing and rebuilt checks pass. The layout check failed its grid widths: the strip of five sites between the east tiles and the core's edge, 0.27 um wide, left 52 slivers of M5, M6 and M7 strap (0.024 to 0.123 um), and the grid could not place 16 of its vias there.
   * - top-r6
     - ``43e70bf``
     - The core reaches to four sites from the east die edge, so the strip east of the tiles is 43 sites (2.3 um) wide, as a regular strip of the grid.
     - Flow: +20.0 ps setup, +8.4 ps hold, no routing violation, 44,574 cells, utilization 67.74% of the core. The layout check passes (M5, M6 and M7 straps at their planned widths and pitches), as do the floorplan check (35 items) and early sign-off.

Global route of the spine
-------------------------

The spine's height comes from its horizontal tracks, so top-r1 and top-r2 were judged at global route before detailed routing.
On top-r2's placement the router's first routes overflowed by 348 tracks on 327 gcell edges. After one round of rerouting 23 edges were left: in the west band around the skid buffer and the reader (x from 70 to 96 um), at the west-end pins (x 2.3 um), and at the north tiles' inner pin groups (x about 63 um, y 169.3 um), where the links and the clock come down to the tiles' M3 pins.
None of them lay along the spine beyond the west band, where the six far links run. Eight rounds left no overflow.

::

  Layer         Resource        Demand        Usage (%)
  M4             1258047        260274           20.69%
  M6              807555        161319           19.98%
  Total          8505607        805603            9.47%
  Tightest area (73.0, 160.7) (75.2, 163.0) um: 80% of what detailed routing can fill; 0.0% of the die is above 100%.

The final layout, top-r6, was judged on its route stage's log (the flow's global route, before detailed routing): the first routes overflowed by 492 tracks on 465 gcell edges, one round of rerouting left 18 edges, and seven extra rounds left none.
At the end M4 was 20.74% used and M6 19.63%, and the tightest area was (65.0, 104.9) to (67.3, 107.2) um, in the spine's west part, at 83% of what detailed routing can fill; no part of the die was above 100%.
The route stage does not write the per-round congestion report, so where top-r6's 18 edges lay was not read.

::

  Layer         Resource        Demand        Usage (%)
  M4             1256095        260564           20.74%
  M6              805767        158161           19.63%
  Total          8480891        798510            9.42%
  Tightest area (65.0, 104.9) (67.3, 107.2) um: 83% of what detailed routing can fill; 0.0% of the die is above 100%.

The locations of top-r2's edges come from the router's congestion report of each round (``global_route -congestion_report_iter_step 1`` in a session of its own on top-r2's ``cts.odb``, with the stage's layers and adjustments).
The router writes no map picture of its own. The congestion map of top-r6 (``make OUTLINE=rows congestion-image``: ``doc/images/congestion_rows.png``, ``runs/congestion_rows.txt``) reads the tracks and usage of each gcell and layer from the database that the route stage saved after global routing, made in the working build, whose row top's final DEF has the same sum as that of the release's build of ``545cdec`` (top-r6).
It shows what the overflow reports did: clear of the tiles, the horizontal layers reach 90% on 30 gcells, all in the west band (the most, 20, at x 60 to 80 um and y 100 to 120 um, highest 97.2%), and east of x = 100 um they are 32 to 45% used on average with no gcell at 90%.
The vertical layers reach at most 89.2%. The map counts blockages as taken and divides by the router's full tracks, so its shares are higher than the router's usage figures above.
