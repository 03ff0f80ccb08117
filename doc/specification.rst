Specification
=============

The block loads kernel configurations into one CGRA cluster of 64 PEs, eight rows of eight, while the array runs the previous kernel.
The top, ``cfg_top``, sits in a central spine. It reads a compressed image from the cluster's configuration memory over a 512-bit port, checks it, and streams it over eight credit links to eight identical hardened tiles, ``cfg_tile``, one per PE row.
Each tile expands the tokens and writes 72-bit words into its eight PEs' shadow contexts.
When every tile has drained, the top sends one commit that swaps shadow and active contexts in all 64 PEs in the same cycle.

The ports, formats and registers are specified in the interface note (``doc/interface.rst``).
This note gives the pipelines, sizes, clocking and floorplan behind them.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - tile
     - ``cfg_tile``, hardened
     - 8
     - about 35,000
   * - top
     - ``cfg_top``, tiles as macros
     - 1
     - about 30,000 of its own

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 0.66667 ns
     - Core clock at both levels. Set by 96 GB/s over 512 bits.
   * - ``axi_clk``
     - 1.33333 ns
     - Register clock, divided from ``clk`` outside, rising edges aligned with even ``clk`` edges.
   * - ``scan_clk``
     - 5.0 ns
     - Asynchronous to both. Reaches the tiles on their ``clk`` pin in test mode.

Setup uncertainty is 20 ps and hold uncertainty 8 ps on every clock in both modes, ``func`` and ``shift``.
``clk`` and ``axi_clk`` are synchronous, so paths between them are timed as ordinary paths.
Every event between them is still carried as a level or a toggle and taken on its change, because a one-cycle ``clk`` pulse can fall between ``axi_clk`` edges, and an ``axi_clk`` level lasts two ``clk`` cycles.

Tile
----

Data flows from the inner edge to the outer edge.
``LANES`` is 3. The tile's stages, with their sizes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
     - Size
   * - Ingress
     - Input register for ``link_*``, flit FIFO, credit register
     - FIFO of 6 flits of 130 bits
   * - Dispatch
     - Unpacks a token flit and deals up to ``LANES`` tokens a cycle to the lanes, round-robin across flits. Checks flits and slots.
     - one flit register
   * - Lane token FIFO
     - Per lane, bypassed when empty
     - 4 tokens of 81 bits (kind, mask, slot, entry or data)
   * - Lane
     - Dictionary copy and decode. Issues a word into its tree only when every leaf that its mask selects has a credit.
     - 8 x 64-bit dictionary, root register of 80 bits
   * - Tree
     - Two mid registers per lane, PEs 0 to 3 and 4 to 7
     - 2 x 76 bits per lane
   * - Leaf
     - FIFO per lane and PE port, with its credit counter in the lane. Credits return through one register.
     - 3 entries of 72 bits
   * - Port
     - Round-robin arbiter over the ``LANES`` leaf heads, two-entry shadow-write queue, output registers
     - 2 x 72 bits, plus 73 output bits

The lane token FIFO is bypassed when it is empty, so a token dealt in cycle ``n`` can be decoded in cycle ``n+1``.
Dispatch stalls a cycle when any lane it would deal to has no free entry.
Every storage entry has a clock gate of its own, which opens only in a cycle that writes the entry, and the gates take the place of the entries' load enables.
The gated registers hold data only: valid bits, pointers, occupancy, credits and image state stay on the tile's clock with their synchronous reset, and no gated register is read unless a valid bit says it holds a word.
A tile of three lanes has 129 gates:

* 6 for the ingress FIFO entries and 2 for dispatch's literal and dictionary data
* per lane, 4 for the token FIFO entries, 4 for the dictionary (one per write of entries 2k and 2k+1), 2 for the mid registers and 1 for the head select and root register, open while a token waits in dispatch for the lane or sits in its FIFO
* per port, 9 for the leaf entries and 2 for the queue entries

Each gate's enable is a push or load condition and the entry's one-hot write select, all of them registers or logic that already decides the write, so that it arrives before the gate's own clock, which is earlier than the registers'.
Registers that load in most busy cycles stay on the tile's clock: the input register, dispatch's slots and the port output registers.
The port output registers load whenever the output stage can take a word, and a gate there would put ``pe_write_ready``, a port input with a late budget, on a gate's enable.

The arbiter grants from the queue's registered fill level, so ``pe_write_ready`` reaches only the queue's read side and the output registers.
The one-cycle arbitration is three requests, a 72-bit mux and a queue write.

Leaf depth. The credit loop of a leaf is five cycles: issue in cycle 0, root at edge 1, mid at edge 2, leaf at edge 3, pop at edge 4, credit register at edge 4, usable in cycle 5.
With ``LANES`` lanes served round-robin, tokens ``n`` and ``n+LANES`` go to the same lane, and the packing rule makes them address different PEs, so a lane needs a given port at most every second cycle.
A legal order such as 0, 1, 2, 3, 4, 5 repeated gives lane 0 the PEs 0, 3, 0, 3, which is exactly that rate.
Two entries allow 2 words in 5 cycles, which is too few, so each leaf has three entries and three credits (3 in 5 cycles, above the 1 in 2 needed).

Ingress FIFO depth. A flit reaches a tile at most every second cycle. The credit loop of the farthest tile is about eight cycles (transmitter, two stations, input register, FIFO, credit register, two stations back, credit counter), so four credits keep the link busy. We use six to cover a dispatch stall of up to four cycles without losing a flit slot.

``done`` and ``done_error`` are registered.
``done`` is 1 when dispatch has taken the end flit and the lane FIFOs, lanes, tree registers, leaves, queues and port output registers are all empty.
Flits of the next image waiting in the ingress FIFO do not count, or back-to-back reloads would deadlock.
``commit`` and ``abort`` are registered at the tile's input, and ``pe_commit`` is registered again at each port.

Top
---

The core pipeline, from the memory to the links:

* Memory reader. Takes a descriptor from the two-entry descriptor queue, issues its request, and keeps the beat counts of up to two outstanding requests, so that every beat is known to belong to its descriptor and the last beat of each is marked.
* Ingress skid buffer, two entries, so that ``cm_rsp_ready`` comes from a register.
* Parser and splitter. Checks the header against the descriptor, follows the sections, and drives four flits a beat to the link transmitters of the beat's parity. It stalls the beat when any of those four lacks a credit.
* CRC-32 over 512 bits a cycle, pipelined, compared at the trailer.
* Link transmitters, one per tile, with credit counters.
* Register stations on the links along the spine. Tiles 0 and 4 (south) have none, tiles 1, 2, 5 and 6 have one, tiles 3 and 7 have two. Credits return through the same number of stations.
* Commit controller at the middle of the spine.
* Registers on AXI4-Lite, with the descriptor queue and the crossings.
* Reset synchronizers, the reset tree and the test clock muxes.

Order of flits. The parser takes no beat of the next image until the end flits of the current image have been handed to all eight transmitters, and each transmitter sends in the order it was given.
So no flit of image N+1 can pass image N's end flit on any link, even while a link waits for credits.

Held beat. In the token section the parser keeps the latest beat that writes in a hold register of one beat (512 bits and its parity) until the next beat that writes, or the trailer, reaches the head of the skid buffer.
A beat writes when one of its four flits will be dealt with a live token at its tile: the flit is well formed (interface, Link from top to tile, case (d)) and holds a token with a mask bit set and a slot below 64.
The parser applies exactly the tile's own checks, so a held beat always makes at least one PE write.

* A token beat that writes nothing is sent at once and may pass the held beat. Its flits make no write, and the tiles' outcome (error flags included) does not depend on the order of token flits. Dictionary beats come before any token beat, so they never meet a held beat.
* A beat that writes takes the place of the held beat, and the held beat is sent to its four transmitters in the same cycle, with two credits in hand at each.
* The trailer is taken only when the held beat's four transmitters have two credits each, and the held beat is sent in that cycle. The CRC comparison follows one cycle later and the end flits the cycle after, so the end flit reaches each tile's dispatch before the held beat's words can reach their PE ports.
* The CRC takes every beat as it leaves the skid buffer, in memory order, whether the beat is sent or held.

