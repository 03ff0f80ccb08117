Clocking and budgets
====================

Both levels run on one core clock, ``clk``, at 1.5 GHz, or at 1.6 GHz in the faster grade (specification, Speed grades).
The top also has the register clock ``axi_clk`` at half that rate, and in test both are replaced by ``scan_clk``.
Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold.
This note gives the constraints of both levels, the share of clock delay that each level may take, and how every port budget follows from the specification's limits.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Mode
     - Period in the constraints
     - Source
   * - ``clk``
     - top, tile
     - func
     - 666.665 ps
     - port ``clk``
   * - ``axi_clk``
     - top
     - func
     - 1333.33 ps
     - port ``axi_clk``
   * - ``scan_clk``
     - top
     - shift
     - 5000 ps
     - port ``scan_clk``
   * - ``clk``
     - tile
     - shift
     - 5000 ps
     - port ``clk``, which carries ``scan_clk``
   * - ``clk``
     - top, tile
     - func at 1.6 GHz, and the layout flow
     - 625.0 ps
     - port ``clk``
   * - ``axi_clk``
     - top
     - func at 1.6 GHz, and the layout flow
     - 1250.0 ps
     - port ``axi_clk``

The core clock is written as 666.665 ps, 5 fs under the specification's period, so that two of its cycles equal one ``axi_clk`` cycle exactly.
With 666.67 ps the timer finds an ``axi_clk`` edge 0.01 ps ahead of a ``clk`` edge, and times every path from the register domain to the core in that window.
``axi_clk`` rises with every second ``clk`` edge, so paths between the two clocks are timed as ordinary paths and need no exception.
At 1.6 GHz both periods are exact in picoseconds.

Each grade has its own functional constraints at each level: ``cfg_tile_func.sdc`` and ``cfg_top_func.sdc`` at 1.5 GHz, and ``cfg_tile_1600_func.sdc`` and ``cfg_top_1600_func.sdc`` at 1.6 GHz, which differ only in the periods.
The layout flow's constraints (``*_flow.sdc``) and synthesis take the 1.6 GHz periods, so one layout per level meets both grades. The shift and capture constraints run on the 5 ns scan clock and serve both grades.

Every clock has 20 ps of setup and 8 ps of hold uncertainty in every mode.
Cells and nets are derated by 5%, early and late.

Modes
-----

The modes are set by case analysis on the test ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode`` (top)
     - ``scan_en``
     - What is timed
   * - ``func``
     - 0
     - 0
     - Both clock muxes pass ``clk`` and ``axi_clk``. The resets pass their synchronizers. Every clock gate follows its own enable.
   * - ``shift``
     - 1
     - 1
     - Both clock muxes pass ``scan_clk``, so every scan flop shifts on one clock. The reset ports bypass the synchronizers. Every clock gate is open.

The layout flow closes both modes in one pass with its own constraints (``cfg_tile_flow.sdc``, ``cfg_top_flow.sdc``).
There ``scan_en`` and ``test_mode`` are left free, so the scan chains get hold repair and the clock muxes carry both clocks.
The tile's flow constraints time ``scan_en`` within the core period with no delay outside. That is stricter than any mode needs, since it changes only between shift and capture on the 5 ns scan clock, and it gives the enable its buffer tree.
At the top, ``clk`` and ``axi_clk`` form one group and ``scan_clk`` another, physically exclusive, since the muxes never pass both to the same registers.
No generated clock is created on a mux output, because two generated clocks on one mux pin stop the clock tree builder.
At the tile the shift clock only relaxes setup, so the functional period serves both modes.

The clock muxes must stop the idle clock under case analysis, and the reset bypass muxes the idle reset.
Synthesis builds a plain ``?:`` on a clock or an asynchronous input with a consensus term (``OA222``), which case analysis cannot cut, so both clocks stay live in both modes and ``rst_n`` reaches every register in ``func``.
These muxes must therefore be an AND-OR cell and an inverter of the kit (``AO22x2`` and ``INVx2``), instantiated by name in a wrapper, which synthesis keeps as they are.
The idle clock of each mode (``scan_clk`` in ``func``, ``clk`` and ``axi_clk`` in ``shift``) is held low by case analysis.

Clock delay shares
------------------

The top's clock tree runs from the ``clk`` port, which we place at the south end of the spine with the other ports, to its own registers and to the eight tile ``clk`` pins.
Each tile's tree runs from its pin to its registers.
We fix a range for each share, so that both levels can be built before the other is final.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top share, port to tile pin
     - Tile share, pin to registers
     - Sum
   * - SS
     - 200 to 260 ps
     - 150 to 220 ps
     - 350 to 480 ps
   * - FF
     - 105 to 140 ps
     - 80 to 120 ps
     - 185 to 260 ps

