Spare cells: layout trials
==========================

Release 1.3 adds spare groups to both levels and a metal revision to the top (specification, Spare cells).
This record gives the layout trials that led to the spares stage of both flows and the change to the top's placement that came with it.
Slack is the flow's own at the end of its ECO stage, SS setup and FF hold; sign-off slack is from ``signoff run --only slack``.
Area is the placed standard-cell area without fill, at the top without the eight tiles.

Tile
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup / hold, flow (ps)
     - Utilization
     - Area (um2)
   * - tile-11
     - ``89a1f85``
     - release 1.2's tile
     - 10.1 / 4.9
     - 64.66%
     - 6,069
   * - tile-12
     - not committed
     - 32 groups of the first plan (plain flops, clock tied low) put on the legal placement by a stage of their own
     - 10.0 / 5.3
     - 65.52%
     - 6,151
   * - tile-13
     - not committed
     - the reviewed groups (scan flops on ``clk``, a high tie) put in after the first global placement and held through the timing-driven placement
     - 10.1 / 4.5
     - 65.05%
     - 6,106
   * - tile-14
     - ``f051bae``
     - the reviewed groups on the legal placement, each flop linked into the nearest chain
     - 10.0 / 3.9
     - 65.15%
     - 6,115

   * - tile-15
     - ``a23dea2``
     - each spare flop joins the nearest chain still short of the balanced length
     - 10.1 / 4.0
     - 65.20%
     - 6,120

   * - tile-16
     - ``9ad4671``, release 1.3 (unchanged at ``71d1e83``)
     - each spare flop takes the nearest scan flop's enable, and the stage repairs its new nets
     - 10.2 / 5.1
     - 65.61%
     - 6,159

In tile-14 the legalizer moved no cell more than 1.5 um to fit the groups in, and the chains came to 373 or 374 flops; in tile-15 they hold 372 to 374.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup after placement, after the tree (ps)
     - Setup / hold, flow (ps)
     - Area (um2)
   * - top-26
     - ``3755d8a``
     - release 1.2's top
     - -1.0, not read
     - 4.5 / 3.9
     - 5,149
   * - top-27
     - not committed
     - the first plan's groups on the legal placement, the revision ties
     - not read
     - stopped in global route
     - not read
   * - top-28
     - not committed
     - four placements only (a to d), below
     - see below
     - not routed
     - not read
   * - top-29
     - not committed
     - port buffers held level with their ports through the timing-driven placement, the first plan's groups
     - 22.0, -4.7
     - 11.8 / 4.1
     - 5,357
   * - top-30
     - not committed
     - the reviewed groups put in after the first global placement, the second flop of every south band group on the register clock
     - 11.0, -28.2
     - -11.4 / 4.1
     - 5,225
   * - top-31
     - not committed
     - the register clock only in the six groups by the register block
     - 0.7, -42.7
     - -5.1 / 5.7
     - 5,411
   * - top-32
     - not committed
     - the spare flops off the tree builder, joined to the nearest leaf after the tree
     - 0.7, -28.1
     - -2.3 / 5.2
     - 5,188
   * - top-33
     - ``bf8ee10``
     - the reviewed groups on the legal placement by the spares stage, flops linked into the chains
     - 21.8, 0.0
     - 4.1 / 4.3
     - 4,955
   * - top-34
     - ``a23dea2``
     - each spare flop joins the nearest chain still short of the balanced length
     - not read
     - -0.6 / 6.4
     - 5,330
   * - top-35
     - ``6a38671``
     - one delay cell on each leaf net of the transmitters
     - 16.7, 1.5
     - 11.9 / 4.2
     - 5,268

