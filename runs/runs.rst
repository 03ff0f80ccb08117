Runs
====

One line for each run that reached a stage worth recording. Slack is the flow's own at the slow corner (setup) and the fast corner (hold), with 5% derates and the constraints' uncertainty. Overflow is global-route overflow, DRC the router's violation count, area the placed standard-cell area without fill (at the top, without the eight tiles).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-1
     - tile
     - ``953a9ce``
     - final
     - -123.3
     - -1,132,774
     - 0.9
     - 0
     - 0
     - 7,515
     - ``tile_first_layout.rst``
   * - tile-2
     - tile
     - ``cfbfb75``
     - final
     - 0.0
     - 0.0
     - 5.2
     - 0
     - 0
     - 7,496
     - ``tile_first_layout.rst``
   * - tile-3
     - tile
     - ``5ae4f3b``
     - final
     - 12.1
     - 0.0
     - 8.3
     - 0
     - 0
     - 7,437
     - ``tile_signoff_first.rst``
   * - top-1
     - top
     - ``cfbfb75``
     - final
     - -502.2
     - -194,923
     - 0.8
     - 0
     - 0
     - 5,225
     - ``top_first_layout.rst``
   * - top-2
     - top
     - ``95beb9b``
     - final
     - -17.1
     - -549
     - 11.1
     - 0
     - 0
     - 4,353
     - ``top_first_layout.rst``
   * - top-3
     - top
     - ``c09823d``
     - final
     - 5.5
     - 0.0
     - 6.3
     - 1
     - 0
     - 4,288
     - ``top_first_layout.rst``
   * - top-4
     - top
     - ``5ae4f3b``
     - final
     - -9.1
     - -14.5
     - 7.2
     - 0
     - 0
     - 4,535
     - ``tile_signoff_first.rst``
   * - tile-4
     - tile
     - ``0a83db9``
     - final
     - 1.5
     - 0.0
     - 3.7
     - 0
     - 0
     - 7,484
     - ``flat_timing_first.rst``
   * - tile-5
     - tile
     - ``50391dc``
     - final
     - 0.3
     - 0.0
     - 6.8
     - 0
     - 0
     - 7,513
     - ``flat_timing_first.rst``
   * - top-5
     - top
     - ``82d90c5``
     - final
     - 15.9
     - 0.0
     - 4.8
     - 8
     - 0
     - 4,390
     - ``top_signoff_first.rst``
   * - top-6
     - top
     - ``0a83db9``
     - final
     - -1,153.4
     - -132,350
     - 4.6
     - 11
     - 0
     - 4,493
     - ``flat_timing_first.rst``
   * - top-7
     - top
     - ``0a83db9``
     - final
     - -2.0
     - -3.7
     - 0.9
     - 16
     - 0
     - 4,511
     - ``top_signoff_first.rst``
   * - top-9
     - top
     - ``d084c0f``
     - final
     - 5.6
     - 0.0
     - 1.8
     - 1
     - 0
     - 4,550
     - ``flat_timing_first.rst``
   * - top-10
     - top
     - ``d084c0f``
     - final
     - -37.2
     - -3,950
     - -131.6
     - 4
     - 0
     - 4,512
     - ``flat_timing_first.rst``
   * - top-11
     - top
     - ``f7de44b``
     - final
     - 8.6
     - 0.0
     - 0.9
     - 3
     - 0
     - 4,732
     - ``flat_timing_first.rst``
   * - top-12
     - top
     - ``f5da1f4``
     - final
     - 8.6
     - 0.0
     - 0.7
     - 3
     - 0
     - 4,737
     - ``top_signoff_first.rst``
   * - top-13
     - top
     - ``fd922e5``
     - final
     - 8.6
     - 0.0
     - 2.3
     - 3
     - 0
     - 4,737
     - ``top_signoff_first.rst``
   * - top-14
     - top
     - ``7f9ad0c``
     - final
     - 6.4
     - 0.0
     - 2.9
     - 0
     - 0
     - 4,390
     - ``top_signoff_first.rst``
   * - top-15
     - top
     - ``9d3c745``
     - final
     - 8.1
     - 0.0
     - 4.7
     - 0
     - 0
     - 4,430
     - ``top_signoff_first.rst``
   * - tile-6
     - tile
     - ``c8b2c56`` and the trial's changes
     - final
     - 2.8
     - 0.0
     - 6.8
     - 0
     - 0
     - 7,509
     - ``closure.rst``
   * - top-16
     - top
     - ``c8b2c56`` and the trial's changes
     - final
     - 3.4
     - 0.0
     - 6.1
     - 0
     - 0
     - 4,769
     - ``closure.rst``
   * - tile-7
     - tile
     - ``4ab00a0``
     - final
     - -7.0
     - -13.0
     - 1.1
     - 0
     - 0
     - 6,136
     - ``power_recovery.rst``
   * - tile-8
     - tile
     - ``dbfb997``
     - final
     - 0.3
     - 0.0
     - 0.5
     - 0
     - 0
     - 6,149
     - ``power_recovery.rst``
   * - tile-9
     - tile
     - ``e1b1165`` with ``ICGx5`` (trial)
     - final
     - 9.5
     - 0.0
     - 4.5
     - 0
     - 0
     - 6,012
     - ``power_recovery.rst``
   * - tile-10
     - tile
     - ``d041a3b``
     - final
     - 0.1
     - 0.0
     - 6.8
     - 0
     - 0
     - 6,069
     - ``power_recovery.rst``
   * - tile-11
     - tile
     - ``89a1f85``
     - final
     - 10.1
     - 0.0
     - 4.9
     - 0
     - 0
     - 6,069
     - ``power_recovery.rst``
   * - tile-12
     - tile
     - not committed
     - final
     - 10.0
     - 0.0
     - 5.3
     - 0
     - 0
     - 6,151
     - ``spares.rst``
   * - tile-13
     - tile
     - not committed
     - final
     - 10.1
     - 0.0
     - 4.5
     - 0
     - 0
     - 6,106
     - ``spares.rst``
   * - tile-14
     - tile
     - ``f051bae``
     - final
     - 10.0
     - 0.0
     - 3.9
     - 0
     - 0
     - 6,115
     - ``spares.rst``
   * - tile-15
     - tile
     - ``a23dea2``
     - final
     - 10.1
     - 0.0
     - 4.0
     - 0
     - 0
     - 6,120
     - ``spares.rst``
   * - tile-16
     - tile
     - ``9ad4671``
     - final
     - 10.2
     - 0.0
     - 5.1
     - 0
     - 0
     - 6,159
     - ``spares.rst``
   * - top-17
     - top
     - ``4ab00a0`` with tile-8's outline
     - final
     - 4.6
     - 0.0
     - 5.0
     - 0
     - 3,648
     - not kept
     - ``power_recovery.rst``
   * - top-18
     - top
     - ``dbfb997``
     - final
     - 4.0
     - 0.0
     - 4.9
     - 0
     - 0
     - not kept
     - ``power_recovery.rst``
   * - top-19
     - top
     - ``dbfb997`` with the clock limit (trial)
     - final
     - 11.2
     - 0.0
     - 4.1
     - 0
     - 0
     - not kept
     - ``power_recovery.rst``
   * - top-20
     - top
     - ``d041a3b``
     - final
     - 16.3
     - 0.0
     - 4.5
     - 0
     - 0
     - 4,846
     - ``power_recovery.rst``
   * - top-21
     - top
     - ``89a1f85``
     - final
     - 10.0
     - 0.0
     - 5.0
     - 0
     - 0
     - 4,617
     - ``power_recovery.rst``
   * - top-22
     - top
     - ``4e80bee``
     - final
     - 6.9
     - 0.0
     - 1.0
     - not read
     - 0
     - 4,948
     - ``held_beat.rst``
   * - top-23
     - top
     - not committed
     - final
     - -99.4
     - -193.0
     - 4.0
     - not read
     - not read
     - 5,108
     - ``held_beat.rst``
   * - top-24
     - top
     - ``2fe8cb8``
     - final
     - 6.5
     - 0.0
     - 2.5
     - 2
     - 0
     - 4,948
     - ``held_beat.rst``
   * - top-25
     - top
     - not committed
     - global route
     - -109.1
     - not read
     - not read
     - 331
     - not read
     - not read
     - ``held_beat.rst``
   * - top-26
     - top
     - ``3755d8a``
     - final
     - 4.5
     - 0.0
     - 3.9
     - 0
     - 0
     - 5,149
     - ``held_beat.rst``
   * - top-27
     - top
     - not committed
     - global route
     - not read
     - not read
     - not read
     - 10.1% of the die
     - not read
     - not read
     - ``spares.rst``
   * - top-28
     - top
     - not committed
     - placement (four trials)
     - 22.0 (trial d)
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``spares.rst``
   * - top-29
     - top
     - not committed
     - final
     - 11.8
     - 0.0
     - 4.1
     - 0
     - 0
     - 5,357
     - ``spares.rst``
   * - top-30
     - top
     - not committed
     - final
     - -11.4
     - -117.1
     - 4.1
     - 0
     - 0
     - 5,225
     - ``spares.rst``
   * - top-31
     - top
     - not committed
     - final
     - -5.1
     - -7.8
     - 5.7
     - 0
     - 0
     - 5,411
     - ``spares.rst``
   * - top-32
     - top
     - not committed
     - final
     - -2.3
     - -4.8
     - 5.2
     - 0
     - 0
     - 5,188
     - ``spares.rst``
   * - top-33
     - top
     - ``bf8ee10``
     - final
     - 4.1
     - 0.0
     - 4.3
     - 0
     - 0
     - 4,955
     - ``spares.rst``
   * - top-34
     - top
     - ``a23dea2``
     - final
     - -0.6
     - -0.6
     - 6.4
     - 0
     - 0
     - 5,330
     - ``spares.rst``
   * - top-35
     - top
     - ``6a38671``
     - final
     - 11.9
     - 0.0
     - 4.2
     - 0
     - 0
     - 5,268
     - ``spares.rst``
   * - top-36
     - top
     - ``9ad4671``
     - final
     - 9.3
     - 0.0
     - 5.6
     - 0
     - 0
     - 5,195
     - ``spares.rst``
   * - top-37
     - top
     - ``71d1e83``
     - final
     - 7.9
     - 0.0
     - 4.7
     - 0
     - 0
     - 5,254
     - ``spares.rst``
   * - top-eco-1
     - top, metal revision 0x02 on top-37
     - ``b595e67``
     - final, by the ECO script
     - 7.9
     - 0.0
     - 4.7
     - 0
     - 0
     - 5,254
     - ``eco_revision_02.rst``
   * - tile-a1
     - tile, 625 ps
     - ``57878aa`` without its routed hold margin
     - final
     - 14.7
     - 0.0
     - 1.5
     - not kept
     - 0
     - 6,125
     - ``grade_closure.rst``
   * - tile-a2
     - tile, 625 ps
     - ``57878aa``
     - final
     - 10.1
     - 0.0
     - 8.0
     - 0
     - 0
     - 6,205
     - ``grade_closure.rst``
   * - top-a1
     - top, 625 ps
     - ``57878aa``
     - clock tree, stopped in the SLVT step
     - -42.4 after repair
     - not kept
     - not kept
     - -
     - -
     - not kept
     - ``grade_closure.rst``
   * - top-a3
     - top, 625 ps, with tile-a2
     - ``7e5ae2a``
     - final
     - 5.5
     - 0.0
     - 1.9
     - not kept
     - 0
     - 5,215
     - ``grade_closure.rst``
   * - tile-a3
     - tile, 625 ps
     - ``9dd371b``
     - final
     - 11.2
     - 0.0
     - 8.0
     - 0
     - 0
     - 6,122
     - ``grade_closure.rst``
   * - top-a4
     - top, 625 ps, with tile-a3
     - ``95edb1a``
     - final
     - 12.4
     - 0.0
     - 4.2
     - 1
     - 0
     - 5,406
     - ``grade_closure.rst``
   * - tile-r1
     - row tile, 625 ps
     - ``588472f``
     - final
     - 20.0
     - 0.0
     - 8.7
     - 0
     - 0
     - 6,110
     - ``row_outline.rst``
   * - top-r1
     - row top, 625 ps, with tile-r1
     - ``dc62849`` with the stacks top's flow constraints
     - final
     - -8.2
     - not kept
     - 1.0
     - not kept
     - not kept
     - not kept
     - ``row_outline.rst``
   * - top-r2
     - row top, 666.7 ps, with tile-r1
     - ``dc62849``
     - final
     - 20.2
     - not kept
     - 8.1
     - 0
     - 0
     - not kept
     - ``row_outline.rst``
   * - top-r3
     - row top, 666.7 ps, with tile-r1
     - ``d41f510``
     - final
     - 19.9
     - not kept
     - 8.1
     - not kept
     - 0
     - not kept
     - ``row_outline.rst``
   * - top-r4
     - row top, 666.7 ps, with tile-r1
     - ``974fe23`` without its M6 offset
     - final
     - 20.0
     - not kept
     - 8.0
     - not kept
     - 2
     - not kept
     - ``row_outline.rst``
   * - top-r5
     - row top, 666.7 ps, with tile-r1
     - ``974fe23``
     - final
     - 20.2
     - not kept
     - 8.9
     - not kept
     - 0
     - not kept
     - ``row_outline.rst``
   * - top-r6
     - row top, 666.7 ps, with tile-r1
     - ``43e70bf``
     - final
     - 20.0
     - 0.0
     - 8.4
     - 0
     - 0
     - 5,660
     - ``row_outline.rst``
   * - top-a5
     - top, 625 ps, with tile-a3
     - ``2ec1700``
     - final
     - 3.4
     - 0.0
     - -6.1
     - not kept
     - 0
     - not kept
     - ``register_reset.rst``
   * - top-r7
     - row top, 666.7 ps, with tile-r1
     - ``2ec1700``
     - final
     - 14.6
     - 0.0
     - 8.1
     - not kept
     - 0
     - not kept
     - ``register_reset.rst``
   * - top-a6
     - top, 625 ps, with tile-a3
     - ``5ad28fb`` without the bypass step
     - final
     - -1.4
     - -2.8
     - 6.9
     - not kept
     - 0
     - not kept
     - ``register_reset.rst``
   * - top-r8
     - row top, 666.7 ps, with tile-r1
     - ``5ad28fb`` without the bypass step
     - final
     - 10.8
     - 0.0
     - 8.3
     - not kept
     - 0
     - not kept
     - ``register_reset.rst``
   * - top-a7
     - top, 625 ps, with tile-a3
     - ``5ad28fb``
     - final
     - 2.7
     - 0.0
     - 6.7
     - not kept
     - 0
     - not kept
     - ``register_reset.rst``
   * - top-r9
     - row top, 666.7 ps, with tile-r1
     - ``5ad28fb``
     - final
     - 10.4
     - 0.0
     - 8.1
     - 0
     - 0
     - 5,409
     - ``register_reset.rst``
   * - top-a8
     - top, 625 ps, with tile-a3
     - ``5ad28fb`` with two spare flops at most on a clock leaf
     - final
     - -4.0
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - ``register_reset.rst``
   * - top-a9
     - top, 625 ps, with tile-a3
     - ``ee4faf4``
     - final
     - 5.7
     - 0.0
     - 7.6
     - 6
     - 0
     - 5,550
     - ``register_reset.rst``
