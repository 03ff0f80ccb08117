Flat timing: the PE ports across the hierarchy
==============================================

``make flat-timing`` times the top with its eight tiles flat: both levels' routed netlists, the top's parasitics, and the tile's parasitics on each instance, one session for each of ``func``, ``shift`` and the capture case at SS and FF, with the top's sign-off constraints.
Sign-off times the top with the tile's timing views instead, so these are the only figures for paths that cross a tile's edge.

First run
---------

The first run, on tile-3 and top-5 (commit ``82d90c5``), failed three of the six sessions:

.. code-block:: text

   case     corner setup WNS  setup TNS failing  hold WNS   hold TNS failing  verdict
   func     slow       -10.3    -2030.6     457      31.7        0.0       0  FAIL
   func     fast       160.7        0.0       0       3.9        0.0       0  PASS
   shift    fast      3548.5        0.0       0      -9.9       -9.9       1  FAIL
   capture  fast      3548.5        0.0       0      -9.9       -9.9       1  FAIL

   top to tile: pe_write_ready[55] -> u_tile6/g_port[7].u_port.write_data[37]   -10.3
   top only:    cm_rsp_valid -> u_reader.head_remaining[14]                      -6.1

The ``pe_write_ready`` paths had +28 ps in the tile alone and +26 ps in the top's view, but -10 ps flat. Two causes:

* The tile alone derates only its own 170 ps of clock delay. Flat, the launch reference and the capturing tile register each carry 5% of about 500 ps of clock delay, which the tile's budget of 260 ps did not allow for (about 33 ps), and the port buffer adds about 8 ps.
* The tile's timing views were written without derates, and the top does not derate a block's setup and hold checks, so the top's view of these paths missed about 20 ps.

The hold misses in ``shift`` and capture were the reset port into the first stage of its synchronizer, which sign-off's ``shift`` check showed as well (see ``top_signoff_first.rst``).

Fixes
-----

* The tile's PE budgets went from 260 to 300 ps (timing note, Tile budgets), and the port's slot and data registers now load whenever the output stage can take a word, which takes a gate off ``pe_write_ready`` ahead of their 72 enables (tile-4).
* The tile's hold budget on ``pe_write_ready`` went from -25 to -10 ps, since the flat runs put the tiles' registers within 4 ps of the top's at FF, and with -25 ps the tile padded every one of these paths with about 50 ps of hold buffers at SS (tile-5).
* The tile's timing views now keep the derates.
* The top's flow repairs hold against ``scan_clk`` as well, keeps 20 ps of setup margin, and runs two ECO rounds.
* The reset synchronizers' first stages are not checked for hold in test mode, with the proof in ``make prove-reset-bypass``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layouts
     - ``func`` SS setup (ps, endpoints)
     - ``func`` FF hold
     - ``shift`` FF hold
     - capture FF hold
   * - tile-3, top-5
     - -10.3 (457)
     - +3.9
     - -9.9
     - -9.9
   * - tile-4, top-7
     - -1.3 (3)
     - -0.9
     - -5.5
     - -5.5
   * - tile-5, top-9
     - -6.8 (45)
     - +0.5
     - -1.2
     - -1.2

   * - tile-5 (views with derates), top-11
     - +15.6
     - -4.9 (39)
     - -6.1 (71)
     - -6.1 (71)
   * - tile-5 (views with derates), top-11, reference among the top's registers
     - +13.1
     - +6.1
     - +3.4
     - +3.4

On tile-5 and top-9 the ``pe_write_ready`` paths into the north tiles (3 and 7) were the worst, because the top had put a hold buffer of 28 ps ahead of their port buffers, and ``cm_rsp_valid`` into the reader read -3.9 ps.
With views that keep the tile's derates (top-11) the top saw those paths as they are, and they met flat at +15.6 ps.

Up to then the flat reference register was the one nearest the mean arrival of all registers, the tiles' included, as the sign-off command's at_mean_arrival picks it from whatever netlist is loaded.
The tiles' registers lie 1 to 9 ps after the top's at SS and ahead of them at FF, so that reference made the top's own port paths read up to 15 ps worse flat than in the top's sign-off, on both sides: ``cm_rsp_valid`` into the reader had +16 ps of setup at SS and -4.9 ps of hold at FF.
The timing note counts every port budget from the mean arrival at the level's own registers, so the script now reads the constraints with the reference register chosen among the top's registers alone (``u_reader.request_quiet`` for ``clk``), and all six sessions pass.

A run that put the register domain's balance cells behind its test mux, to balance the domains in ``shift`` too (top-10), failed hold by 131 ps: the tree builder had already balanced ``scan_clk`` at the two muxes with a chain of fourteen buffers, so the cells behind the mux delayed the register domain twice in ``shift``. It was reverted.

Not timed flat: ``scan_en``, which both modes hold by case analysis, as sign-off does. Only the flow constraints time it, against ``scan_clk``.