So every image that writes keeps at least one write until its trailer has arrived, however long the memory pauses and whatever its last flits hold, and ``done`` follows the last write within the commit budget.
Without the hold, an image whose last token beats write nothing can have every write accepted during a pause before its trailer, and the commit follows the trailer, not the write (16 cycles in the verification note's case).
The hold changes no write and drops no flit: a held beat is always sent before its image's end flits, whatever the verdict, and a core reset clears it with the rest of the parser.

We chose the hold at the parser over two places in the tiles, because it is built once and leaves the hardened tile as it is:

.. list-table::
   :header-rows: 1

   * - Where the write waits
     - Reload
     - Area
     - Power
   * - Parser, latest writing beat (chosen)
     - 194 to 195 cycles. The last beat leaves as before, the beats ahead of it one cycle later.
     - At synthesis the top grows from 16,366 to 18,986 cells and from 2,582 to 2,925 um2, with 514 more flops (the hold register's load enable and the select ahead of the transmitters are each a 512-bit mux). The top needs 14 scan chains in place of 12.
     - About 0.9 mW at the top in the peak window, where every beat writes and the hold register loads in every cycle, so a clock gate would save nothing there.
   * - Tile dispatch, latest writing flit until the end flit
     - About 197 cycles, since each tile's last words wait for an end flit that leaves three cycles after the last token beat.
     - About 135 flops in each of eight tiles, 1,080 in all, and a new tile layout.
     - In the tile, against its power goal.
   * - Port, newest word until a newer one or the image's end
     - About 196 cycles.
     - A third queue entry at each port to keep one write a cycle (576 flops a tile, 4,608 in all), or ``pe_write_valid`` from a gate rather than a register, and a new tile layout.
     - In the tile, against its power goal.

End flit credit. A transmitter sends a dictionary or token flit only with two credits in hand, and an end flit with one.
Without that reserve, a PE that withholds its write slot fills the tile's ingress FIFO, the end flit waits at the transmitter for a whole credit loop (up to about nine cycles for the north tiles) after the last token flit leaves the FIFO, and ``done`` can come after the last write by more than the commit budget allows.
The reserve costs nothing in throughput, because four credits already cover the loop.

Commit controller. It registers the eight ``done`` and ``done_error`` inputs, decides, and registers ``commit`` or ``abort``.
Counted from the cycle ``c`` in which the last PE write is accepted: queue empty at edge ``c+1``, tile ``done`` at ``c+2``, controller's input register at ``c+3``, ``commit`` at ``c+4``, tile's commit register at ``c+5``, ``pe_commit`` at ``c+6``.
That is 6 cycles against the specification's limit of 7. Each hop between a tile and the controller must fit one cycle over about 200 um of wire.

Reset crossings. The synchronized core reset is passed into the register domain and the synchronized register reset into the core domain, each through a register.
Every crossing's sending and receiving registers, and the descriptor queue, are held in reset while either domain is in reset.
So after a lone reset both ends of every toggle agree, no false event appears, and no new event is taken until both domains run.

Cycle budgets
-------------

Reload of all 64 slots of all 64 PEs by single-PE references, write slots always free: each tile receives 512 references in 86 token flits (85 of six and one of two), so ``T`` is 172 and the image is 1 + 8 + 172 + 1 = 182 beats.
Each tile decodes three references a cycle and receives one flit of six every two cycles, so ingress and decode are matched.
From the last token beat (beat 180), the path is skid buffer, hold register, transmitter, up to two stations, tile input register, ingress FIFO, dispatch, lane (token FIFO bypassed), root, mid, leaf, queue, output register, which puts the last write near cycle 194 against the limit of 200.

Floorplan
---------

Two stacks of four tiles flank the spine. Tiles 0 to 3 form the west stack and tiles 4 to 7 the east stack, south to north.
West tiles are placed R0 and east tiles MY, so the PE ports on each tile's outer long edge face the die edge, and PE order runs south to north in both stacks.

* Tile: width to height 1:1.5, sized for a final utilization of 64%. PE ports on the outer long edge in PE order, each port's pins together. Link, done, commit, clock and reset pins on the inner edge at mid-height. Scan pins at the south end of the outer edge.
  Inside, ingress and dispatch lie near the inner edge, the lanes with their dictionaries in the middle, and the eight port blocks along the outer edge.
* Channels between tiles of a stack, and between each stack and the spine, are plain and at most 10 um wide.
* Spine: full height, about 48 um wide. Memory and register pins at its south end. Ingress, CRC, parser and registers lie at the south end, the stations at each tile pair, and the commit controller at the middle.
* Tiles route on M1 to M6 with power pins on M6. The top routes on M1 to M7, and M8 and M9 carry power only.
* At most 25% of the cells at each level, and of the whole cluster, may be SLVT. LVT is unrestricted.

Test
----

Every flop except synchronizer stages is a scan flop, in chains of at most 400 flops, balanced within 5% over the whole cluster, tile and top chains alike.
Each tile has 32 chains, each from a top port to a top port, and the top has 14 of its own, so that its chains of about 363 flops stay within 5% of the tiles' 371 and 372. The spare flops bring them to 366 to 370 and the tiles' to 372 to 374 (Spare cells).
Clock gates take ``scan_en`` on their test pin, and ``scan_en`` gets a buffer tree.
In ``shift`` (``test_mode`` 1, ``scan_en`` 1), ``scan_clk`` reaches both domains through the two clock muxes, so every scan flop shifts on one clock and no lock-up latch is needed.

Capture (``test_mode`` 1, ``scan_en`` 0) runs the functional paths between the core and register domains with ``scan_clk`` on both sides of the two muxes.
The scan flop's setup and hold checks on its data input do not depend on ``scan_en`` in the kit's timing views, so ``shift`` already times these paths on ``scan_clk``. The flat timing script still has a capture case of its own, with setup and hold at both corners, and its misses are fixed in the layout.

Spare cells
-----------

A block handed to chip integration must take a change of function after its base layers are frozen, on metal alone.
Both levels therefore carry spare cells, and the revision byte of the ``ID`` register can be set on metal.

The spares stand in groups. A group holds what a typical change of control logic needs, in 8.4 um of row (2.27 um2):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Threshold
     - Use
   * - ``INVx2``
     - 4
     - LVT
     - inversion, and an inverter pair where a path needs delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - LVT
     - enables, qualifiers, set and clear terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - LVT
     - a term of a next-state equation, and a two-input multiplexer from ``AOI22x1`` with one inverter
   * - ``XOR2x2``
     - 1
     - LVT
     - a compare or parity bit, and a polarity that must follow a signal
   * - ``BUFx6f``
     - 1
     - LVT
     - a new net of up to about 150 um on M4 (86 ps with a 127 ps transition at SS)
   * - ``SDFHx1``
     - 2
     - RVT
     - a new state bit or a pipeline stage
   * - ``TIELOx1``, ``TIEHIx1``
     - 2, 1
     - RVT
     - the low ties hold the inputs, 15 or 16 pins each, and the high tie serves a change that needs a 1

The gates are LVT so that a change on a path that must still meet 1.5 GHz is as fast as the kit allows, and their leakage is small beside the block's (power note, Spare cells). The flops are RVT like every flop of the design.
The edge strips at the top hold port buffers only, so their groups are small: two ``INVx2``, one ``NAND2x1``, one ``NOR2x1``, one ``BUFx6f``, one ``TIELOx1`` and one ``TIEHIx1`` (1.9 um of row, 0.52 um2).

* Spacing. A change through a spare at a distance d adds up to 2d of wire to the changed net, at about 0.18 fF/um on M2 to M4.
  With d at 27 um, the 54 um add about 10 fF, which cost an LVT ``INVx2`` about 25 ps at SS, and the wire's own delay adds 6 to 14 ps (Elmore, M4 to M2), together 31 to 39 ps or 5 to 6% of the period.
  We take that as the most a change may spend on wire. Every logic cell of a level is therefore within 25 um of a group's centre (Manhattan, from the cell's centre), so within about 27 um of any cell of the group.
* Groups. The tile has 32 groups in four columns and eight rows, spread evenly over the core. The west column lies among the eight port blocks, so each port's arbiter, queue and output registers have a group beside them, and the east column lies by ingress and dispatch. The farthest point of the core is about 17 um from a group.
  The top has groups in two columns along the spine, every 16 um through the south band (skid buffer, parser, CRC, transmitters, register block) and at most every 24 um above it (stations, commit controller), and small groups at most every 46 um along each edge strip. Each run divides its length evenly, with its end groups half a pitch from its ends. The farthest point is about 24 um from a group.
  The floorplan notes give the places (Tile floorplan and Top floorplan, Spare cells).
* Ties. Every input of a spare gate is tied low through its group's low ties, and every output is left open. A spare gate therefore never switches and costs leakage alone.
* Flops. The spare flops are scan flops on the chains, with ``D`` tied low. Each is clocked from the ungated clock of its domain and shifts like every other flop, so a used spare flop needs only ``D`` rewired and ``QN`` read, and it stays on its chain.
  In the tile they take ``clk`` and are sinks of the tree. At the top they take the core clock after its test mux, or, in the groups by the register block, one of the two takes the register clock, and each joins the nearest leaf net of its clock once the tree is built.
* Flow. The spares are placed by a stage of their own, ``spares``, between placement and the clock tree (``flow/cfg_tile/spares.tcl``, ``flow/cfg_top/spares.tcl``). It finds the core, the spine and the strips by query, puts each group at its place, links each spare flop into the chain behind the nearest scan flop of a chain still short of the balanced length, with the scan enable of the nearest scan flop, repairs the nets that it made, and lets the legalizer fit the groups into the placed design. The spares are then fixed, and the gates, ties and tie nets are kept from repair. The flops are kept from repair once the tree is built, since the tree builder must be free to connect them.
  Repair, the clock tree and the ECO stages therefore never move, resize, buffer or remove a spare, and a rebuild gives the same names and places (``spare_gNN_CELL_k``), by which an ECO addresses them.
  The floorplan check's spacing figure leaves the spares out of the logic cells it measures. Utilization, scan, power and the cell counts of the sign-off reports include them.
* Cost. The tile's groups take 72.8 um2 (608 cells), 1.2% of its cells, and with the repairs around them raise its final utilization from 64.7% to 65.6%, inside the floorplan check's band of 62% to 66% with about 0.4 points left. Should a rebuild leave the band, the tile drops to three columns (about 21 um to the farthest point), which saves 18 um2. The top's groups take 120.7 um2 (1,066 cells), 2.3% of its own cells.

Metal revision. ``ID[7:0]`` is the metal revision (``0x01``). Each bit comes from a wrapper (``cfg_revision``) that holds a ``TIEHIx1`` and a ``TIELOx1`` side by side, with the bit wired to one of them, so a change of metal alone can set either value.
The read logic used to fold the ``ID`` value into its gates, so no metal change could set it.
Synthesis keeps the wrapper's cells, the layout keeps them from repair from the floorplan on, and the spare stage places each bit's open tie beside the used one and fixes both.
A change of the revision is an ECO like any other: the layout's wires move, and a patch of ``cfg_revision``'s assignment keeps the RTL equal to the netlist. The testbench's expected ``ID`` must follow that patch. Release 1.4 made revision 0x02 so, and release 1.5 folds it into the RTL of a new base.

RTL freeze
----------

The RTL is frozen at commit ``0a83db9``, after the first full pass through layout, sign-off and flat timing at both levels.
A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit and listed in the review table.

At freeze the tile measured 90.504 x 135.756 um (12,286 um2, core 11,783 um2) at 64.2% final utilization, the spine with its two channels of 5.040 um 58.032 x 555.264 um (32,223 um2) between the stacks, and the die 243.648 x 555.264 um (135,289 um2), with channels of 2.484 um between the tiles of a stack.

Release 1.1 reopened the tile's RTL for its peak power (power note, Peak power), and the two changes stand in the review table (Design review, Changes after the freeze).
The gates removed the write-enable muxes, so the tile's outline was derived again: 81.216 x 121.824 um (9,894 um2, core 9,460 um2) at 64.7% final utilization.
The spine with its channels of 5.040 um (west) and 5.022 um (east) is 58.176 x 498.240 um (28,985 um2), the die 225.216 x 498.240 um (112,212 um2), and the channels between the tiles of a stack 2.016 um.

Release 1.2 reopened the top's RTL so that every image that commits meets the commit figure (Held beat), and the change stands in the review table (Design review, Held beat review and Changes after the freeze).
The tiles are unchanged, and so are the outlines, die and channels of release 1.1.

Release 1.3 reopened the top's RTL for the revision wrapper alone (Spare cells), and the change stands in the review table (Design review, Spare cell review and Changes after the freeze).
The spares fit both levels inside their outlines, so the outlines, die and channels of release 1.1 stand.

Release 1.4 leaves ``rtl/`` as it is. Its change of function is a patch in ``eco/``, applied to a copy, and a change of the top's metal alone (Metal revision 0x02).

Release 1.5 reopens the top's RTL to fold in metal revision 0x02's patch, and nothing else: the 1.6 GHz grade closed without a change of logic (Speed grades). The change stands in the review table (Design review, Changes after the freeze), and the outlines, die and channels of release 1.1 stand.

Metal revision 0x02
-------------------

This section is release 1.4's plan. Release 1.5 folds the change into the RTL of a new base (Speed grades), and the patches and the ECO script below stay at release 1.4's commit, ``b595e67``.

From metal revision 0x02 on, ``DESC_PUSH`` is refused, with SLVERR, ``ERROR.PUSH_REFUSED`` set and nothing queued, when ``DESC_BEATS`` is below 10, in place of the rule for 0.
Such a descriptor cannot hold an image, since the smallest image has 10 beats (header, eight dictionary beats, no token beat, trailer), and today it is fetched only to end in ``ERROR.HEADER_BAD``.
``ID`` reads ``32'h4346_4702``. Nothing else changes: ports, port timing, every other register and field, the image format, the resets and every outcome of the interface's table of requests that meet.

The change sits in the register block's refusal, a few gates of control, so it is made on release 1.3's base layers with spare cells and metal alone, and the base masks stand.
Release 1.3's RTL and layout scripts stay as they are and still rebuild its layouts. The RTL, testbench and model changes are patches in ``eco/``, which ``make`` applies to a copy of the project, and the layout change is a script on the top's routed database (``eco/cfg_top_eco.tcl``).

Gates in release 1.3's top
~~~~~~~~~~~~~~~~~~~~~~~~~~

We read these from release 1.3's routed top (top-37). ``DESC_BEATS`` is held in 16 ``SDFHx1`` flops, ``u_registers.desc_beats[15:0]``, which give only ``QN``, so its zero test is an AND of inverted bits:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs
     - Output
   * - ``_21117_``
     - ``AND4x1``
     - ``QN`` of bits 7 to 4 (bit 4 through ``rebuffer12737``)
     - ``_06206_``, bits 7:4 zero
   * - ``_21118_``
     - ``AND5x1``
     - ``_06206_`` (A), ``QN`` of bit 3 (``_00118_``, B), bit 2 (``_00117_``, C), bit 0 (``_00115_``, D), bit 1 through ``rebuffer12736`` (``net12736``, E)
     - ``_06207_``, bits 7:0 zero
   * - ``_21119_``, ``_21120_``
     - ``AND4x1``
     - ``QN`` of bits 11 to 8 and 15 to 12
     - ``_06208_``, ``_06209_``
   * - ``_21122_``
     - ``AO331x1``
     - the full queue's compare, ``_06207_ & _06208_ & _06209_``, and ``QN`` of the link reset's flop (``READY`` low)
     - ``_06211_``, the refusal's condition

``_06211_`` passes the inverter ``_21124_`` into the push decode (``_21334_``, ``_21125_``), which gives the queue's write, the response and the flag. ``_06207_`` has no other load, so a new function on it changes the refusal and nothing else.

Bits 3:0 are below 10 exactly when not (bit 3 and (bit 1 or bit 2)), which is one ``OAI21`` of the true bits. The descriptor queue's entries already take bits 1, 2 and 3 in true polarity from the inverters ``_21342_`` (``_06433_``), ``_21344_`` (``_06435_``) and ``_21346_`` (``_06437_``). So the change needs one spare cell:

* The ``OAI21x1`` of spare group ``g00`` (south band, beside the register block), ``spare_g00_OAI21x1_0``, takes ``_06433_`` on A1, ``_06435_`` on A2 and ``_06437_`` on B, in place of its tie net ``spare_g00_TIELOx1_1_net``, and drives a new net ``eco_desc_beats_3_0_below_10``. It is the unused ``OAI21x1`` with the least total distance to the four gates it joins (about 54 um, against about 70 um for group ``g01``'s).
* Pins B, C, D and E of ``_21118_`` leave ``_00118_``, ``_00117_``, ``_00115_`` and ``net12736`` for the new net, so ``_06207_`` becomes "bits 7:0 below 10" and the AO331's middle term "``DESC_BEATS`` below 10".

The revision ties move as well: bit 0's net ``_06686_`` leaves ``g_bit[0].u_high`` for ``g_bit[0].u_low``, bit 1's net ``_06699_`` leaves ``g_bit[1].u_low`` for ``g_bit[1].u_high``, and each tie that is left open takes the other's open net. The wrapper's assignment becomes ``{low[7:2], high[1], low[0]}``.

Twelve connections change on thirteen nets, and eleven of them are rerouted: the four register nets that lose a load, the three true nets and the tie net, the new net, and the two bit nets of ``ID``. The two open tie nets carry no wire. We estimate the new wire from the cells' places (Manhattan, centre to centre):

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Estimated new wire (um)
   * - ``eco_desc_beats_3_0_below_10``
     - new, ``spare_g00_OAI21x1_0`` to ``_21118_``
     - 13
   * - ``_06433_``
     - gains the spare's A1, 8 um west and 7 um south of ``_21342_``
     - 15
   * - ``_06435_``
     - gains A2, from ``_21344_``
     - 13
   * - ``_06437_``
     - gains B, from ``_21346_``
     - 12
   * - ``_00115_``, ``_00117_``, ``_00118_``, ``net12736``
     - each loses ``_21118_`` and is routed again whole
     - under 1 either way
   * - ``_06686_``, ``_06699_``
     - move to the neighbouring tie (0.2 um away)
     - under 1

Timing
~~~~~~

The new path runs in ``axi_clk`` (1,333.3 ps) from ``desc_beats[3:1]`` through ``rebuffer12736`` or the register's ``QN``, an inverter, the spare ``OAI21``, ``_21118_`` and the refusal into the queue's entry registers, its write pointer ``queue_write_pointer[1:0]``, ``s_axi_bresp`` and ``ERROR``.
The paths from the three true bits into the entry registers see the spare's input as one more load.
It gains an inverter and an ``OAI21`` with about 15 um of wire each, which we estimate at 100 ps at most at SS with the flow's 20 ps of setup uncertainty and 5% derate.
The worst path through ``_21118_`` has 557 ps of setup slack in release 1.3 (the flow's own extraction at SS), so it keeps over 450 ps.
Hold at FF can only grow on the new path, since every path through ``_21118_`` gains two gates, and the path through ``_21118_`` starts with 101 ps of hold slack.
The register nets that lose a load also feed the descriptor queue, the register's own hold logic and scan inputs: ``_00115_`` the next flop of its chain (``desc_address[6]/SI``), and ``net12736``, ``_00117_`` and ``_00118_``, through hold buffers, ``u_reader.request_address[1]``, ``[9]`` and ``[2]/SI``. Each is routed again whole, so its wire changes by under 1 um either way, and its loads' hold at FF may fall by about 2 ps, against at least 35 ps of hold slack today (the scan input of ``desc_address[6]`` in ``shift``). We read those loads again after the route.
In ``shift`` every flop takes its scan input, so the new gates carry no shift data, and the scan chains, scan enables and clocks are not touched. The new gates' paths into ``D`` are still timed on ``scan_clk``, like every data path (Test), with the slack they have in ``func`` and more.
Reset is unchanged: ``DESC_BEATS`` clears to 0 on a register reset, so every push after a reset is refused until ``DESC_BEATS`` is written with 10 or more, as the rule asks. The ties have no state.

On revision 0x02 no descriptor shorter than 10 beats reaches the reader. The testbench's cases that pushed short descriptors to reach ``HEADER_BAD``, the discard of a short descriptor, one-beat bad headers at full rate and token counts that wrap in 16 bits therefore move to descriptors of 10 beats or more, and the reader's wrap guard and bad headers faster than the crossing are then out of reach of the ports. The change leaves that logic as it is, and the base testbench keeps covering it on the base RTL, in the tile's sign-off of every ``make signoff``.

Targets
~~~~~~~

* No cell is added, removed, moved or resized, and no placement command runs.
* Eleven nets are rerouted, on the flow's signal layers, and the base layers, placement, pins, outline and clock tree stay as they are (sign-off's frozen check against release 1.3's final top).
* The router finds no violation and no antenna, and every touched net is routed.
* Setup and hold, in every mode and corner, stay met at the top and in flat timing, and every other target of release 1.3 holds on the changed top.
* The netlist after the change is equal to the patched RTL, in our own equivalence check and in sign-off's.

Should the spares within reach not build a later change on metal alone, that is a fault of the base, and it is recorded as such, not mended by adding a cell.

Speed grades
------------

The cluster is sold in two grades of the same silicon, sorted at test: the 1.5 GHz grade of the limits above, and a 1.6 GHz grade with the faster configuration memory part, 102.4 GB/s over 512 bits.
One layout per level serves both grades, from release 1.5 on.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``axi_clk``
     - ``scan_clk``
     - Configuration memory
   * - 1.5 GHz
     - 666.7 ps
     - 1,333.3 ps
     - 5 ns
     - 96 GB/s
   * - 1.6 GHz
     - 625.0 ps
     - 1,250.0 ps
     - 5 ns
     - 102.4 GB/s

Both grades are timed at the same corners (SS at 0.63 V and 100 C for setup), with 20 ps of setup and 8 ps of hold uncertainty and 5% derate early and late.
The top's port budgets stay in picoseconds at both grades, because the neighbours are the same silicon at the same corner: configuration memory 300 ps each way, PE ports 235 ps, AXI4-Lite 650 ps, each with a minimum of 0.
So every core-clock port path loses the whole 41.7 ps at 1.6 GHz, and every AXI4-Lite path loses 83.3 ps: 1,333.3 - 20 - 650 = 663.3 ps becomes 1,250 - 20 - 650 = 580 ps.

What holds at both grades:

* the cycle figures, counted as today: reload within 200 cycles and commit within 7;
* the queue depth, the one-cycle port arbitration, ``LANES`` = 3, eight tiles and 64 PE ports;
* the outline, the tile utilization band of 62 to 66%, the channels and the scan chains; scan shift stays at 200 MHz;
* at most 25% SLVT cells, the 60 ps clock transition, and a static drop of at most 3% per rail at 1.25 times peak power. At 1.6 GHz, power and drop are measured with the peak workload at 625 ps.

Release 1.5 carries metal revision 0x02's function in its RTL: ``DESC_PUSH`` is refused below 10 beats and ``ID`` reads ``32'h4346_4702`` in both grades, because software sees the same registers.
The revision byte names the register behaviour, not the base, so a release 1.5 part and a release 1.4 part read the same ``ID``.
The revision tie pairs and the spare groups stay, so the new base can take metal revisions of its own.

Each level has one configuration for each grade: ``cfg_tile`` and ``cfg_top`` with the 1.5 GHz limits, and ``cfg_tile_1600`` and ``cfg_top_1600`` with the 1.6 GHz limits.
Each configuration has its own design file, with the grade's clocks, and its own functional constraints. The layouts, views and spare lists are shared.
The flow closes both layouts against the 1.6 GHz constraints. Setup is then met at 1.5 GHz with 41.7 ps more on every path, and hold does not depend on the period.

Paths that miss at 625 ps on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any change, we timed release 1.4's layouts (commit ``b595e67``: the tile, and the top after metal revision 0x02) with the 1.6 GHz configurations, using sign-off's slack, electrical and clocks groups. We also ran flat timing in ``func`` at SS and FF with the 1.6 GHz constraints.
The run record "1.6 GHz grade on release 1.4's layouts" lists the tables in full, from ``scripts/path_classes.py``.
That script sorts each endpoint's worst path into a class by its start and end.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS, worst (ps)
     - Endpoints that miss setup
     - Hold at FF, worst (ps)
   * - tile, with the 1.5 GHz link budget of 400 ps carried over
     - -33.3
     - 481 of 23,975
     - +6.3
   * - tile, with the budgets derived again (below)
     - -27.7
     - 348 of 23,975
     - +6.3
   * - top, with the tiles' timing views
     - -35.4, and -29.0 on the tiles' minimum period
     - 1,429 of 11,652
     - +6.8 in ``func``, +2.4 in ``shift``
   * - flat, top with eight tiles
     - -32.8
     - 3,323
     - +7.9

The classes that miss, and the ones nearest to missing, are below. Every class not listed keeps over 25 ps of setup at 625 ps. Every class keeps at least 6.3 ps of hold at FF in ``func``, and P2 keeps 2.4 ps in ``shift``. Hold does not move with the period.

.. list-table::
   :header-rows: 1
   :widths: 6 20 10 10 54

   * - #
     - Class
     - Worst (ps)
     - Missing
     - Cause
   * - T1
     - tile: PE ready into the write slot
     - -27.7
     - 323 of 608
     - ``pe_write_ready`` passes a hold buffer (an RVT ``BUFx2``, 30 ps at SS, for the -10 ps minimum) and the input buffer. Then the load term ``!write_valid || write_ready`` (an ``OR2x6`` with fan-out 29, and a ``BUFx4f`` with 14) fans out to the queue's read side (``read_pointer``, ``queue_occupied``) and to the 72 enables of the slot and data registers. The mux ahead of each of those registers is an ``OR2``, an ``OA331`` and an inverter. The port registers' branch has no clock gate, so at SS they are clocked 50 ps ahead of the late-derated mean; 21 ps of that is derate.
   * - T2
     - tile: ingress and dispatch
     - -17.2
     - 12 of 5,164
     - The ingress FIFO's ``read_select`` into the dispatch's dictionary count and lane base.
   * - T3
     - tile: lane credits and head select
     - -10.6
     - 13 of 3,975
     - A lane's credit count into its head select.
   * - T4
     - tile: link, commit and abort inputs
     - -33.3 with 400 ps, +36.7 with 330 ps
     - 133 of 133 with 400 ps
     - The tile's side is an input buffer, hold buffers for the -25 ps minimum and the register, about 238 ps at SS. There is no logic to move.
   * - T5
     - tile: minimum period seen from the top
     - -29.0
     - 8 of 8 tile clock pins
     - The tile's view gives a minimum period of 654.0 ps: the worst path inside the tile, with the tile's own tree derated and no credit for the part that launch and capture share. That is 18.4 ps more than the tile's own timing shows for the same path (``credits`` into ``head_select``). Flat timing reads the same paths 18.4 ps worse than the tile alone.
   * - P1
     - top: PE ready into the tiles
     - -35.4
     - 59 of 64
     - The port's input buffer in the edge strip, then the tile's view, which holds T1. Flat timing gives -31.9.
   * - P2
     - top: memory data into the skid buffer
     - -30.2
     - 671 of 957
     - ``cm_rsp_data`` passes three LVT hold buffers (63 ps at SS) for the minimum of 0, which keeps only 6.8 ps of hold in ``func`` and 2.4 ps in ``shift`` at FF. Then come a ``BUFx4`` and the skid's two ``AO32`` mux gates. At SS the skid registers are clocked 75 ps ahead of the late-derated reference, and 52 ps of that is the 5% derate on each side of about 520 ps of insertion.
   * - P3
     - top: skid buffer to the transmitters
     - -25.9
     - 572 of 1,207
     - The skid's head fans out to the eight transmitters' link data and credit checks, across the south band.
   * - P4
     - top: memory handshakes into the reader
     - -20.9
     - 60 of 75
     - ``cm_rsp_valid`` into the reader's head counters, and ``cm_req_ready`` into its tail, through the port's buffer, a hold buffer and the counters' enables.
   * - P5
     - top: skid buffer
     - -17.7
     - 60 of 726
     - The skid's head register back into itself, through its own mux.
   * - P6
     - top: reader address and load timer
     - -9.6
     - 7 of 239
     - The reader's request address and the load timer's age counters.
   * - P7
     - top: register block on ``axi_clk``
     - +15.3 inside, +52.5 at the AXI4-Lite ports
     - 0
     - The event records from the core domain into ``ABORTS``. The AXI4-Lite paths lose 83.3 ps and still pass.
   * - P8
     - top: parser, CRC and held beat
     - +6.6
     - 0
     - The skid's head into the held beat.

Fixes, at each class's cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixes are taken in three steps. Each step is one layout run at both levels, with a run record, before the next step is chosen.

1. The flow closes at 625 ps, and SLVT is placed by path slack.

   * Synthesis and both layouts take the 1.6 GHz constraints.
   * A scripted step on the placed, clock-built and routed database swaps each RVT or LVT cell on a path that misses its target slack for its SLVT twin. SLVT cells have the same footprint, pins and wiring, so a routed database needs no new route.
   * The step keeps a swap only where the path's endpoint keeps its hold margin at FF, and where the design's worst hold does not fall.
   * It stops at 20% of the level's cells, which leaves room under the 25% limit, and the layout check measures the share against 25%.
   * The target is the level's setup margin. In the tile, paths between the tile's own registers aim for 25 ps, for T5, and the tile's slow view is judged itself: its minimum period must stay 10 ps under 625 ps (``make check-tile-view``).
   * Flops, latches and clock gates stay RVT, as the specification gives them.
   * This step takes T1 to T3, P3, P5, P6 and the gates of P2 and P4. SLVT is about 15% faster than LVT at SS for the same cell (for ``BUFx2``, 20.8 against 24.8 ps at SS in the kit's tables), so a path of five or six gates gains 15 to 25 ps.
2. Clocks and hold cells.

   * The hold cells on the port paths of P2, P4 and T1 are chosen by their delay at SS against FF, and each is checked by its setup cost. The kit's tables give SS/FF delay ratios of 1.90 for RVT buffers, 1.76 for LVT and 1.65 for SLVT. So an SLVT hold buffer costs about 13% less setup at SS than an LVT one for the same hold at FF. The kit's ``HB`` delay cells do no better (2.1 to 2.2 in RVT) and stay barred.
   * The skid's placement is not moved alone, since its registers also feed the held beat (P8), the transmitters (P3) and the CRC (Design review, Speed grade review, row 13).
   * The top's tree gets no more insertion than release 1.4's. On a port path, each 100 ps of insertion costs about 10 ps of setup at SS and 10 ps of hold at FF, but the insertion cannot fall below about 245 ps to the farthest tile pin plus the tile's 217 ps, and the top's clock transition is already 54.6 ps at SS, so this gains P2 and P4 at most about 4 ps.
   * An earlier clock at the port registers themselves cuts more hold delay than it costs setup only where the hold buffers' ratio exceeds the clock's. With LVT buffers (1.76) against the tree's 1.6, that gain is small, so we move the clock arrival at the port registers only if a run shows the gain.
   * Sign-off holds port registers within 30 ps of the mean arrival at every corner.
3. Restructuring and pipeline registers, for what the first two steps leave.

   * T1: the load term enters each output register's mux last, as a two-input select, after the read pointer's word select.
   * P4: ``cm_rsp_valid`` enters the reader's counters last.
   * P3: a register stage between the skid's head and the transmitters. Its cost is one cycle on every flit. The reload figure is 194 cycles today against 200, so it becomes 195. The commit figure counts from the last PE write, after the flit has passed, so it stays 6 against 7. The locked testbench's reload and commit checks cover it.
   * P2: the skid's two-gate load mux stands between the port and its registers. An input register that always loads, with no enable and no mux, takes ``cm_rsp_data``, its valid and the reader's marks, and the skid grows to three entries so that ``cm_rsp_ready`` stays registered. The port path is then the port buffer and the hold padding, about 105 ps at SS against about 210 ps. It costs a cycle of reload (196 with the P3 stage as well, against 200), about 1,060 flops, four more top scan chains (18, so that no chain passes 400 flops) and about 1 to 2 mW. The minimum input delay of 0 is kept at both grades.
   * P3: if a stage is needed, it is a register after the skid that holds the beat with its parity, marks, age and quiet flag, and its write flag computed in. The parser decides from that registered flag, so the transmitters' credit count stays one-cycle (Design review, Speed grade review, row 8).
   * The link inputs (T4) have no logic ahead of their registers. Their minimum is derived again instead (below), which takes their hold buffers away.

Any change that keeps every register is proved equal to release 1.4's RTL with metal revision 0x02 by our equivalence check.
A change that adds a register is covered by the cycle budgets above and the locked testbench, and the verification note names the tests that reach it.
If the grade still misses after three different steps, each with its run record, its misses stay listed in sign-off's pending list with the best figure and the limiting path. Release 1.5 then goes out with the 1.5 GHz grade signed off.

Tile budgets and clock targets at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's own budgets (timing note, Tile budgets) are derived again from the top's real launch, hop, skew and derate. The top's side is the same silicon at both grades, so they are the same at both grades, in picoseconds:

* Link, commit and abort inputs.

  * The estimate for the top's side: 85 ps of clock-to-output at SS, about 90 ps for 200 um of M5 with one repeater, about 25 ps of port buffers and 25 ps of skew, which gives 225 ps. The 5% derate on each side of the top's share of the insertion, about 2 x 5% x 325 ps = 33 ps, brings it to 258 ps.
  * Flat timing of release 1.4 at 625 ps reads the top's side higher, at 344 ps. The link inputs keep +22.7 ps there, against +36.7 ps in the tile alone with 330 ps.
  * The budget is therefore 350 ps, which leaves the tile 625 - 20 - 350 = 255 ps for the 238 ps that it uses. Carrying over the 400 ps of 1.5 GHz would leave -33 ps.
* ``link_credit``, ``done`` and ``done_error`` outputs: 400 ps, as before. Flat timing reads the top's side at 322 ps.
* The minimum of the link, commit and abort inputs is derived like the maximum: the top's launch at FF (a spine flop's clock-to-output and the port buffers, over 40 ps) less the 25 ps of skew gives +15 ps, in ``func`` and ``shift``. The -25 ps of the first budgets was not derived, and it cost the tile four hold buffers, about 145 ps at SS, on each of these inputs.
* ``pe_write_ready``: 310 ps, up from 300 ps: the top's 235 ps, 25 ps of skew and about 40 ps of derate, and flat timing reads 304 ps, while the top's sign-off through the tile's view read P1 7.7 ps worse than the tile alone.
* PE outputs: 340 ps, up from 300 ps. Flat timing of release 1.4 reads the top's side of these paths at 335 ps, 35 ps over 300, from the derate on the top's share of the insertion.
* Reset 300 ps, scan 200 ps and every minimum stay as they are.

Clock tree targets at 625 ps:

* Each level's skew to the other's mean arrival stays within 25 ps at every corner, and port registers within 30 ps of their level's mean arrival (sign-off's 5% of 625 ps is 31.25 ps).
* Transition stays at 60 ps at every corner. That is 9.6% of the period, and it costs a register-to-register path at most 4 ps against a 40 ps edge.
* The insertion of the top's registers, measured at FF by flat timing, is 322.8 ps on release 1.4, over the 185 to 260 ps of the plan's shares (Clocking and budgets, Clock delay shares). The target is no more than release 1.4's, since a shorter tree gains little (step 2).

Power and drop at 1.6 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock for the same workload in cycles: a tile's 23.35 mW at 1.5 GHz becomes about 24.9 mW at 1.6 GHz.

SLVT adds leakage. At TT, sign-off's power corner, an SLVT ``BUFx2`` leaks 13.7 nW, against 1.36 nW in LVT and 0.14 nW in RVT.
If 20% of a tile's 30,000 logic cells go SLVT at about 20 nW each, that is about 0.12 mW a tile, and the whole tile leaks 0.011 mW today. So a tile comes to about 25.0 mW, against its goal of 28.8 mW at 1.6 GHz, and the cluster to about 233 mW.

Release 1.5's ``make signoff`` measured 25.19 mW a tile and 236.9 mW for the cluster at 1.6 GHz, and 2.273% at most per instance at 1.25 times peak power (``u_tile4``, VDD), with 0.04% of the tile's cells and 4.61% of the top's SLVT.

Static drop is linear in current, so each drop grows by the factor 1.067 plus the leakage. The estimates per instance at 1.25 times peak power, from release 1.4's report, are:

.. list-table::
   :header-rows: 1

   * - Instance and rail
     - Release 1.4 at 1.5 GHz
     - Estimate at 1.6 GHz
     - Limit
   * - ``u_tile7`` VSS, the worst
     - 2.089%
     - 2.23%
     - 3%
   * - ``u_tile4`` VDD
     - 1.964%
     - 2.10%
     - 3%
   * - the other tiles, per rail
     - 0.90 to 1.73%
     - 0.96 to 1.85%
     - 3%
   * - the spine's own cells, VSS
     - 1.678%
     - 1.79%
     - 3%
   * - sign-off's drop of the top alone
     - 1.02%
     - 1.09%
     - 1.9% (the top's share)

Row outline
-----------

A second product places its clusters so that the configuration block must be wide and flat.
For it we build a derivative, release 1.6, in which the same eight tiles stand in two rows of four on either side of a horizontal spine.
The function, RTL, testbench, clocks and limits are those of release 1.5's 1.5 GHz grade, and the row outline is offered at 1.5 GHz only.
The row top therefore closes at the 1.5 GHz periods (666.665 and 1,333.33 ps) with the flow's own margins (``constraints/cfg_top_rows_flow.sdc``), and not at the 625 ps of the stacks outline's flow constraints, which would spend SLVT cells and hold margin on a period that the row outline is never signed off at.
The row tile keeps the stacks tile's netlist and flow constraints at 625 ps, so that its timing view leaves the top the same margin under 666.7 ps as the stacks tile's view leaves under 625 ps.
The row top's flow constraints also repair the hold of ``rst_n`` and ``axi_rst_n`` against ``scan_clk`` through the reset bypass, into every register but the synchronizers' first stages. The stacks outline's flow constraints leave those paths out and its placement meets them, but the row top's first layout missed one by 10.1 ps in ``shift`` at FF (run top-r1).
Its sign-off configurations are ``cfg_tile_rows`` and ``cfg_top_rows``. Their locked limits are those of ``cfg_tile`` and ``cfg_top``, die area goals included (12,300 and 135,300 um2).

Both outlines are built and signed off from one checkout, and the stacks outline's layouts must rebuild unchanged, with the same DEF as release 1.5.
The row outline therefore has scripts and settings of its own and changes none of the stacks outline's.

The sizes below are derived from the tile's outline and the plan's rules, and every size is rounded up to the 0.576 um macro grid.
The row outline's floorplan stage fixes the exact figures, and its layout run records them.
Where a figure has a counterpart in the stacks outline, we measured it on release 1.5's layouts and reports (``make signoff`` at ``b25334b``), and the text says so.

Tile outline
~~~~~~~~~~~~

The row tile takes the stacks tile's outline turned in size only, 121.824 x 81.216 um, so it is 1.5:1 width to height with the same 9,894 um2 and the same 64% utilization target.
The height, 81.216 um, is 141 steps of the macro grid, so a tile mirrored about its x axis stays on the top's grid.
The core margin stays 1.08 um (four rows, twenty sites), which leaves a core of 119.664 um by 292 rows (78.84 um), 9,434 um2.
That is 0.2% less than the stacks tile's core of 443 rows.
The band of 62 to 66% is measured with the taps and end caps, and on that measure release 1.5's routed tile (6,121.9 um2 of cells) stands at 65.2%.
The first row tile came out at 65.1% (6,110.1 um2 of cells), 0.9 points under the ceiling.

The tile cannot be the stacks tile turned by 90 degrees.
The kit's FinFET gates must all run one way across the die, so every instance at the top is placed R0 or MX, never R90, and the tile is laid out again with its rows (0.27 um) along its long edge.
Its floorplan keeps the data flow of the stacks tile. Ingress and dispatch lie along the inner (south) edge, the lanes and their dictionaries in the middle, and the eight port blocks along the outer (north) edge beside their pins.
The flow now crosses the rows instead of running along them.
The tile's grid is the stacks tile's: M1 and M2 rails, M5 straps of 0.12 um in pairs every 2.7 um, and M6 straps of 0.288 um every 5.4 um to the die edge, which are the supply pins.

North-row tiles are placed R0 and south-row tiles MX, so the outer edge faces the die edge in both rows.
MX keeps every pin's x, so PE order runs from west to east in both rows, and the M3 pins stay on the top's M3 tracks (the tile pitch of 123.840 um is a whole number of M3 pitches).

Tile pins
~~~~~~~~~

A pin on the north or south edge must be on a vertical layer.
Every signal pin is on M3, 0.018 x 0.24 um, one pin every third M3 track (0.108 um), in the order below from west to east.
The positions below follow from that rule, and the row tile's pin placement records the exact ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Order
     - Pins
     - x (um)
   * - north
     - scan
     - ``scan_en``, then ``scan_in[c]``, ``scan_out[c]`` for c = 0 to 31
     - 65
     - 2.0 to 8.9
   * - north
     - port p, p = 0 to 7
     - ``pe_write_valid[p]``, ``pe_write_ready[p]``, ``pe_write_slot[8p+7:8p]``, ``pe_write_data[64p+63:64p]``, ``pe_commit[p]``
     - 75 each
     - 12.8 + 13.74p to 20.8 + 13.74p
   * - south
     - link and control
     - ``link_data[63:0]``, ``link_valid``, ``link_kind[1:0]``, ``link_credit``, ``rst_n``, ``clk``, ``commit``, ``abort``, ``done``, ``done_error``, ``link_data[127:64]``
     - 138
     - 53.5 to 68.3, ``clk`` at 60.9

The eight port groups share the north edge east of the scan pins in equal slots of about 13.7 um, each group centred in its slot.
On the south edge ``clk`` sits at mid-width and the group is centred on it.
The supply pins stay on M6, as in the stacks tile.

We measured the stacks tile's pins in release 1.5's routed tile: 803 signal pins on M4 at 0.144 um, 665 on the outer edge (2.03 to 118.38 um) and 138 on the inner edge (50.99 to 70.72 um, ``clk`` at 60.924 um).
The row tile has the same pins, but on a vertical layer they share the edge with the tile's M5 straps and their via stacks:

* M5 at one pin every third track (0.144 um) would give 846 places along 121.824 um. The M5 strap pairs cross the whole core, and in release 1.5's tile they keep a minimum-width M5 wire off 226 of the 1,692 M5 tracks at the 0.024 um minimum spacing, and off 293 at the 0.072 um that the kit asks beside a wire wider than 0.025 um. That is 8 to 10 of every 56 tracks.
  On a regular grid of every third track, the north edge then has 700 to 733 places on M5 for 665 pins, a margin of 5 to 10%, and each port's 75 pins would be split around five strap pairs.
* M3 carries no straps. Its only obstacles in the core are the M3 pads (0.09 um) of the M2-to-M5 via stacks under each M5 strap, which block 8 of every 75 M3 tracks (240 of 2,256 in release 1.5's tile).
  One pin every third M3 track gives 1,128 places along the north edge against 665 pins. The strap pitch is 75 tracks, so every strap pair blocks the same two or three of them, and 993 or 1,038 places are clear of the via stacks, depending on where the count starts.

The M5 straps stop 1.06 um inside the die edge, so a pin never meets them, but a wire from a pin on a blocked track would have to leave it through a via within that margin, and we do not count on that for M5.
On M3 the pin placement starts each port group on its own track and does not skip the via stacks, so in the first row tile 70 of the 665 north pins stand on M3 tracks that a via stack blocks in the core. Their wires leave the track within the 1.08 um margin, and that tile routed without a violation. The router's violation count on every row tile checks it.

Die and spine
~~~~~~~~~~~~~

The die is built from the tile, two edge strips, two end margins, the channels and the spine, as in the stacks outline (Top floorplan, Die size), turned.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Reason
   * - Tile, w x h
     - 121.824 x 81.216 um
     - the row tile's outline
   * - Edge strip, e
     - 2.304 um
     - rows for the buffers of the tiles' ports, between each row of tiles and the north or south die edge
   * - End margin, b
     - 2.304 um
     - west and east die edges
   * - Row channel, c
     - 5.0 um
     - between each row of tiles and the spine
   * - Tile pitch, p
     - w + 2.0 um, rounded up to the grid: 123.840 um
     - leaves a 2.016 um channel between the tiles of a row
   * - Spine, s
     - 76.0 um, then rounded
     - the horizontal track count (below)

The width is 2 b + 3 p + w = 497.952 um, rounded up to 498.240 um, and the height 2 (e + h + c) + s = 253.040 um, rounded up to 253.440 um.
The grid rounding puts the spine's south edge at 88.704 um, so each row channel is 5.184 um and the spine 76.032 um, 86.400 um with its two channels. The die is 126,274 um2, inside the goal of 135,300 um2 and 12.5% larger than the stacks die (112,212 um2).
The core spans the die's height and stops 2.268 um (whole sites) short of the west and east edges, so the straps stay clear of the pins at the west end.

In the stacks outline the spine's long wires run north on the vertical layers M3, M5 and M7. In the row outline they run east on the horizontal layers, and only M4 and M6 can take them, since M2 is taken by the rails and the cells' pins.
The spine's height is therefore set by a track count.

* Wires. Beyond the first tile column (tiles 0 and 4) run six links of 132 wires each (``link_data``, ``link_kind``, ``link_valid``, ``link_credit``), 792 in all. With them run ``done`` and ``done_error`` of those six tiles (12), ``commit`` and ``abort`` for the three columns (6, since release 1.5's top drives both tiles of a column from one net) and the six tiles' resets (6). That is 816 wires.
* Tracks. M4 has 20.8 tracks per um (0.048 um pitch) and M6 15.6 (0.064 um), 36.5 per um together. The stacks spine was planned on about 2,000 vertical tracks in its 58 um after the straps and the router's reserve, 54% of its 64.2 raw tracks per um. The same share gives 19 usable horizontal tracks per um.
* Height. The 816 wires may take at most half of the usable tracks, so the spine and its channels need 2 x 816 / 19 = 85.9 um, which gives a spine of 76 um between two 5 um channels. At 86.4 um the wires take 49.7%.

A spine of 70 um (80 um with its channels) would offer about 1,520 tracks, and the 816 wires would take 54% of them (Design review, Row outline review, row 1).

We checked this count against release 1.5's routed top, and counted the row spine's tracks in the same way:

* Across the stacks spine and its channels (58.176 um) there are 3,737 vertical tracks on M3, M5 and M7, and 3,079 of them are clear of the straps and their via stacks, 2,617 after the router's 15% reserve. The estimate of about 2,000 (Top floorplan, Spine) was therefore conservative.
  At y = 172 um, above the south band and below the first stations, 902 routed nets cross the spine, 29% of the clear tracks.
  The top's global route ended one track over on one gcell edge in the south band (x 102.6, y 154.5 um) with the 15% reserve, and detailed routing ended without a violation.
* In the row spine, the M2-to-M5 via stacks at every crossing of a rail and an M5 strap leave M4 pads on the rail lines, every 1.08 um along the spine. A long M4 wire must keep 0.048 um from a rail, which takes 15 of every 45 M4 tracks in the spine's rows. Release 1.5's top shows the effect. Of the 906 M4 wires that cross the stacks spine's centre line, only 98 lie on those tracks, which are a third of the tracks.
  The M6 straps (0.288 um, one every 2.7 um) take 7 of every 42 M6 tracks.
  Across the row spine and its channels that leaves 1,248 of 1,800 M4 tracks and 1,116 of 1,350 M6 tracks, 2,364 in all, and 2,009 after the router's reserve (23.3 per um). The 816 wires take 41% of them.
* The clocks and scan enables of the six far tiles are buffer trees and add about 12 wires (828, 50.4% at 19 per um, 41% of the counted tracks).

Channels
~~~~~~~~

The channels between the tiles of a row are 2.016 um and carry nothing but the top's straps.
The row channels are 5.184 um and carry the links and control wires from the spine to the tiles' south-edge pins on M3, and their horizontal tracks count with the spine's.
Both kinds are plain and under the 10 um limit.
The rows that would cross the tiles and the channels are cut back to a strip of 43 sites (2.3 um) between the east tiles and the core's east edge, where they hold only their two end taps, and which the grid feeds as any strip.
So no cell, tap or rail stands in a channel, while every row height keeps a tapped row, which sign-off's placement check needs: it indexes the rows as one column, and it judges each row's distance to a tap (runs top-r2 to top-r6).
The core starts one row above the south die edge, so that no rail or via of the south strip's first row crosses the die edge.

Top ports
~~~~~~~~~

A port that is wired to one tile pin alone sits on the die edge level with that pin and on its layer.
All other ports are placed at the west end of the spine by the pin placer, two tracks from pin to pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``pe_*`` of tile t (index 8t+p)
     - south for tiles 0 to 3, north for tiles 4 to 7
     - M3, as the tile pin
     - level with the tile's pins, so in PE order from west to east
   * - ``scan_in``, ``scan_out`` bits 32t to 32t+31
     - as for tile t
     - M3, as the tile pin
     - level with the tile's scan pins, at the west end of its outer edge
   * - ``cm_*``, ``s_axi_*``
     - west, within the spine
     - M4, M6
     - by the pin placer
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - west, within the spine
     - M4, M6
     - by the pin placer
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 256 to 269
     - west, within the spine
     - M4, M6
     - by the pin placer

Release 1.5's top has 705 ports at the south end of its spine (564 memory, 106 register and 35 clock, reset and test pins), 403 on M5 and 302 on M7 between x = 88.52 and 136.62 um.
At two tracks from pin to pin, the row spine's 76 um hold about 795 pins on M4 and 597 on M6, about 1,390 places, and 48 um of it would still hold about 875.
The 5,312 ports wired to tile pins take 2,656 of the 4,613 M3 places along each of the north and south edges. Their buffers stand in the edge strips beside their pins, in an exclusive region, as in the stacks top.

Placement and clock
~~~~~~~~~~~~~~~~~~~

The data enters at the west end of the spine and runs east to the tile columns in turn.
The register groups are held to bands across the spine for the first placement, as in the stacks top (Top floorplan, Placement by data flow), with each band now a stretch of the spine's length.

.. list-table::
   :header-rows: 1

   * - Band
     - Modules
     - Centre
   * - west
     - ``u_reader``, ``u_skid``, ``u_crc``, ``u_parser``, ``u_registers``, ``u_load_timer``, ``u_core_events``, ``u_transmitter0`` to ``7``
     - starts at the west end
   * - column 1
     - ``u_station1``, ``u_station5``
     - middle of tile column 1 (tiles 1 and 5)
   * - tiles 3 and 7, first stations
     - ``u_station3_south``, ``u_station7_south``
     - three quarters along tile column 1
   * - commit
     - ``u_commit``
     - middle of the spine
   * - column 2
     - ``u_station2``, ``u_station6``
     - middle of tile column 2
   * - column 3
     - ``u_station3_north``, ``u_station7_north``
     - middle of tile column 3

The commit controller at the middle of the spine lies about 190 um in a straight line from the inner pins of tiles 0, 3, 4 and 7, as in the stacks outline, where release 1.5's controller stands 189.5 um from tile 0's ``commit`` pin.
The spine is 28 um taller, so the Manhattan wire of that hop grows from 220.6 um to about 229 um.
In the first row top the commit register stands at about (248.0, 125.6) um, 227 um (Manhattan) from the ``commit`` pin of tile 0 and 231 um from that of tile 7, and every commit, abort and done hop keeps more than 12.6 ps of setup at 625 ps with the tiles' timing views. It stays a one-cycle hop, and flat timing checks it.

The clock enters at the west end, and the tree builder takes the tiles' clock pins as sinks with the insertion delay of their timing views, as in the stacks top.
The farthest tile clock pins (tiles 3 and 7) lie 434.7 um along the spine from the west edge, as those of tiles 3 and 7 lie from the south edge in the stacks outline, and 43.2 um from the spine's centre line against 29.1 um.

The tree is not the stacks top's, although its reach is the same. We compared the first row top with the stacks top rebuilt from the same checkout, both from the flow's reports at 625 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stacks top
     - First row top
   * - Mean arrival at the port registers, SS
     - 491.7 ps
     - 527.4 ps
   * - Mean arrival at the port registers, FF
     - 310.4 ps
     - 331.1 ps
   * - Earliest and latest port register about the mean, FF
     - -13.5 to +5.5 ps
     - -27.0 to +12.9 ps
   * - ``axi_clk`` ahead of the core registers' mean arrival before balancing, and the delay cells that close it
     - 192.6 ps, 8 cells
     - 375.4 ps, 15 cells
   * - Worst hold at FF after routing
     - 4.2 ps
     - 1.0 ps (``cm_rsp_data`` into ``u_skid``)

The earliest port register at FF is 6.3 ps inside sign-off's 33.3 ps (5% of 666.7 ps). The row top needs about twice the stacks top's delay cells on ``axi_clk``, and in the stacks top those cells already left the register domain 19.3 ps early at FF (run top-26, Top floorplan, Clock tree), since LVT cells speed up more from SS to FF than the tree does.
The targets of the row top are those of the stacks top: port registers within 30 ps of their mean arrival at SS and at FF, and at least 4 ps of hold in the flow after routing. The clock stage must balance ``axi_clk`` at FF as well as at SS, and the layout check reads the spread of the port registers at both corners.

Grid and bumps
~~~~~~~~~~~~~~

The top's grid is the stacks top's (power note, Grid), with M1 and M2 rails in the spine and strips, M5 straps of 0.12 um every 2.16 um and M6 straps of 0.288 um every 5.4 um in the spine and channels, M7 straps of 0.544 um every 10.8 um over the tiles and the spine, joining the tiles' M6 pins, and M8 and M9 straps of 1.6 um every 5.4 um, which carry power only.
The north and south strips now run along the rows, and the core spans the die's height, so the regular M5 and M7 straps run through both strips and feed their rails. The strips need no pair of their own, unlike the stacks top's strips, which run across the rows.

The bumps follow the same rule (power note, Bump map), with a 50 um pitch, the first at (25, 25) um from the lower-left corner, VDD and VSS alternating in both directions, and a bump kept where its 20 um pad lies wholly inside the die.
The row outline gets its own map, generated by the same script from the row top's floorplan.

* The die of 498.240 x 253.440 um takes 10 columns and 5 rows, 50 bumps, 25 VDD and 25 VSS. The spine lies under the third row (y = 125 um).
* The outer bump centres lie 25.0 um from the west and south edges, 23.2 um from the east edge and 28.4 um from the north edge. In the stacks die the last column stands 50.2 um from the east edge, which is where release 1.5's worst drops are.
* Each of tiles 0, 1, 2, 4, 5 and 6 has two bump centres per rail over it, and tiles 3 and 7 have three. The bumps at x = 125 um stand in the channel between the first two columns, with their pads over both tiles.

IR per instance
~~~~~~~~~~~~~~~

The figures below are estimates. The per-instance report at 1.25 times peak power at 1.5 GHz on the row top checks them, at all eight instances and the spine's cells, against 3% per rail.

The row die is close to the stacks die reflected in its diagonal.
The reflection maps the south row onto the west stack, tile t onto tile t, and the bump lattice onto itself with the same rails, so each south-row tile has exactly the bump offsets of its west-stack counterpart.
Each north-row tile has the same pattern with its outer edge 3.4 um farther from the bump row over it (26.1 um against 22.7 um).
The top's drop is set mostly by how far the current spreads from a pad on the M8 and M9 straps (power note, Grid), and those two layers are the same in both directions.

We therefore take each instance's counterpart in release 1.5's per-instance report, which was run at 1.6 GHz only, and scale it by the tile's power at 1.5 GHz over its power at 1.6 GHz (23.60 / 25.19 = 0.937). The spine's power scales by the same ratio.
We add 0.05 points in the north row for its longer reach.
The tile's own share is taken as the stacks tile's (0.426% on VDD and 0.306% on VSS at 1.25 times peak power at 1.6 GHz), since its grid is the same, and the row tile's sign-off measures it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bumps per rail over it
     - Counterpart in release 1.5 at 1.6 GHz, VDD and VSS (%)
     - Estimate at 1.5 GHz, VDD (%)
     - Estimate at 1.5 GHz, VSS (%)
   * - ``u_tile0``
     - 2
     - ``u_tile0``, 1.229 and 1.258
     - 1.15
     - 1.18
   * - ``u_tile1``
     - 2
     - ``u_tile1``, 1.192 and 0.970
     - 1.12
     - 0.91
   * - ``u_tile2``
     - 2
     - ``u_tile2``, 1.145 and 0.956
     - 1.07
     - 0.90
   * - ``u_tile3``
     - 3
     - ``u_tile3``, 1.443 and 0.963
     - 1.35
     - 0.90
   * - ``u_tile4``
     - 2
     - ``u_tile0``
     - 1.20
     - 1.23
   * - ``u_tile5``
     - 2
     - ``u_tile1``
     - 1.17
     - 0.96
   * - ``u_tile6``
     - 2
     - ``u_tile2``
     - 1.12
     - 0.95
   * - ``u_tile7``
     - 3
     - ``u_tile3``
     - 1.40
     - 0.95

The worst estimate is ``u_tile7`` on VDD at about 1.4%, at the die's north-east corner, against 2.13% for the stacks outline's worst at 1.5 GHz (``u_tile4`` on VDD, 2.273% at 1.6 GHz).
No instance is singled out in advance, because no die edge lies 50 um beyond its last bump.
The spine's own cells are expected below the stacks top's 1.85% at 1.5 GHz (1.974% at 1.6 GHz, in the east strip), since no strip of the row die lies more than 28.4 um from its outer bumps.

Spare cells
~~~~~~~~~~~

The rule is the stacks outline's (Spare cells), so every logic cell of a level lies within 25 um of a group's centre, Manhattan from the cell's centre. The groups hold the same cells, and the revision tie pairs stay, placed by the spares stage as before. Only the layout of the groups follows the new outline.

* Tile. The 32 groups stand in eight columns and four rows, the stacks tile's four columns and eight rows turned, about one column for each PE port slot. Columns 15.0 um and rows 19.7 um apart leave no point of the core more than about 17.3 um from a group's centre. The north row of groups lies among the port blocks and the south row by ingress and dispatch.
* Spine. Three lines of groups, at one sixth, one half and five sixths of the spine's height (12.7, 38.2 and 63.7 um above its south edge, 25.5 um apart). Along each line the groups stand at most every 24 um, 22 on each line. The run divides the spine's length evenly, with its end groups half a pitch from its ends.
  A cell at the spine's edge, or midway between two lines, is then at most 12.7 + 12 = 24.7 um from a group's centre.
* Strips. The north and south strips hold port buffers only, and each takes 11 small groups at most 46 um apart, as in the stacks top.

The stacks spine's two columns, at a quarter and three quarters of its 48 um width, leave 12.0 + 12 = 24.0 um. Two lines at a quarter and three quarters of the row spine's 76 um would leave 19.1 + 12 = 31.1 um, and would need a group every 11.8 um along each line to meet 25 um, about 84 groups in the spine against 63 for three lines at 24 um (Design review, Row outline review, row 2).
The stacks top's finer pitch of 16 um through its south band, taken over for the first 100 um of the row spine, gave 94 groups, 3.18% of the top's cells, over the 3% that the spares may take (run top-r1). At 24 um along the whole spine the row top has 88 groups (66 in the spine and 11 in each strip), 1,408 cells, 161.7 um2 and 132 spare flops (runs top-r3 to top-r6), against the 70 groups and 96 spare flops of release 1.5's top.
The floorplan check's spacing figure measures the rule on the row top.

Scan
~~~~

Scan keeps its rules (Test), with chains of at most 400 flops, balanced within 5% over the whole cluster.
The chains are stitched again on the new placements.

* Each tile has 32 chains of 371 or 372 flops, 371 to 374 with the spare flops in the first row tile. They fan out from the scan pins at the west end of the north edge in sectors of equal flop count, and each runs out along one half of its sector and back along the other, so both of its ends lie towards the scan pins.
* The top has 14 chains of its own, from ``scan_in[256+c]`` to ``scan_out[256+c]``. Each runs east along the spine over its stretch and back, so both of its ends face the pins at the west end. The spares stage adds each of the 132 spare flops to the nearest chain that is still short, so in run top-r6 the top's chains hold 362 to 373 flops and the cluster's 362 to 374, within 3.3% of each other.
* The tiles' chains pass straight from a port on the north or south die edge to the tile and back.

What stays the same
~~~~~~~~~~~~~~~~~~~

* ``rtl/`` is release 1.5's, locked, so ``ID`` reads ``32'h4346_4702`` on both products. The testbench, the reference model and the protocol models are the same.
* The clocks and modes of the 1.5 GHz grade: ``clk`` at 666.7 ps, ``axi_clk`` at 1,333.3 ps, ``scan_clk`` at 5 ns, 20 ps of setup and 8 ps of hold uncertainty, 5% OCV, ``func`` and ``shift``.
* The port budgets at the top (configuration memory 300 ps, PE ports 235 ps, AXI4-Lite 650 ps, each with a minimum of 0) and the tile's own budgets (Tile budgets and clock targets at 625 ps), which are the same in picoseconds at both grades.
* The IR shares (0.5% for the tile, 1.9% for the top at peak power), the routing layers (the tile on M1 to M6, the top's signals on M1 to M7, M8 and M9 for power), at most 25% SLVT, the tile's utilization band of 62 to 66%, the 10 um channel limit, the 60 ps clock transition, and the reload and commit goals (200 and 7 cycles).
* The project's own checks run on the row outline as on the stacks outline: flat timing, clock transition, SLVT share, channels, utilization, scan shift, the four-state reset check, equivalence, the floorplan check with its pin layers and sides, and the per-instance IR report.
