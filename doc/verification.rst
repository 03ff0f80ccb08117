Verification
============

The top-level testbench ``cfg_top_tb`` (``tb/cfg_top_tb.sv`` and the files it includes) drives one ``cfg_top``, instantiated as ``dut``, through its ports only.
It was written from the interface and the specification notes, not from the RTL.
A reference model in Python (``model/``) builds images independently and predicts the PE contexts, and one run loads its images as a cross-check of the testbench's own packer.
Each run is chosen by ``+test=NAME`` and ``+seed=N``, prints ``BENCH PASS`` as its last line only when every check passed, and ``BENCH FAIL`` otherwise.

Testbench
---------

Clocks and inputs
~~~~~~~~~~~~~~~~~

``clk`` takes its period from ``+period_ns`` (0.66667 ns by default, rounded to the picosecond).
``axi_clk`` toggles in the same time step as every rising ``clk`` edge, so its rising edges fall exactly on every second ``clk`` edge.
``scan_clk`` runs at 5 ns, and ``test_mode`` and ``scan_en`` stay 0.

Processes that wait on a clock change the DUT's inputs 100 ps after the edge.
Verilator lets a process that resumes on an edge write before the edge's sequential logic has sampled, while the four-state simulator does not, so a change at the edge itself would be seen one cycle apart by the two.
All random choices come from the bench's own generators seeded by ``+seed``.
The two simulators do not see exactly the same stimulus for a seed, though: the memory and the write-slot models draw from one generator at the same clock edge, and the packed image generator draws twice within the arguments of one call, and the order of those draws is each simulator's own. So write counts and timings differ between them for one seed, while every check applies in both.

Models
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - Configuration memory
     - 1 MiB of beats. Takes requests when ``cm_req_ready`` is high (a percentage, or held low), returns the beats of each request in order after a programmable latency, with random idle cycles, and a fixed pause before the last beat of every request or of a chosen one. Drives random data while ``cm_rsp_valid`` is low. Reset by ``rst_n``, so no beat of an earlier request survives a core reset.
   * - AXI4-Lite master
     - One process for each channel, so a read and a write can meet in one cycle. A write presents address and data together. Valids drop at once when ``axi_rst_n`` falls, as for a master reset by it. A write or read counts as taken only at an edge where its valids and readies are both 1 (AXI4-Lite).
   * - PE ports
     - 64 PE models with two context banks each, starting from known words. An accepted write goes to the inactive bank, and ``pe_commit`` swaps the banks. ``pe_write_ready`` is free, random (25% to 88%), one slot in eight for chosen ports, held low for chosen ports, and in random mode now and then held low for a whole tile or a few ports for up to 200 cycles.
   * - Image packer
     - Builds images from token lists per tile: greedy packing of references and literals into flits, padding, the interleave of flits into beats, header, dictionary beats, CRC-32 and trailer. It can break the magic, version, dictionary count, token count and descriptor length, flip covered header bits after the CRC, corrupt the trailer's CRC, fill the ignored trailer bits, and break a token flit's header in each of the ways that the interface specification lists. It counts the token beats after the last beat that writes, where a beat writes when one of its flits is well formed and holds a token with a PE in its mask and a slot below 64.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* ``pe_commit`` is all 64 ports or none in every cycle. Each committed image gets exactly one, after all its writes and in a cycle without one of its writes. An image that must abort gets none.
* Every image that commits gets its ``pe_commit`` at most 7 cycles after its last accepted write, whatever its tokens and last flits, the memory and the write slots do. The largest latency of any image is printed as ``FIGURE commit_cycles``. The run's summary gives how many images were timed, and how many of them break the packing rule or end in token beats that write nothing.
* Every accepted write is one that the oldest open image still owes, with its slot below 64. No write of the next image comes before every write of the current one, and for a committed image before its commit (interface specification, Done and commit).
* Slot and data hold while a write waits.
* After every commit and every abort the PEs' active banks equal the expected banks, which the bench keeps from the images and not from the writes it saw. At the end of a run both banks are compared.
* Every memory request is the next descriptor pushed, with its address and beat count, and at most two are outstanding.
* During a core reset ``cm_req_valid``, ``cm_rsp_ready``, ``pe_write_valid`` and ``pe_commit`` are 0, and during a register reset the AXI4-Lite readies and response valids are 0. The windows run from the seventh ``clk`` edge (fifth ``axi_clk`` edge) with the reset low to the third edge after its release.
* AXI4-Lite: ``awready`` and ``wready`` rise together, only with both valids, and for one cycle. ``bvalid`` and ``rvalid`` come in the cycle after the transfer is taken, and never without one.
* At each idle point ``COUNTS``, ``ERROR``, ``LAST_CRC``, ``LAST_IMAGE`` and ``STATUS`` match what the loads pushed since the last reset must leave.
* A watchdog fails a run that stops making progress.

Register reset handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.6 the register slave takes a transfer only at its handshake and holds its readies at 0 while the register reset is asserted (interface specification, Clocks and resets).
The AXI4-Lite master model counts a transfer only at a handshake, and the run ``+test=reset_axi,reset_handshake`` adds the test ``reset_handshake`` (Runs).
``tb/bench_axi.svh``, ``tb/bench_resets.svh``, ``tb/cfg_top_tb.sv``, the make include's run list and the top's design files changed for them; every other testbench file and the tiles' design files stay locked and unchanged.
On the RTL before the change ``reset_handshake`` fails with 10 errors and ``reset_axi`` with 4, and on the RTL after it every run passes (``runs/register_reset.rst``).

