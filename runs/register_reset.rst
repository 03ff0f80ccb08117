Register reset handshakes
=========================

The register slave's transfers at a register reset (interface specification, Clocks and resets; Registers), and the
layouts of both tops made again for the changed RTL. Each step names its commit.

The fault
---------

The slave acted on its registered readies alone (``write_done = write_ready``, ``read_done = s_axi_arready``), and the
readies came from registers that the synchronized register reset clears only at the edge that applies it. The RTL
change (``07e3dd8``) gates the readies with the register domain's reset (``write_ready & rst_n``, ``read_ready &
rst_n``) and takes a write or a read at the handshake of those readies with its valids.

The testbench's master counted a write as taken when the readies rose after its valids had dropped. It now counts a
transfer only at a handshake, and the run ``+test=reset_axi,reset_handshake`` adds the test ``reset_handshake``
(verification note, Runs). Both were run with ``make bench-sim-reset_handshake`` and ``make bench-sim-reset_axi`` in
the four-state simulator, on the RTL of ``5f91337`` (before the change) and of ``07e3dd8``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the change
     - RTL after the change
   * - ``reset_handshake``
     - FAIL, 10 errors: at offsets 2 and 3 (a pin fall in the cycle before the readies rise) a write and a read
       response with no transfer, a request for a descriptor never pushed, and the image loaded; at offsets -2 and
       -1 (valids raised between the first and second edge with the pin low) a push handshake and a read handshake
       never answered
     - PASS: 4 offers withdrawn with no transfer, 13 held pushes answered OKAY and loaded, 13 answered SLVERR after
       the reset
   * - ``reset_axi``
     - FAIL, 4 errors: ``memory: request for 12 beats at ..., which is not the next descriptor pushed`` (a push
       withdrawn at the reset loaded)
     - PASS

All 13 runs pass on the new RTL in the simulator (``make bench``) and in Verilator (``make bench-verilator``).
The function groups of ``cfg_top`` (``signoff run signoff/cfg_top.toml --only lock,design,bench,coverage,mutants`` at
``2ec1700``) pass: 12 bench runs, coverage, and mutants with the same three survivors as release 1.6. A first try with
the test as a run of its own failed the design check's limit of 12 runs, so the test runs after ``reset_axi``.

Layout runs
-----------

The tiles' RTL did not change. Both tiles were built again from scratch on this machine, and the stacks tile's final
DEF has release 1.5's sum (``runs/release_1.5_final_def.sha256``), the row tile's spare list equals release 1.6's: both
tiles are runs tile-a3 and tile-r1 as before. Both tops were laid out again from synthesis.