The figures come from the kit's cells and wires:

* An LVT ``BUFx12f`` driving 25 fF takes 34 ps at SS and 18 ps at FF (RVT 46 and 22 ps).
  M7 has 12.5 ohm and 0.15 fF per um, so 100 um of trunk adds about 9 ps.
* The farthest tile pin lies about 480 um from the port. Five trunk stages and the clock mux give about 245 ps at SS, and the near tiles are delayed to match.
* A tile holds about 12,000 registers in about 80 x 120 um. A root buffer, three levels of branching and a leaf buffer give about 180 ps at SS with LVT buffers. The entries' clock gates take the place of a buffer stage, and an ``ICGx5`` drives its entry's 72 to 139 flops through one leaf buffer.

Release 1.1's tile (run tile-11) brings the clock from its pin to the mean of its port registers in 203.9 ps at SS and 123.7 ps at FF, in the flow's own reports.
The FF figure lies 4 ps over the tile's range. The top places the tile pins from the tile's timing view, so the ranges serve the plan, and the flat timing judges the sum.

The top's tree balances its own registers with the tiles' registers, so the mean clock arrival at the top's registers equals that at each tile's registers to within 25 ps at every corner.
The top's tree must therefore place each tile pin one tile share ahead of its own registers, using the latency in the tile's timing view.

Clock transition
----------------

Every pin of the clock network at both levels, the register and tile clock pins included, is held to a transition of 60 ps in every mode and at SS, TT and FF.
The kit characterizes its flops and clock buffers from 5 to 320 ps of input transition, but the scan flop ``SDFHx1`` has a flat sum of clock-to-output and setup time only up to a 40 ps clock edge (119 to 122 ps at SS), and above that the sum grows by about 0.13 ps for every picosecond of edge at SS and 0.2 ps at TT.
At 60 ps, 9% of the 666.7 ps period, a register-to-register path loses at most 4 ps against a 40 ps edge.
Sign-off asks for the same 60 ps at TT only, and we hold it at SS too, where the edges are slowest.
At the top the cells of the tree are placed at most 120 um apart, because one buffer driving 161 um of the trunk from the clock mux gave 79 ps at SS.

Port budgets count from the mean register arrival
-------------------------------------------------

Sign-off counts every port budget from the mean clock arrival at the level's own registers, and the constraints take that reference from ``at_mean_arrival``.
The top's budgets (configuration memory, PE ports, registers) are those of the specification's limits.
A tile's registers may lie up to 25 ps after or ahead of the top's, so each tile budget adds 25 ps on both sides: the maximum delay grows by 25 ps and the minimum is -25 ps.

Referencing the PE ports to the top's ``clk`` port instead does not close.
An output would then have to be valid 666.665 - 20 - 235 = 412 ps after the port edge.
The tile's output registers launch one share sum after that edge, which with 5% derate and 110 ps of clock-to-output and output buffer at SS puts the output at 480 to 610 ps.
A ``pe_write_ready`` that changes right after the edge at the top port would in the same way need at least 358 ps of delay at SS to hold, against at most about 360 ps that its setup budget leaves.
The PE's registers are therefore taken to be balanced with the block's registers, as sign-off takes them, and ``pe_write_ready`` may change no earlier than 25 ps ahead of the tile's registers.

Tile budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``rst_n``
     - last stage of the top's reset tree, beside the tile
     - -25, 300 ps
     -
   * - ``link_valid``, ``link_kind``, ``link_data``, ``commit``, ``abort``
     - registers in the spine, up to 200 um away
     - 15, 350 ps
     -
   * - ``link_credit``, ``done``, ``done_error``
     - registers in the spine, up to 200 um away
     -
     - -25, 400 ps
   * - ``pe_write_ready``
     - PE
     - -10, 310 ps
     -
   * - ``pe_write_valid``, ``pe_write_slot``, ``pe_write_data``, ``pe_commit``
     - PE
     -
     - -25, 340 ps
   * - ``scan_in``, ``scan_out``
     - the top's scan ports, static in functional use
     - -25, 200 ps
     - -25, 200 ps
   * - every port in ``shift``
     -
     - -25 (-10 for ``pe_write_ready``, +15 for the link, commit and abort inputs), 1500 ps
     - -25, 1500 ps

The budgets are the same in picoseconds at both grades, because the top's side of each port is the same silicon. Release 1.5 derived them again at 625 ps (specification, Speed grades):