Release 1.6
~~~~~~~~~~~

Release 1.6 adds the row outline (specification, Row outline) and changes neither the RTL nor the testbench.
The testbench, its make include, the design files and the model data are release 1.5's and stay locked. ``tb/pending`` holds only its locked row, reworded for the row outline, and no item.

The row outline's configurations, ``cfg_tile_rows`` and ``cfg_top_rows``, take the same design files and RTL as ``cfg_tile`` and ``cfg_top``, so their function groups (lock, design, testbench, coverage, mutants) run the same testbench on the same RTL.
The synthesized netlists in ``build/rows`` have the same sums as the stacks outline's, and the row layouts are new, so the checks on the routed netlists and the layouts run again on the row outline:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Testbench, coverage, mutants of the tile's configuration
     - 12 of 12 runs pass, lines and branches 100%, mutants 30 of 30 and control 19 of 20, reload 194 cycles, commit 6 cycles
     - ``cfg_tile_rows`` sign-off of tile-r1
   * - Gate-level runs of the row tile
     - all 12 runs pass on the synthesized and the routed netlist, from four start states each
     - ``cfg_tile_rows`` sign-off of tile-r1
   * - Equivalence of the row tile
     - the synthesized netlist equal to the RTL and the routed netlist to the synthesized one (595 outputs, 11,950 next states)
     - ``cfg_tile_rows`` sign-off of tile-r1
   * - Scan shift
     - 270 of 270 chains shift, 362 to 374 flops
     - ``make OUTLINE=rows scan-shift-cfg_top`` at ``43e70bf``, on top-r6 and tile-r1
   * - Four-state reset on the synthesized netlists
     - pass, 254 cycles
     - ``make OUTLINE=rows reset-x-netlist`` at ``d41f510``, whose synthesized netlists top-r6 shares
   * - Flat timing
     - all six cases pass (three modes at SS and FF), +22.5 ps setup in ``func`` at SS, +8.7 ps hold at FF in all three modes
     - ``make OUTLINE=rows flat-timing`` at ``43e70bf``, on top-r6 and tile-r1

