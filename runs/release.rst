Release 1.6
===========

Release 1.6 is commit ``545cdec``: the stacks outline of release 1.5, rebuilt with release 1.5's final DEF sums, and the row outline beside it, from one checkout (``runs/row_outline.rst``).
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step in 7,619 s (``runs/make_signoff.rst``). It built both outlines once, signed off all six configurations whole, and ran every own check of both outlines.
In the same clone and build, ``signoff run signoff/NAME.toml --release --out build/release/NAME`` then ran whole for the six configurations, one at a time, in the order of the table.
The record check compared each with the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile_rows``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 950 s
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 541 s
   * - ``cfg_tile_1600``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 542 s
   * - ``cfg_top``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 3,401 s
   * - ``cfg_top_1600``, first run
     - SIGNOFF FAIL
     - 26
     - frozen, antenna, faults
     - 3,956 s
   * - ``cfg_top_rows``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 3,822 s
   * - ``cfg_top_1600``, again
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 3,615 s

The first run of ``cfg_top_1600`` failed four checks that rest on one timing session, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, and with them ``record``, which then lacked their figures: the session, which times each port's paths one query at a time in ``func`` at SS, had not finished after the command's 60 minutes and was stopped.
Its other 26 checks passed. The same session had taken 49 minutes in ``make signoff`` three hours before, with the three tops side by side.
A CI trial ran beside the release run for its first 10 minutes, and single-threaded runs on this machine's cores took from 1.10 to 1.94 s for the same loop when measured afterwards, so the session's time depends on the load of the host.
The row top's run that followed passed, its session ending 59 minutes after it started, one minute inside the time-out, and ``cfg_top_1600`` then ran again alone and passed, its session ending after 57 minutes.
The row top's release folder was emptied afterwards, when a repeat of that run was started by mistake and stopped at once; the run's printed output was kept whole, and its last lines are below.

The last lines of the row top's run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1345 s
   PASS  clocks       13 of 13 items passed, 3811 s
   PASS  exceptions   3 of 3 items passed, 3811 s
   PASS  constrained  19 of 19 items passed, 3812 s
   PASS  sdc          22 of 22 items passed, 3817 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top_rows: 31 passed; not applicable: frozen, antenna, faults

What the release runs left out or estimated, beside the notes of release 1.5 and 1.3 below, which hold for both outlines:

* The row top's ``rtl`` check rests 85 of its 21,526 compare points (the CRC's state) on 20,000 random cycles, and the stacks top's 83 of 21,537.
* The row top's DRC ran on 260 of the die's 1,300 windows, the stacks top's on 230 of 1,150, and each tile's on 36 of 117.
* The row outline's mutants are the stacks outline's draw, with the same survivors at both levels (verification note, Release 1.6).

Release 1.5
===========

Release 1.5 is commit ``b25334b``: a new all-layer base that carries metal revision 0x02's function in its RTL, closed at 625 ps for the 1.6 GHz grade and signed off at both grades on one layout per level (``runs/grade_closure.rst``).
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step in 8,309 s (``runs/make_signoff.rst``). It built both levels once, signed off ``cfg_tile``, ``cfg_tile_1600``, ``cfg_top`` and ``cfg_top_1600`` whole, and ran every own check at both grades.
In the same clone and build, ``signoff run signoff/NAME.toml --release --out build/release/NAME`` then ran whole for the four configurations, one at a time, in the order of the table.
The record check compared each with the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 480 s
   * - ``cfg_tile_1600``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 495 s
   * - ``cfg_top_1600``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 3,030 s
   * - ``cfg_top``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 3,019 s

The last lines of the top's runs:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 3020 s
   PASS  sdc          22 of 22 items passed, 3026 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top_1600: 31 passed; not applicable: frozen, antenna, faults

   PASS  sdc          22 of 22 items passed, 3016 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top: 31 passed; not applicable: frozen, antenna, faults