* top-27. Global routing stopped (GRT-0116) with 10.1% of the die over capacity, the tightest gcell at 1,685% at (2.3, 303.2) um in the west edge strip. The placement's wire had grown from 418,253 um (top-26) to 660,876 um before the spares went in.
* top-28. Four placements show where the wire came from. The legalized wire was 648,109 um with the new netlist and release 1.2's tile views (a), 416,174 um with release 1.2's netlist and the new views (b), and 672,136 um with the new netlist less the eight open revision ties (c). So the change of the register block's read logic alone tipped the timing-driven placement, and the PE data nets alone went from 2,936 um to 83,130 um of wire: the port buffers had gathered along the strips and the legalizer spread them far from their pins. Held level with their ports through the timing-driven placement (d), the buffers gave 418,694 um and +22.0 ps of setup after placement.
* top-30 to top-32. Groups put in before the timing-driven placement, as obstacles, moved the setup after placement from +22.0 to +11.0 and +0.7 ps from one trial to the next. With the spare flops kept off the tree builder (top-32) the tree cost 14 ps less than in top-31 on the same placement, but the route still missed on the paths from the skid buffer's head to the transmitters' credit counters.
* top-33. On the legal placement the groups move no cell more than 1.0 um, the placement is top-29's, and the top closes in the flow. The spare flops join a leaf of their own clock at most 50.4 um from its register. Sign-off read +7.9 ps of setup and +5.4 ps of hold (``--only structure,placement,electrical,slack``), and flat timing +4.1 / +5.9 ps.

   * - top-36
     - ``9ad4671``
     - each spare flop takes the nearest scan flop's enable, and the stage repairs its new nets
     - not read
     - 9.3 / 5.6
     - 5,195
   * - top-37
     - ``71d1e83``, release 1.3
     - the transmitters' delay cells ``BUFx12f``, only on leaves that stay within 15 ps after the mean arrival
     - not read, 0.1
     - 7.9 / 4.7
     - 5,254

* top-33's floorplan check failed the chain balance: the northern spares had all joined the last chain, which grew to 395 flops against 363 to 370 for the others.
* top-34. With the chains balanced (366 to 370 flops), the ECO stalled at -2.7 ps and its swaps for setup ended at -0.6 ps, on the path from ``u_skid.head_data`` through the write check to ``u_transmitter7.link_data``. The launching register was clocked at 538.7 ps and the capturing one at 458.5 ps, with 28.9 ps of common path, as in release 1.2 (553.6 and 475.3 ps in top-26). The paths out of the transmitters had 28.9 ps of setup to spare, and those into them 39.4 ps of hold at FF.
* top-35. One ``BUFx4`` LVT cell on each of the 70 leaf nets of the transmitters' registers. The top then met setup by 11.9 ps and hold by 4.2 ps in the flow.

* top-36. Sign-off's electrical check on top-35 found 17 pins over the 320 ps transition limit, the worst 0.67 ns at the ``SE`` pins of ``spare_g47``'s flops in the north of the spine, which had taken the scan enable net of their chain predecessor, up to 60 um away. The spare flops now take the enable of the nearest scan flop, and the spares stage repairs the nets it made (91 buffers on 21 nets at the top) before legalizing. Sign-off read +3.1 ps of setup and +8.5 ps of hold (``--only slack,electrical``), the worst setup on the input ``pe_write_ready[25]`` into tile 3.
* top-37. The first ``make signoff`` of release 1.3, from a clean clone of ``d783e1d`` with top-36, failed two steps: sign-off's clocks check (``port_skew/func/SS/clk: 0.035362 ns (at most 0.033333), u_transmitter7.link_data[63]$_DFFE_PP_/CLK at 0.563, mean 0.5276; 4 of 1164 port registers over``) and the layout check's clock transition (88.3 ps at SS at the transmitters, behind the ``BUFx4`` delay cells). Every other check passed. The delay cells are now ``BUFx12f`` and go only on leaves whose latest register stays within 15 ps after the mean arrival, 5 of 71. Sign-off reads +6.3 ps of setup and +2.4 ps of hold (``--only slack,electrical``), flat timing +8.8 / +3.8 ps, and the clock transition is at most 54.6 ps. This is release 1.3's top.

The spares stage at the top puts 48 groups along the spine and 22 in the edge strips (1,066 cells, 120.7 um2), six of them with a flop on the register clock.