Release 1.6's ``make signoff``, from a clean clone of commit ``545cdec``, ran the rest on the row top (``runs/make_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Testbench, coverage, mutants of the top's configuration
     - 12 of 12 runs pass, lines 99.7% (677 of 679) and branches 98.1% (303 of 309), mutants 29 of 30 and control 18 of 20 with the stacks top's three survivors, reload 194 cycles, commit 6 cycles
     - ``cfg_top_rows`` sign-off of top-r6
   * - Gate-level runs of the row top
     - all 12 runs pass on the synthesized and the routed netlist, from four start states each
     - ``cfg_top_rows`` sign-off of top-r6
   * - Equivalence of the row top
     - the routed netlist equal to the synthesized one (4,827 outputs, 5,125 next states); the synthesized netlist equal to the RTL with 85 of 21,526 compare points (the CRC's state) resting on 20,000 random cycles
     - ``cfg_top_rows`` sign-off of top-r6
   * - Our equivalence check of both row levels
     - pass
     - ``make OUTLINE=rows equivalence-cfg_tile equivalence-cfg_top`` in the same run
   * - Scan shift, four-state reset, flat timing
     - the figures above, again
     - the same run

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new base with metal revision 0x02's function in its RTL (specification, Speed grades).
The testbench is release 1.4's patched testbench, folded into ``tb/`` unchanged (the patch described below), with the model data of ``tests/cases``, and it is held fixed in this release: a run that the new base failed would stay listed in ``tb/pending`` with its figure, and that list holds only the locked row that allows such a listing, and no item.
Both design files list the twelve runs of revision 0x02, ``+test=errors,short_push`` among them, at the tile and at the top.

The RTL is release 1.4's patched RTL: compared file by file with the patched copy that ``make eco-source`` made at commit ``b595e67``, the only difference is the wording of the comment above the push rule. The 1.6 GHz grade closed on the flow, SLVT and the tile's budgets alone, so no register was added, moved or restructured, and there is no change of logic for the testbench to reach beyond release 1.4's.
The tests that reach the folded change are those that reached it on the patched copy: ``short_push`` (in the ``errors`` run) for the push rule, and every run for ``ID``.

Sign-off runs the testbench twice on each level, with ``+period_ns=0.66667`` in ``cfg_tile`` and ``cfg_top`` and ``+period_ns=0.625`` in ``cfg_tile_1600`` and ``cfg_top_1600``, so the reload and commit figures are checked at both grades.

The base testbench of release 1.3 leaves with this release, so the reader's wrap guard and bad headers closer than ten cycles, out of reach of the ports on revision 0x02, are no longer covered by any run (Release 1.4 below).

Release 1.4
~~~~~~~~~~~

Release 1.4 is metal revision 0x02 on release 1.3's base (specification, Metal revision 0x02). The base testbench checks release 1.3's RTL, and a patch of it (``eco/tb.patch``) checks the patched RTL in the copy that ``make eco-source`` makes. Sign-off runs the base testbench in the tile's configuration and the patched one in ``cfg_top_eco``'s.

The base testbench gained one check, ``lane_reset``, at the end of ``reset_both`` (Results, mutants). The design files that list the twelve runs stay as in release 1.3.

The patch changes the testbench as follows:

* ``ID`` is expected as ``32'h4346_4702``.
* A new test, ``short_push``, runs after ``errors`` in the same run. It pushes each of ``DESC_BEATS`` 0 to 9 on an idle loader and again with a request held and one descriptor queued, and checks each push for SLVERR, ``ERROR`` reading ``PUSH_REFUSED`` alone, ``STATUS`` unchanged and no memory request. The smallest image, with no token beat, is then pushed at 10 beats, taken and committed. A sweep finds the cycle in which the reader frees an entry, and a 9-beat push goes in that cycle and on each side of it, with one and with two descriptors queued. Around each reset (core, register, both) a push is presented 0 to 6 ``clk`` edges before it, in its middle for a core reset, and in the first register cycle after it, and a good image follows.
* The cases that pushed short descriptors to reach ``HEADER_BAD`` use descriptors of 10 beats. The token counts that agree with the descriptor only in 16 bits sit in a ten-beat descriptor, the four one-beat bad descriptors and the rapid pushes are ten-beat descriptors whose images are longer, and the two-beat discard is a ten-beat bad descriptor whose second and third beats hold headers that agree with ten beats, with the memory holding its second beat back a cycle in the second round.
* There is no model patch, because the reference model checks images against their descriptors and holds no registers, and every model image is at least 10 beats long.

With the patch alone on release 1.3's RTL, five runs fail (``errors+short_push``, ``directed+held``, ``reset_axi``, ``reset_both``, ``reset_commit+parity``), the first error of each at ``ID``. With the revision moved but the push rule of release 1.3, ``errors+short_push`` still fails with 140 errors, the first ``idle: push of 1 beats taken``.

On the patched RTL the reader's ``request_sized`` can no longer be told from 1 at the ports, since every descriptor that reaches the reader has 10 beats or more. A mutant that never loads it differs from the design only through the power-up value of that register, which has no reset and which no test can set, so it survives in ``cfg_top_eco``'s control draw (Results). Two cases that the base testbench reaches are out of reach on revision 0x02, bad-header events closer than ten cycles and the last-beat flag of a two-beat discard, and the base testbench keeps covering that logic on the base RTL.

Release 1.3
~~~~~~~~~~~

The testbench, its make include and the model data are those of release 1.2, held fixed while the spare cells were laid in, and the RTL changes only in the revision wrapper, which reads the same ``ID``.
Every run of the testbench therefore checks ``ID`` at ``32'h4346_4701`` as before. A later change of the revision on metal needs the testbench's expected value to follow the change (specification, Spare cells).
The tile's design file now lists the revision wrapper and the parser's write check among the testbench's files, because sign-off builds the testbench from that list and models only the kit cells of the files listed. That changed the draw of the tile's mutants (Results).

The spares add checks beside the testbench:

* ``make scan-shift`` flushes every chain with the spare flops on it (tiles 372 to 374 flops, top 366 to 370).
* The floorplan check's ``spares`` items hold every group intact, fixed and tied, the spacing and area share, and the top's revision pairs (``make check-floorplan-cases`` shows a far cell and a short group failing).
* ``make eco-trial`` makes a change on metal alone at each level and runs sign-off's frozen check on it (``runs/eco_trial.rst``).

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

We compared the testbench files (``tb/cfg_top_tb.sv``, the files it includes and ``tb/bench.mk``) and the bench entry of ``design.json`` with those of release 1.1 (commit ``89a1f85``) line by line, and went through every added or removed line that fails a run, reads a register or compares contents.

* Commit latency. Release 1.1 failed a late commit only for an image that kept the packing rule, and printed the latency of any other image as a note. Now every committed image that writes fails past 7 cycles, with the same message. ``FIGURE commit_cycles`` is taken as before.
* No other check was changed or removed, and no condition of one was loosened. The new run ``held`` adds comparisons of both banks after its aborts.

The rest of the diff is stimulus and bookkeeping:

* The memory can pause before the last beat of one chosen request, in place of the pause for every request.
* The packer counts the silent token beats at the end of an image, and the run's summary reports the images timed.
* The random runs draw silent token beats at the end, so for the same seed their images differ from those of release 1.1.
* The test ``held`` is new (Runs). Sign-off takes at most twelve runs, so it runs in one simulation after ``directed`` (``+test=directed,held``).
* ``scan_in`` is tied to 0 and ``scan_out`` left open at the DUT, so the testbench builds with 12 or 14 top chains.
* ``make bench-sim-NAME`` creates its log folder itself.
* Beside the testbench, ``reset_x_tb`` now declares the 14 top chains of this RTL (it had 12), and ``make reset-x`` passes with it.

On release 1.1's RTL, in a checkout of ``89a1f85`` with these testbench files and a ``held`` run added to ``design.json``, ``make -k bench`` failed five runs, each only on the commit limit (first line of each shown), and passed the other eight. ``held`` ran there as a run of its own, before it joined ``directed``.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - First failing line
     - Errors
   * - ``directed``
     - ``ERROR at 45661.153 ns, cycle 68457: image 16: pe_commit 16 cycles after its last write, limit 7``
     - 1
   * - ``held``
     - ``ERROR at 221.778 ns, cycle 332: image 8: pe_commit 10 cycles after its last write, limit 7``
     - 61
   * - ``random``, seed 1
     - ``ERROR at 1990.662 ns, cycle 2984: image 24: pe_commit 10 cycles after its last write, limit 7``
     - 5
   * - ``random``, seed 2
     - ``ERROR at 231.783 ns, cycle 347: image 4: pe_commit 43 cycles after its last write, limit 7``
     - 11
   * - ``random``, seed 3
     - ``ERROR at 588.628 ns, cycle 882: image 8: pe_commit 51 cycles after its last write, limit 7``
     - 11
   * - ``random``, seed 4 (not a sign-off run)
     - ``ERROR at 649.992 ns, cycle 974: image 8: pe_commit 37 cycles after its last write, limit 7``
     - 12

In ``held`` the pause sweep fails at a pause of 8 cycles and at every pause from 10 on (the pause of 300 gives 303 cycles), and so do the image with zero-mask tokens at the end, both images that write only in their first token beat, and one of the six back to back.

Reference model
---------------

``model/image.py`` packs token lists into flits and beats, ``model/loader.py`` checks a descriptor's beats the way the loader and the tiles must (header against the descriptor, CRC-32 as ``zlib.crc32`` over the bytes in address order, malformed flits, slots of 64 or more) and keeps the two context banks of every PE, and ``model/cases.py`` writes the model run's inputs.

.. code-block:: sh

   python3 -m model selftest          # CRC and packing facts, and inputs that must be rejected
   python3 -m model selftest --wrong  # the same with a wrong CRC vector: must fail
   python3 -m model cases             # rewrites tests/cases/model_*.hex

The self-test checks 27 facts, among them the CRC of ``123456789``, a bitwise CRC against zlib's, the 86 flits and 182 beats of the 4,096-reference reload, the placement of a literal and of the units after it, and the odd token section when only tiles 0 to 3 carry tokens.
It also loads images that must be refused: a trailer CRC one bit off, token counts of T-1, T+1 and T+128, a short descriptor, a wrong magic, a token flit with its reserved bit set (only that flit is dropped) and a slot of 64 (only that token is dropped).

The files in ``tests/cases/`` are generated by ``python3 -m model cases --out tests/cases --seed 7`` and say so in their first line.
They hold eight images (random, literals in every position a flit allows, a wrong CRC, a slot of 64, a short image, an image without tokens, a token count of T+1, random), their token lists and dictionaries, and the active words that differ from the starting words after each image.

Runs
----

Sign-off runs each line below once, in Verilator, with ``+period_ns=0.66667`` added in the 1.5 GHz configurations and ``+period_ns=0.625`` in the 1.6 GHz ones.
``+test`` may name several tests separated by commas, which then run in one simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Drives
     - Checks and covers
   * - ``+test=workload``
     - The 4,096-reference reload (single-PE dictionary references, PE order 0 to 7 repeated, 64 slots in each of the 64 PEs, write slots free, one beat a cycle). The same with PE order 0 to 5 repeated (3,072 references) and with the illegal order 0,1,0,1. An image of one full-mask reference per tile that aligns the port arbiters, a short probe image, then three back-to-back images of 1,800 full-mask references per tile, alternating two complementary words.
     - ``FIGURE reload_cycles`` (limit 200, interface specification, PE write ports), the other orders' cycles (informational), ``FIGURE peak_start_ns``, ``FIGURE peak_end_ns``, ``FIGURE peak_writes_per_port_cycle`` (plan at least 0.99, checked) and ``FIGURE peak_complement_fraction`` (every successive write at a port complemented, checked). Design review rows 2, 5 and 8.
   * - ``+test=random +seed=1`` to ``3``
     - 80 images each, half of them keeping the packing rule: references and literals with random masks, slots and entries, up to 41 tokens per tile, token sections from 0 beats, random header and trailer filler bits. Random memory latency, gaps, pauses before the trailer and request ready, random write slots with bursts. Some images carry a wrong CRC, a slot of 64 or more or a token count off by one. About a third of the images with tokens end in token beats that write nothing (empty padding beats, 6 to 18 tokens with no PE in some tiles, or both), most of them with a pause of up to 40 cycles before their own trailer. Pushes back to back or after idle.
     - Contents, order and registers under arbitrary timing, and the commit latency of every committed image, whether or not it keeps the packing rule.
   * - ``+test=errors``
     - A wrong trailer CRC, and a covered header bit flipped after the CRC. Token counts of T-1, T+1 and T+128, each alone and with a good descriptor right behind. A wrong magic, version and dictionary count, and a descriptor one beat short and one beat long (whose extra beat is the next image's header), each behind a long image that the ports take slowly. Four one-beat descriptors between a slow long image and a good one, twice. One one-beat descriptor pushed nine times in a row, as fast as the register port allows. Token counts of 65,535 in a nine-beat descriptor and 65,527 in a one-beat descriptor, which agree with the descriptor only in 16 bits. A two-beat descriptor with a bad header right behind a long image that the ports take slowly, so that its last beat waits in the ingress buffer's second entry, then a good image, once without and once with a pause of one cycle before the last beat of every request. A token flit with its reserved bit set, a count of 7, a literal position at the count, a literal with a count of 0, and seven units in use. A reference to slot 64 and a literal to slot 200. A good image after each.
     - Abort (or no load for a bad header), no write of a dropped flit or token, the other tokens written, and exactly the right ``ERROR`` bits, ``COUNTS`` and ``LAST_*``. One load for each push taken. No late event after ``ERROR`` is cleared. The image behind a bad descriptor loads, so the discard ends exactly at the descriptor's last beat. Design review row 6.
   * - ``+test=mixed``
     - A long bad image and a short good one back to back, and a long good one and a short bad one, while one port withholds its write slot for 50 cycles. Bad means a wrong CRC, then a malformed flit.
     - Abort then commit, and commit then abort, with the right contents and ``LAST_IMAGE``. Design review row 3.
   * - ``+test=directed``
     - Register map after reset, unmapped addresses, writes to read-only registers, partial strobes, field widths, ignored address bits, a read and a write of ``DESC_ADDR`` in the same cycle. Pushes with ``DESC_BEATS`` 0 and into a full queue. Write-one-to-clear. A timed load. Stalls of 150 cycles on every port, on the lower half of every tile, and on one port of each tile against tokens to that port alone. Two loads held by one port each for more than 65,535 cycles. A memory pause of 20 cycles before the trailer of four images that keep the packing rule, and of one whose last token flit writes nothing while tile 7 drains a backlog (the case under Findings). Images A and B back to back with tile 5 offering a slot one cycle in eight. Twice from a core reset, every port held and then released one port at a time against 36 single-PE references for each port of each tile, the second time with the memory latency and the releases one cycle later.
     - ``ID``, reset values, ``SLVERR`` with nothing changed, the old value for the same-cycle read, ``PUSH_REFUSED`` with nothing loaded, ``BUSY``, ``COUNTS`` four register cycles after ``pe_commit``, ``LAST_CYCLES`` and its saturation at 65,535 for both loads the reader tracks, no word lost in a stall (in the release one port at a time, every lane has more words for the held port than its leaf, the queue and the output register can take), commit latency after each pause, no write of B before A's commit.
   * - ``+test=directed,held`` (the second test)
     - Every pause from 1 to 64 cycles and one of 300 before the trailer, each behind a last token flit that writes nothing, 65 images back to back. A last flit whose only write goes to one port of one tile while all tiles drain full-mask backlogs, with write slots at 25%, and with the other seven tiles withheld until 30 cycles after the trailer. Images that write one tile only, for each tile, then the same with the tile's write slots withheld until 0 to 14 cycles after the trailer. Four to six silent token beats at the end made of tokens with no PE, of slots from 64 to 240, and of malformed flits. Two images whose only beat that writes is the first token beat, with pauses of 30 and 64. A wrong CRC behind a silent last flit, in a low and a high tile. Six images with silent last flits back to back, with write slots at 50% and tile 5 offering one cycle in eight. A core reset 40 and 200 cycles into a 300-cycle pause before the trailer, after the last beat that writes, each followed by a good image.
     - Commit latency of all 96 committed images. Aborts with every write made and both banks compared. ``ERROR``, ``COUNTS`` and ``LAST_*`` after each group, and after the resets ``ERROR.CORE_RESET`` with no event of the lost image. The image after a reset loads normally with no stray write. The number of the lost image's writes made before the reset is printed.
   * - ``+test=reset_core``
     - ``rst_n`` alone for 16 ``clk`` cycles, asserted in each cycle from 8 before to 12 after a push is taken, and from 4 before to 10 after the image's ``pe_commit``, each after an odd and an even number of loads. A push in the first register cycle after the core leaves reset. A reset in the middle of two queued long loads with back-pressure and register reads.
     - ``STATUS.READY`` low during the reset, no request, write or commit of the lost load afterwards, the first push loaded once if taken, ``ERROR.CORE_RESET``, ``DESC_FREE`` back to 2, ``COUNTS`` and ``LAST_*`` allowed only the events that happened, and no event once idle. Design review (second review) row 1.
   * - ``+test=reset_axi``
     - ``axi_rst_n`` alone for 8 ``axi_clk`` cycles, swept in the same way (from 6 before the commit), with a read of ``ID`` in the first register cycle after the reset ends, and in mid-traffic. Then eight resets with descriptor Q waiting behind request P, which the memory holds and then takes at each of the second to the ninth ``clk`` edges after the reset falls.
     - Every register cleared, a load already requested runs to its commit with no event recorded, no descriptor first requested after the third ``axi_clk`` edge of the reset, no load twice. P always loads, Q at most once. Design review (second review) row 1.
   * - ``+test=reset_axi,reset_handshake`` (the second test)
     - The bench drives the register channels itself. A master reset by ``axi_rst_n`` presents a push of a good image and a read of ``ID`` together and drops both when the pin falls 0 to 5 ``clk`` edges later. A master outside that reset offers a push and a read together and holds each until its handshake, with the pin falling from 13 ``clk`` edges before to 12 after the offer, so in both ``axi_clk`` phases.
     - Without a handshake no response and no load. Every handshake answered, ``ID`` read right, a push answered OKAY loaded once and one answered SLVERR never. Withdrawn offers, pushes answered OKAY and pushes answered SLVERR each occur. Interface specification, Clocks and resets.
   * - ``+test=reset_both``
     - Both resets together, swept and in mid-traffic as above.
     - Everything cleared, ``ERROR`` 0, no load afterwards.
   * - ``+test=reset_commit,parity``
     - ``rst_n`` alone, then both resets, asserted in each cycle from 12 before to 2 after ``pe_commit``, twice each. Then ``rst_n`` released on an even and on an odd ``clk`` edge, a push during the reset, and two descriptors back to back.
     - All 64 ``pe_commit`` pulses or none, with the contents to match. The push during the reset refused and never loaded, then exactly two loads and two commits. Design review rows 4 and 7.
   * - ``+test=model``
     - The model's eight images back to back, with a 20-cycle pause before every trailer and tile 5 offering a slot one cycle in eight.
     - The bench's packer gives the model's beats and CRC from the model's tokens. The active contexts equal the model's right after each commit. Design review (second review) rows 2 and 3.
   * - ``+test=reset_both``, then ``lane_reset`` in the same run
     - From a reset of both domains, once for each lane: 48 single-PE references in every tile, in flits of six, so that token 3g+k goes to lane k. One lane's tokens all go to one port, whose write slot is held, and the other lanes' tokens go to the seven other ports in turn. The port is released once no write has come for 100 cycles.
     - Exactly 20 words written at the other ports of every tile ahead of the stall (ten tokens in the held lane), then every word written and the image committed.

Results
-------

All twelve runs pass on the RTL of this revision, whose parser holds the latest beat that writes (specification, Held beat), with ``FIGURE commit_cycles`` at 6 in every run and ``FIGURE reload_cycles`` at 194.
``+test=random +seed=4``, not a sign-off run, passes too.
The Verilator times are the wall time of each run with ``make bench-verilator`` (Verilator 5.046, one thread, after one build) on a machine shared with layout jobs, where the twelve runs of release 1.1 took 30.0 s together.
All runs together must stay under 40 s in Verilator.
Sign-off's bench check took 63 s for release 1.1's runs, its build included, and has not been run with this bench.
The simulator times are the wall time of each run with ``make bench``, which compiles every run on its own and runs four at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Simulator
   * - ``workload``
     - 0.78 s
     - 5.3 s
   * - ``random`` (each of three seeds)
     - 1.11 to 1.40 s
     - 2.0 to 2.1 s
   * - ``errors``
     - 1.06 s
     - 1.8 s
   * - ``mixed``
     - 0.11 s
     - 0.8 s
   * - ``directed``
     - 7.55 s
     - 4.9 s
   * - ``held``
     - 1.17 s
     - 1.7 s
   * - ``reset_core``
     - 3.94 s
     - 3.0 s
   * - ``reset_axi``
     - 4.43 s
     - 3.4 s
   * - ``reset_both``
     - 3.90 s
     - 2.8 s
   * - ``reset_commit,parity``
     - 3.49 s
     - 3.4 s
   * - ``model``
     - 0.17 s
     - 0.7 s
   * - ``lane_reset`` (at the end of ``reset_both``)
     - 0.11 s alone
     - 0.8 s alone
   * - all twelve
     - 30.3 to 31.3 s in three passes
     - about 10.7 s of wall time

The ``lane_reset`` row was measured later than the others, on the testbench that adds it, where one pass of all twelve runs took 33.1 s in Verilator.
With ``reset_handshake`` after ``reset_axi`` (commit ``1663509``) three passes of all twelve runs took 38.1 to 38.5 s in Verilator on an idle machine, ``reset_axi,reset_handshake`` 6.8 s of it.

Coverage, mutants and the gate-level runs below come from the whole sign-off runs of release 1.5's ``make signoff`` at commit ``b25334b`` (``runs/make_signoff.rst``), on the testbench of revision 0x02 and the RTL that carries it, at both grades. Each grade's configuration drew the same mutants and gave the same figures. Release 1.4's and 1.3's figures are kept below them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage, top, release 1.5
     - 99.7% of lines and 98.1% of branches, as release 1.4's changed top
   * - coverage, tile, release 1.5
     - 100% of lines and of branches
   * - mutants, top, release 1.5
     - 29 of 30 caught over all modules, 18 of 20 in control logic; survivors: the bad-header count's saturation (``cfg_top_core_events.v:44``), tile 6's dictionary check (``cfg_tile_dispatch.v:99``) and the reader's ``request_sized`` never loaded (``cfg_top_reader.v:84``), the three of release 1.4's changed top
   * - mutants, tile, release 1.5
     - 30 of 30 caught over all modules, 19 of 20 in control logic; survivor: dispatch taking a dictionary flit with tokens in decode (``cfg_tile_dispatch.v:95``), as in release 1.4
   * - gatesim, release 1.5
     - every run passes on the synthesized and the final netlist of each level at both grades, from three random starts and from all ones
   * - coverage, changed top
     - 99.7% of lines (677 of 679) and 98.1% of branches (303 of 309), the same points as release 1.3's top
   * - coverage, tile
     - 100% of lines (259 of 259) and of branches (111 of 111)
   * - mutants, changed top
     - 29 of 30 caught over all modules, 18 of 20 in control logic; survivors: the bad-header count's saturation and the tile 6 dictionary check, as in release 1.3, and the reader's ``request_sized`` never loaded (Release 1.4)
   * - mutants, top, release 1.3
     - 29 of 30 caught over all modules (two more proved equivalent, one of them in the parser's write check), 19 of 20 in control logic
   * - mutants, tile
     - 30 of 30 caught over all modules (one more proved equivalent, and two set aside because they change only a clock gate's test pin, which the functional runs hold at 0), 19 of 20 in control logic
   * - gatesim
     - every run passes on the synthesized and the final netlist of each level, the changed top's among them, from three random starts and from all ones

The lines that no run reaches at the top are the parser's ``default`` branch of its state machine, which no reachable state takes. No mutant of the hold survived: the ones drawn in the parser (the trailer never taken, the last beat count, the flit kind) are caught by ``mixed``, and the one drawn in the write check was proved by sign-off to change no output.

Each survivor of release 1.3's sign-off got a directed case, or is out of reach of the top's ports for the reason given:

* Lane 2's token FIFO leaving reset with bit 1 of its occupancy (a thermometer code) set (tile, ``cfg_tile_lane.v``, line 80). The lane then counts itself full at two tokens. Caught by ``lane_reset``, which runs at the end of ``reset_both``, because sign-off takes at most twelve runs and the design files that list them are held as they were in release 1.3. From a reset it holds one port in every tile against the tokens of one lane while the other two lanes write to free ports, once for each lane. A held lane takes ten tokens before dispatch stalls (three in the leaf, two in the port's queue, one in the output register and four in the lane's token FIFO, specification, Tile), so every tile must write exactly 20 words at its other ports before the stall. With the mutation made by hand to lane 2 of tile 0 the run fails with ``lane 2 held at port 6 of tile 0 after a reset: 16 words written at the other ports, expected 20``.
* Dispatch taking a dictionary flit while tokens are still in decode (tile, ``cfg_tile_dispatch.v``, line 95, ``!head_dict`` held at 1). Out of reach. A dictionary flit can meet tokens in dispatch or in a lane's FIFO only behind a token flit of its own image, and the top sends every tile its four dictionary flits ahead of any token flit. The next image's dictionary waits behind the end flit until the commit or abort, and both follow ``done`` from all eight tiles, which needs dispatch and every lane FIFO empty.
* The count of bad-header events waiting to cross saturating at 2 in place of 3 (top, ``cfg_top_core_events.v``, line 44). Out of reach. The saturating branch is taken only when three events wait and a fourth comes in a cycle in which none may fire. Events fire at most every second cycle, so this needs four more bad headers than one every second cycle over a stretch, at least eight in a row. The parser takes at most one header a cycle, and at most four bad headers are ever ready at once, two in the skid buffer and one for each of the two outstanding requests. The reader loads a new request only while fewer than two are outstanding, and at most every second cycle, so the headers behind those four come at most every second cycle. The count therefore never passes 2.
* A fifth dictionary flit, or one after a token flit, that is not marked malformed (top, tile 6, ``cfg_tile_dispatch.v``, line 99). Out of reach. The parser sends every tile exactly four dictionary flits ahead of the image's token flits, and a header with another dictionary count is bad and sends no flit. A core reset clears the tiles, the transmitters and the stations in the same cycle, so no tile is left part way through a dictionary.

With ``lane_reset`` in place, sign-off's mutant check on the same draws catches 30 of 30 over all modules and 19 of 20 in control logic at the tile, and 29 of 30 and 19 of 20 at the top, the survivors being the three out of reach above.
The top's coverage agrees, since the saturating arm of line 44 is among the branches that no run takes.
A scratch copy of the testbench with monitors on these signals ran the twelve runs and an extra run of bad one-beat descriptors pushed at full rate behind slow images at memory latencies of 1 to 4. The waiting count never passed 1, and no tile had a dictionary flit at the head of dispatch with tokens in decode, or took one after four or after a token flit.

The survivors of release 1.2 are caught by these cases:

* A lane's credit counter that loses no credit on an issue, or whose third credit flips: caught by the release of one port at a time in ``directed``, where every lane has more words for a held port than its leaf can take.
* The last-beat flag of the ingress buffer's second entry: caught by the two-beat bad descriptor in ``errors``, whose discard would otherwise run on into the next image.
* The reader's ``sized`` mark (no room for header, dictionary and trailer) held at 1: caught by the token counts that match the descriptor only in 16 bits.
* The reader taking a descriptor in the first cycle of a register reset: caught by the held request in ``reset_axi``.

The tile's draw of release 1.3 differs from release 1.2's, because the tile's design file now lists the revision wrapper among the testbench's files (Release 1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``reload_cycles``
     - 194
     - 200
   * - ``commit_cycles``
     - 6
     - 7
   * - ``peak_writes_per_port_cycle``
     - 0.9938
     - 0.99 (plan)
   * - ``peak_complement_fraction``
     - 1.0000 (345,536 of 345,536)
     - 1
   * - ``peak_start_ns``, ``peak_end_ns``
     - 763, 4,385
     - window of 5,432 cycles
   * - reload, PE order 0 to 5 repeated
     - 151 cycles
     - informational
   * - reload, PE order 0,1,0,1
     - 265 cycles, 1.37 times the legal order
     - informational

In the peak images every write at a port is the complement of the one before it, in slot and data.
A port's arbiter starts from the lane after the one it granted last, and the reloads leave that lane at ports 1, 4 and 7 of every tile different from the other five ports.
A full-mask image keeps the difference, because each port then takes one word from each lane in turn, so no single order of full-mask tokens can complement at every port.
The alignment image therefore carries one full-mask reference per tile.
Every port takes that word alone, from the lane that dispatch deals it to, so all arbiters of a tile then stand on the same lane, the one before the lane that receives the next image's first token.
The probe image that follows checks this (the same order at 64 of 64 ports) and learns the order at the first port of each tile, which the peak images follow.
Each peak image holds 1,800 tokens per tile, a multiple of both the three lanes and the six entries of the phase table, so the alternation carries on across the image boundaries and the first write of an image is no exception.
The fraction counts every pair of successive writes at a port from the first peak image to idle (345,600 writes less the first at each of the 64 ports), and the run fails if any pair is not complemented.
Without the alignment image the same run gives 0.7500, with 24 ports in another order, and fails.
The figures above are from the sign-off bench of the release-1.1 run (``runs/make_signoff.rst``).

Checks beside the testbench
---------------------------

Each of these has a make target, and a target ending in ``-cases`` that runs it on a bad input, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it checks
     - Bad input
   * - ``reset-x``
     - ``reset_x_tb`` starts every data input unknown, holds both resets for their minimum lengths, releases them together, and checks in four states for 254 cycles that no control output of the top (memory and AXI4-Lite handshakes, ``pe_write_valid``, ``pe_commit``) is unknown, and that each payload is known while its valid is 1. ``reset-x-netlist`` runs it on the synthesized netlists.
     - copies of the RTL without the reset of ``s_axi_bvalid`` or of a port's ``write_valid``
   * - ``scan-shift-cfg_tile``, ``scan-shift-cfg_top``
     - Shifts its own pseudo-random sequence into every chain of the routed netlists (the whole cluster at the top, 270 chains) and checks that each comes back after exactly the length and with the polarity that walking the netlist gives, with nothing unknown after the flush.
     - a tile netlist with one chain's SI and another's SE tied low
   * - ``prove-reset-bypass``
     - Proves that with ``test_mode`` at 1 both domain resets equal their ports whatever the synchronizers hold, which the test-mode exception on the synchronizers' first stages rests on.
     - a copy of the reset block without the bypass
   * - ``prove-beat-writes``
     - Proves, for every value of a 512-bit beat, that the parser's write check (``cfg_top_beat_writes``) equals the OR over the four flits of the tile ingress's own checks (``~in_header_bad & |in_live``), read from the ingress RTL with its input register cut. The dictionary count and the link kind stay outside the proof, since in the token section the parser sends only token flits, after the four dictionary flits of the image on every link.
     - a copy of the write check that lets a count of 7 through

Timing across the hierarchy (``make flat-timing``) and the layout checks are described in the timing note and the floorplan notes.
The scan shift simulation has no timing, so it cannot show a chain that shifts too early; hold on the chains is left to timing analysis.
The expected chain lengths come from the same netlist, so a miswired chain that still shifts passes it, and only the balance check sees its length.

Decisions the specification leaves open
---------------------------------------

* The commit figure of the interface specification (PE write ports) holds for every image that commits, so the bench times each of them from its last accepted write. An image that commits without a single write has no last write and is not timed. The write slots do not matter to the check, since withheld slots can only delay the last write.
* For its summary the bench reads the packing rule as no PE addressed twice by any four consecutive tokens of a tile, and takes a token with no PE in its mask to break it.
* A malformed flit is dropped alone, and the tile writes the other flits of its image. An image that must abort still makes every write that it does not drop, before the abort.
* After both resets together, ``ERROR`` reads 0, since the register domain was never running while the core was in reset.
* The register domain enters reset on the third ``axi_clk`` edge after ``axi_rst_n`` falls, as it leaves reset on the third edge after the release, and no descriptor crosses from then on. A memory request first presented after that edge is taken as a descriptor read from a queue in reset.
* A token count is compared with the descriptor as a whole number, so a count that matches only in 16 bits (65,535 in a nine-beat descriptor) is a bad header.
* A core reset that lands within a few cycles of a commit may leave ``COUNTS`` with or without that commit, since the crossing that carries it can be cleared.

Findings
--------

* Closed in release 1.2. An image whose last token flit writes nothing (a literal with no PE) committed 16 cycles after its last write when the memory paused 20 cycles before the trailer and another tile was still draining words from earlier flits meanwhile. The last token beat waited for the trailer as specified, but it brought no write, so the writes ended during the pause. About one random seed in six met it (``+test=random +seed=4`` did). The interface specification promised 7 cycles only for images that keep the packing rule, while the block's target states no such condition, so the design changed: the parser holds the latest beat that writes (specification, Held beat). The bench now times every committed image. On release 1.1's RTL ``directed`` fails on this case with ``ERROR at 45661.153 ns, cycle 68457: image 16: pe_commit 16 cycles after its last write, limit 7``, and in release 1.2's ``make signoff`` at commit ``3755d8a`` sign-off's bench runs it, every other run and ``held`` with ``FIGURE commit_cycles 6``, and ``make bench-sim-random-4`` on the same RTL checks the limit on 65 images (28 of them ending in silent token beats) with ``FIGURE commit_cycles 6`` (``runs/held_beat.rst``, ``runs/make_signoff.rst``).

Not covered
-----------

* Malformed flits with ``link_kind`` 3, a fifth dictionary flit, a dictionary flit after a token flit, or a token flit before four dictionary flits: the top never sends them, so only a tile-level bench could.
* A dictionary flit that reaches dispatch while tokens are still in decode. The top sends the next image's dictionary only behind the previous end flit, and the tile takes it only after the commit or abort, which needs every stage after dispatch empty.
* More than two bad-header events waiting to cross to the register domain. The reader presents a new request at most every second cycle with two outstanding, and the ingress buffer holds two beats, so at most four bad headers come in consecutive cycles, and the register domain takes one every second cycle.
* A write of 1 to an ``ERROR`` bit in the same cycle as a new event on it, and whether the ``LAST_*`` fields and ``COUNTS`` change in one cycle: neither can be timed from the ports.
* The two to four register cycles in which ``DESC_FREE`` rises after a request is issued (only its value at idle is checked).
* ``test_mode`` and the clock gates' test pins in the testbench. Scan shift through every chain is covered by the scan shift simulation on the routed netlists, and capture only by timing.
* Descriptor lengths near 65,535 beats and memory addresses above 1 MiB.
* ``LANES`` other than 3, since the bench overrides no parameter.
* Random start states and netlists, which sign-off's gate-level runs cover with the same runs. Nothing is judged before the first core reset has acted.