What the release runs left out or estimated, beside the notes of release 1.3 below, which hold for both levels and both grades:

* The top's ``rtl`` check rests 83 of its 21,537 compare points (the CRC's state) on 20,000 random cycles.
* The top's DRC ran on 230 of the die's 1,150 windows.
* The mutants of each grade's configuration are the same draw, with the survivors of release 1.4's changed top and tile (verification note, Results).

Release 1.4
===========

Release 1.4 is commit ``b595e67``: release 1.3's base with metal revision 0x02 on the top (``runs/eco_revision_02.rst``).
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step in 4,219 s (``runs/make_signoff.rst``). It rebuilt release 1.3's layouts, whose final DEFs equal that release's sums, made the change on the top and signed off ``cfg_tile`` and ``cfg_top_eco``.
In the same clone and build, ``signoff run signoff/cfg_tile.toml --release`` and then ``signoff run signoff/cfg_top_eco.toml --release`` ran whole, each into a folder of its own (``--out build/release/LEVEL``).
The record check compared each with the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 534 s
   * - ``cfg_top_eco``
     - SIGNOFF PASS
     - 32
     - antenna, faults
     - 3,197 s

The last lines of each run:

.. code-block:: text

   PASS  power        3 of 3 items passed, 456 s
   PASS  ir           2 of 2 items passed, 532 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  drc          3 of 3 items passed, 1325 s
   PASS  clocks       13 of 13 items passed, 3187 s
   PASS  sdc          22 of 22 items passed, 3194 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top_eco: 32 passed; not applicable: antenna, faults

``cfg_top_eco`` passes the 31 checks of release 1.3's top and ``frozen`` besides, with its goals on the four cell counts and on ``nets_rerouted``, and ``rebuilt`` holds the committed list of changed connections and the marked spare list equal to those that the change wrote.
The tile's run is release 1.3's with the base testbench's ``lane_reset`` added, and its mutant check catches 30 of 30 over all modules.

What the release runs left out or estimated, beside the notes of release 1.3 below, which hold for both levels:

* ``cfg_top_eco``'s ``rtl`` check rests 84 of its 21,540 compare points (the CRC's state) on 20,000 random cycles.
* Its ``sdc`` check notes that the patched copy's design file names the copy's own file of the functional constraints, which the configuration's main mode names by its path in the project. The two files are the same, since ``constraints/`` is held as in release 1.3.
* Its mutants were drawn from the patched RTL, so the draw differs from release 1.3's top. One survivor is new (verification note, Release 1.4).

Release 1.3
===========

Release 1.3 is commit ``71d1e83``.
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step in 4,180 s (``runs/make_signoff.rst``).
A first ``make signoff`` from a clean clone of ``d783e1d`` had failed two steps in 4,860 s, both at the delay cells on the transmitters' clock: sign-off's clocks check (a transmitter 35.4 ps after the mean arrival, limit 33.3 ps) and the layout check's clock transition (88.3 ps at SS, limit 60 ps). Every other step of that run passed. The fix is in ``runs/spares.rst`` (top-37).
In the same clone and build, ``signoff run signoff/cfg_tile.toml --release`` and then ``signoff run signoff/cfg_top.toml --release`` ran whole, each into a folder of its own (``--out build/release/LEVEL``).
The record check compared each with the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.
The layouts are runs tile-16 and top-37 (``runs/spares.rst``), DEF for DEF, and ``make eco-trial`` on these layouts gave the figures of ``runs/eco_trial.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 29
     - frozen, macros, antenna, levels, faults
     - 561 s
   * - ``cfg_top``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 3,049 s

The last lines of each run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 255 s
   PASS  power        3 of 3 items passed, 492 s
   PASS  ir           2 of 2 items passed, 559 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfg_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  slack        36 of 36 items passed, 129 s
   PASS  mutants      2 of 2 items passed, 689 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  clocks       13 of 13 items passed, 3040 s
   PASS  sdc          22 of 22 items passed, 3047 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top: 31 passed; not applicable: frozen, antenna, faults