Slack is the flow's own after routing (625 ps for the stacks top, 666.7 ps for the row top), then sign-off's from
``signoff run CONFIGURATION --only slack,electrical`` where it was run. Every layout ran at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Run
     - Commit
     - Change
     - Result
   * - top-a5
     - ``2ec1700``
     - The stacks top of the new RTL with release 1.6's flow.
     - Flow: +3.4 ps setup, -6.1 ps hold (``cm_rsp_valid`` into the reader, ``shift`` at FF). Sign-off at 1.6 GHz:
       hold -7.4 ps in ``shift`` at FF and -4.0 ps in ``func`` at FF, 8 endpoints, ``cm_rsp_valid`` into
       ``u_reader.head_remaining``. The ECO log shows the cause: in round 2 the hold-padding trim took out two hold
       buffers judged by one endpoint's hold slack, and the top's worst hold went from 4.1 to -11.3 ps, which the
       hold repair could not mend within the setup margin.
   * - top-r7
     - ``2ec1700``
     - The row top of the new RTL with release 1.6's flow.
     - Flow: +14.6 ps setup, +8.1 ps hold.
   * - top-a6
     - ``5ad28fb`` without the bypass step
     - The trim takes the least hold slack of the endpoint and of every path through the path's hold buffers.
     - Flow: -1.4 ps setup (2 endpoints), +6.9 ps hold; the gate fails on setup. Sign-off at 1.6 GHz: setup +7.0 ps,
       hold +5.0 ps. The worst paths, ``cm_rsp_valid`` into ``u_reader.head_remaining`` and ``tail_*``, passed two
       hold buffers and a slew buffer shared with loads that had 6.7 to 9.0 ps of hold at FF, while the loads on the
       worst paths kept 12.8 to 20.8 ps; setup repair made no move. Two trials on copies of its routed database that
       let the repair spend more area for slack ended at -1.3 and +1.5 ps, and were not taken.
   * - top-r8
     - ``5ad28fb`` without the bypass step
     - As top-a6.
     - Flow: +10.8 ps setup, +8.3 ps hold. Sign-off at 1.5 GHz: setup +13.9 ps, hold +5.4 ps.
   * - top-a7
     - ``5ad28fb``
     - Each ECO round moves the load of a path under the setup margin ahead of its buffer where the load's hold
       slack, less the buffer's early delay at FF, keeps the hold margin and 1 ps, one load for each path and each
       buffer in a round. A first form of the step that moved any number of a buffer's loads ended at +1.2 ps.
     - Flow: +2.7 ps setup, +6.7 ps hold; gate passes. Sign-off: setup +53.2 ps at 1.5 GHz and +11.5 ps at 1.6 GHz,
       hold +5.5 ps. The layout check failed the clock slew: 73.6 ps at SS at ``spare_g13_SDFHx1_1/CLK``, where one
       register-clock leaf had taken the ten spare flops of groups 12 to 21.
   * - top-r9
     - ``5ad28fb``
     - As top-a7.
     - Flow: +10.4 ps setup, +8.1 ps hold; gate passes. Sign-off at 1.5 GHz: setup +13.4 ps, hold +5.1 ps. Layout
       check, floorplan check (35 items), flat timing (6 of 6) and the metal-only trial pass.
   * - top-a8
     - ``5ad28fb`` with each clock leaf limited to two spare flops, the nearest with room
     - Spare flops spread over the leaves.
     - Flow: -4.0 ps setup; the spare flops lay up to 293 um from their leaves' registers and the clock slew reached
       210 ps at SS. Dropped.
   * - top-a9
     - ``ee4faf4``
     - Spare flops attach as before, and a leaf with more than two gives them a ``BUFx12f`` of their own at their
       centre (10 leaves).
     - Flow: +5.7 ps setup, +7.6 ps hold, no routing violation (6 gcell edges over after global route), 5,550 um2 of
       cells. Gate, layout check (clock slew at most 55.2 ps at SS), floorplan check (33 items), flat timing (8 of
       8, ``func`` at 1.6 GHz +9.1 ps setup, ``shift`` +6.3 ps hold at FF) and the metal-only trial pass. Sign-off:
       setup +48.3 ps at 1.5 GHz and +6.7 ps at 1.6 GHz, hold +6.1 ps.

The layouts are top-a9 and top-r9. A CI trial from a clean clone of ``4e6522d``, with no environment but ``PATH`` and
an empty ``HOME``, passed in 601 s, and the four final DEFs it built (both tiles, both tops) have the same sums as those
that ``make signoff`` judged at ``4d0a963``:

::

  8855bf16e077ad47...  cfg_tile/flow/final.def        (release 1.5's)
  f7f3c9a214546927...  cfg_top/flow/final.def         (top-a9)
  9482b0da18db4eed...  rows/cfg_tile/flow/final.def   (release 1.6's)
  75aa02b0860defc9...  rows/cfg_top/flow/final.def    (top-r9)

On them the register domain's clock arrives later against the core's than on
release 1.6's layouts, by these means over each domain's registers at SS and FF from ``make clock-insertion`` (the
integration notes' tables):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``axi_clk`` after ``clk``, SS
     - ``axi_clk`` after ``clk``, FF
   * - top-a4 (release 1.6, stacks)
     - 3.4 ps
     - -8.5 ps
   * - top-a9
     - 60.8 ps
     - 12.1 ps
   * - top-r6 (release 1.6, rows)
     - 20.4 ps
     - -1.0 ps
   * - top-r9
     - 25.3 ps
     - -11.6 ps

The clock stage balances the two trees on placement estimates, and on top-a9 it ended with the register domain
16.7 ps ahead there (9 delay cells at the ``axi_clk`` port); the routed tree then lies about 77 ps later. On top-a7,
before the spare flops' buffers, the register domain was 54.0 ps after at SS. The cause of the shift after the
clock stage was not found.

What was read on top-a9 after the run: the core registers on port paths have a mean arrival of 532.9 ps at SS after
the clock stage (placement estimates, ``cts_port_registers.rpt``) and 501.0 ps on the routed top
(``final_port_registers.rpt``), so the core tree came about 32 ps earlier once routed, while the register domain's
tree takes much of its delay from the nine cells at its port. The core tree's root buffer ``clkbuf_0_clk`` is a
``BUFx24_ASAP7_75t_SL`` placed 10.5 um from the ``clk`` pin in the final layout, where the clock stage builds it as
``BUFx24_ASAP7_75t_L``. Which step swapped and moved it, and how much of the shift each part accounts for, was not
measured.