* the link, commit and abort inputs fell from 400 to 350 ps, and the PE outputs rose from 300 to 340 ps, each to the top's side as flat timing of release 1.4 read it at 625 ps (344 and 335 ps);
* ``pe_write_ready`` rose from 300 to 310 ps, over the 304 ps that flat timing read;
* the link, commit and abort minimum rose from -25 to +15 ps, in ``func`` and ``shift``: the top launches these from spine flops whose clock-to-output and port buffers take over 40 ps at FF, less the 25 ps of skew. The -25 ps had cost each of these inputs about 145 ps of hold buffers at SS.

The paragraphs below give the estimates from which the first budgets came.

Spine links. Each hop between a tile and a spine register must fit one cycle over about 200 um of wire.
On the top's side a ``DFFHQNx1`` takes 85 ps from clock to output at SS, 200 um of M5 with one repeater takes about 90 ps, and the port buffers about 25 ps.
With the 25 ps of skew that is about 225 ps, which leaves the top 175 ps of the 400 ps budget.
The tile keeps 666.665 - 20 - 400 = 247 ps for an input buffer and a register's setup time, or for clock-to-output and an output buffer (about 110 ps).

Reset. The tile's ``rst_n`` clears every register synchronously, so it fans out to about 12,000 registers.
The top's last reset stage sits beside the tile, so the budget is 300 ps, and the tile keeps 347 ps for its buffer tree.

PE ports. The top's 235 ps plus the 25 ps of skew gives 260 ps, and the derates add about 40 ps, so the tile takes 300 ps.
The tile alone derates only its own share of the clock delay. Across the hierarchy the reference register's late arrival and the tile register's early arrival each carry 5% of the whole sum of shares, about 500 ps at SS, so the top's share costs about 2 x 5% x 325 = 33 ps, and the port buffer in the edge strip about 8 ps.
Flat timing with the earlier 260 ps showed it: ``pe_write_ready`` paths had +28 ps in the tile alone and -10 ps flat.
For hold the tile takes -10 ps rather than -25 ps. At FF the tiles' registers come within 4 ps of the top's mean arrival in flat timing, and the port buffer in the edge strip adds at least 10 ps, so ``pe_write_ready`` never reaches a tile pin 10 ps ahead of the tile's registers. With -25 ps the tile padded every one of these paths with hold buffers that cost about 50 ps at SS, and flat timing still showed 13 to 27 ps of hold slack on them.
The channel between the tile and the die edge is at most 10 um, so the top adds no wire delay of note.

Scan. In ``func`` the chains are idle but still timed.
The tile gives its scan ports 200 ps. The top gives its own scan ports 200 ps and the route to the farthest tile is about 450 um (about 200 ps at SS), so with the skew about 425 ps pass before a tile's scan pin; the top's timing reads the tile's views and times these paths whole.
In ``shift`` the top gives each port 1000 ps of the 5 ns cycle, and the tile's 1500 ps leave 475 ps for the route. The minimum delays are those of ``func`` (-10 ps for ``pe_write_ready``, +15 ps for the link, commit and abort inputs, -25 ps for the rest).

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``cm_*``
     - ``clk``
     - 0, 300 ps
     - 0, 300 ps
   * - ``pe_*``
     - ``clk``
     - 0, 235 ps
     - 0, 235 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 0, 650 ps
     - 0, 650 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 0, 200 ps
     - 0, 200 ps
   * - every port in ``shift``
     - ``scan_clk``
     - 0, 1000 ps
     - 0, 1000 ps

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, at both levels and in both modes.

Asynchronous resets
-------------------

``rst_n`` and ``axi_rst_n`` are asynchronous at the top and enter two-flop synchronizers as data.
Each has a maximum delay, counted without clock latency, of less than one cycle of its receiving clock (600 ps for ``rst_n``, 1200 ps for ``axi_rst_n``), and no hold check, since the synchronizer resolves either sample.
In ``shift`` the reset ports pass the test bypass straight to the registers, so they are timed against ``scan_clk`` like the other inputs.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``test_mode`` and ``scan_en`` by case analysis
     - mode constraints of both levels
     - selects the mode
   * - ``scan_clk`` low in ``func``, ``clk`` and ``axi_clk`` low in ``shift``, by case analysis
     - top
     - the clock that the muxes shut out in that mode
   * - maximum delay and no hold from ``rst_n`` and ``axi_rst_n``
     - top, ``func`` and flow
     - asynchronous inputs into synchronizers
   * - physically exclusive groups of ``{clk axi_clk}`` and ``scan_clk``
     - top, flow only
     - the clock muxes pass one mode's clocks at a time
   * - false path from ``test_mode``
     - top, flow only
     - a strap that changes only while the clocks are stopped, held by case analysis in both sign-off modes

There is no false path, multicycle path or disabled arc inside a clock domain.