The tile's run passes one check more than release 1.2's: ``rebuilt``, which holds the committed spare list equal to the one that ``make views`` wrote.

What the release runs left out or estimated, from their notes:

* DRC ran on 36 of the tile's 117 windows of 10 um and on 230 of the top's 1,150, as the command does for a large die, and the markers of the rules that stock blocks break too (24,783 at the tile, 318,789 at the top) are not judged.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted, and the tiles were traced to their pins, not inside.
* At the top, 88 of the 21,540 compare points of the equivalence check (the CRC's state) rest on 20,000 random cycles rather than a proof.
* Power comes from a run without cell delays, so glitch power is left out, and each tile counts at the 23.35 mW of its own run.
* The tiles are timed at the top by their Liberty views, not flat. Flat timing is the project's own ``make flat-timing``, which passed in the ``make signoff`` run.
* One set of RC rules serves every corner.
* Two mutants were set aside at the tile without proof, since they change only a clock gate's test pin. Two mutants survive at the top and two at the tile, within the bars; one of the tile's is new in this release's draw (verification note, Results).
* The frozen check is not applicable to the release configurations, which freeze nothing. It ran on the metal-only trials of ``make eco-trial`` (``runs/eco_trial.rst``).

Release 1.2
===========

Release 1.2 is commit ``3755d8a``.
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step in 4,242 s (``runs/make_signoff.rst``).
In the same clone and build, ``signoff run signoff/cfg_tile.toml --release`` and then ``signoff run signoff/cfg_top.toml --release`` ran whole, each into a folder of its own (``--out build/release/LEVEL``).
The record check compared each with the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.
The tile's layout is release 1.1's, DEF for DEF, and the top's is run top-26 (``runs/held_beat.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 28
     - frozen, macros, antenna, rebuilt, levels, faults
     - 512 s
   * - ``cfg_top``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 2,768 s

The last lines of each run:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 329 s
   PASS  mutants      2 of 2 items passed, 402 s
   PASS  power        3 of 3 items passed, 445 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 121 s
   PASS  power        5 of 5 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  ir           2 of 2 items passed, 408 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  sdc          22 of 22 items passed, 2768 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top: 31 passed; not applicable: frozen, antenna, faults

The top's run took longer than release 1.1's 842 s because of its constraint checks (``exceptions``, ``clocks``, ``constrained`` and ``sdc``), which time the paths of each port one query at a time.
On the same machine, one such query from an input port took about 1.3 s on the top of release 1.2 and 0.17 s on that of release 1.1 (``find_timing_paths -from`` on one port, in a session set up as the check sets it up).
The held beat's select puts the 512 bits of the skid buffer's head in the fan-in of every transmitter flop, which we take to be the cause, but it was not isolated.

What the release runs left out or estimated, from their notes:

* DRC ran on 36 of the tile's 117 windows of 10 um and on 230 of the top's 1,150, as the command does for a large die, and the markers of the rules that stock blocks break too (24,206 at the tile, 318,476 at the top) are not judged.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted, and the tiles were traced to their pins, not inside.
* At the top, 82 of the 21,484 compare points of the equivalence check (the CRC's terms) rest on 20,000 random cycles rather than a proof.
* Power comes from a run without cell delays, so glitch power is left out, and each tile counts at the 23.06 mW of its own run.
* The tiles are timed at the top by their Liberty views, not flat. Flat timing is the project's own ``make flat-timing``, which passed in the ``make signoff`` run.
* One set of RC rules serves every corner.
* Two mutants were set aside at the tile without proof, since they change only a clock gate's test pin. Two mutants survive at the top (one of them in a tile's dispatch) and one at the tile, within the bars.

Release 1.1
===========

Release 1.1 is commit ``89a1f85``.
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step in 1,832 s (``runs/make_signoff.rst`` as of commit ``ab86260``).
In the same clone and build, ``signoff run signoff/cfg_tile.toml --release`` and then ``signoff run signoff/cfg_top.toml --release`` ran whole, each into a folder of its own (``--out build/release/LEVEL``), and both gave SIGNOFF PASS with nothing open.
The record check passed at both levels against the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 28
     - frozen, macros, antenna, rebuilt, levels, faults
     - 466 s
   * - ``cfg_top``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 842 s

The last lines of each run:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 99 s
   PASS  drc          3 of 3 items passed, 287 s
   PASS  power        3 of 3 items passed, 400 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 69 s
   PASS  power        5 of 5 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 362 s
   PASS  ir           2 of 2 items passed, 374 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top: 31 passed; not applicable: frozen, antenna, faults

What the release runs left out or estimated, from their notes:

* DRC ran on 36 of the tile's 117 windows of 10 um and on 230 of the top's 1,150, as the command does for a large die, and the markers of the rules that stock blocks break too (24,206 at the tile, 314,746 at the top) are not judged.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted, and the tiles were traced to their pins, not inside.
* At the top, 70 of the 19,942 compare points of the equivalence check (the CRC's terms) rest on 20,000 random cycles rather than a proof.
* Power comes from a run without cell delays, so glitch power is left out, and each tile counts at the 23.06 mW of its own run.
* The tiles are timed at the top by their Liberty views, not flat. Flat timing is the project's own ``make flat-timing``, which passed in the ``make signoff`` run.
* One set of RC rules serves every corner.
* Two mutants were set aside at the tile without proof, since they change only a clock gate's test pin. Two mutants survive at the top (one of them in a tile's dispatch) and one at the tile, within the bars.

Release 1.0
===========

Release 1.0 is commit ``a877f31``.
``make signoff`` ran from a clean clone of that commit with an empty build folder and passed every step (``runs/make_signoff.rst`` as of commit ``35beda1``).
In the same clone and build, ``signoff run signoff/cfg_tile.toml --release`` and then ``signoff run signoff/cfg_top.toml --release`` ran whole, each into a folder of its own (``--out build/release/LEVEL``), and both gave SIGNOFF PASS with nothing open.
The record check passed at both levels against the ``runs/signoff.csv`` that the ``make signoff`` run had just renewed.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Time
   * - ``cfg_tile``
     - SIGNOFF PASS
     - 28
     - frozen, macros, antenna, rebuilt, levels, faults
     - 573 s
   * - ``cfg_top``
     - SIGNOFF PASS
     - 31
     - frozen, antenna, faults
     - 1,280 s

The last lines of each run:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 134 s
   PASS  drc          3 of 3 items passed, 338 s
   PASS  power        3 of 3 items passed, 525 s
   PASS  ir           2 of 2 items passed, 571 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cfg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 76 s
   PASS  power        5 of 5 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 566 s
   PASS  ir           2 of 2 items passed, 615 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cfg_top: 31 passed; not applicable: frozen, antenna, faults

What the release runs left out or estimated, from their notes:

* DRC at the top ran on 280 of the die's 1,400 windows of 10 um, as the command does for a large die, and the 376,842 markers of the 14 rules that stock blocks break too are not judged.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted, and the tiles were traced to their pins, not inside.
* At the top, 84 of the 19,942 compare points of the equivalence check (the CRC's terms) rest on 20,000 random cycles rather than a proof.
* Power comes from a run without cell delays, so glitch power is left out, and each tile counts at the 46.77 mW of its own run.
* The tiles are timed at the top by their Liberty views, not flat. Flat timing is the project's own ``make flat-timing``, which passed in the ``make signoff`` run.
* One set of RC rules serves every corner.
* Two mutants survive at the top (one of them in a tile's dispatch) and one at the tile, within the bars.
