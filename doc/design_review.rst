Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan against the requirements.
Each row below is a fault that was shown with a concrete case, the fix taken into the plan, and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``) unless another check is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The commit controller acted on the level of ``done``. ``done`` stays high until the tiles see ``commit``, so one load gave four commits, and each swap undid the last.
     - serious
     - Tiles drop ``done`` and ``done_error`` in the cycle after ``commit`` or ``abort``. The controller decides once per image and again only after all eight ``done`` are low.
     - Assertion in every run: exactly one ``pe_commit`` per image at each of the 64 ports. Protocol model (commit loop).
   * - 2
     - Back-to-back reloads deadlocked, because dispatch holds the next image in the ingress FIFO while ``done`` needed that FIFO empty.
     - serious
     - ``done`` counts only the stages after dispatch.
     - ``workload`` (back-to-back peak images). Protocol model with the second image arriving early.
   * - 3
     - A single CRC flag belonged to whichever image last passed its trailer, so a bad image followed by a short good one committed the bad one, or aborted a good one.
     - serious
     - Each image's verdict travels in its end flit. ``LAST_IMAGE`` keeps the image number with the last CRC.
     - ``mixed``: bad then good short image and the reverse, one write slot withheld for 50 cycles.
   * - 4
     - One-cycle events between ``clk`` and ``axi_clk`` were timed as ordinary paths. A ``clk`` pulse can fall between ``axi_clk`` edges, and an ``axi_clk`` level lasts two ``clk`` cycles.
     - serious
     - Every event between the domains is a level or a toggle, taken on its change.
     - ``reset_commit,parity``: ``rst_n`` released on each ``clk`` parity, one load per descriptor. Status events counted in every run.
   * - 5
     - The reload budget left out the spine stations, and the packing rule allowed 0, 1, 0, 1, which takes about 256 cycles.
     - moderate
     - At most two stations, lane FIFO bypass, and the rule that any four consecutive tokens of a tile address four different PEs.
     - ``workload`` prints ``FIGURE reload_cycles`` and the slowdown of the illegal order.
   * - 6
     - Framing followed the header's token count alone, so one flipped bit hung the loader or swallowed the next image as tokens.
     - serious
     - A header is accepted only if 1 + 8 + ``T`` + 1 equals the descriptor's beat count. Otherwise the rest of the descriptor is discarded.
     - ``errors``: counts of T-1, T+1 and T+128, with and without a following descriptor.
   * - 7
     - An asynchronously asserted reset could clear the commit register in mid-cycle, so near tiles swapped and far ones did not.
     - serious
     - Both resets are synchronized and every register resets synchronously, through a reset tree of equal depth to every tile.
     - ``reset_commit,parity``: reset in each cycle around a commit, all 64 pulses or none.
   * - 8
     - Leaves sized to the whole credit loop gave about 14,100 flops per tile, beyond the tile size and the scan chains.
     - serious
     - Small leaves sized to the rate a lane needs (three entries, see row 4 of the second review).
     - ``workload`` prints writes per port per cycle in the peak window. Flop count at first synthesis (runs/).
   * - 9
     - The IR split of 1.0% tile and 1.4% top failed at the top, with one bump per rail over an east tile.
     - serious
     - Split 0.5% tile and 1.9% top, dense M8 and M9, bump-sized feed regions, worst instance first.
     - Tile sign-off IR: 0.25% against its 0.5% share. Top sign-off IR with bump-sized sources, and the per-instance report (not run yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A lone reset of one domain returned its end of a toggle crossing to 0 while the other end stayed at 1, so the old descriptor was taken again after release, or a false completion was seen. An even number of earlier events hid it.
     - serious
     - Each synchronized reset is passed to the other domain, and both ends of every crossing and the descriptor queue stay in reset while either domain is. Pushes are refused until both run.
     - ``reset_core`` and ``reset_axi`` after an odd and an even number of events.
   * - 2
     - Flits of the next image could pass the previous image's end flit on a link that was waiting for credits, so dispatch wrote the next image's words into the current shadow context.
     - serious
     - The parser takes no beat of the next image until the end flits are handed to all transmitters, and each transmitter keeps order.
     - ``directed`` and ``model``: images back to back with tile 5's write slots withheld. Protocol model (order on a link).
   * - 3
     - A memory pause before the trailer delayed ``done`` past the last write, so the commit came 11 or more cycles after it.
     - serious
     - The last token beat waits in the skid buffer for the trailer, so the end flit reaches dispatch before the last write.
     - ``directed`` and ``random``: pauses of 20 cycles and more before the trailer, commit latency within 7 for images that keep the last beat rule. An image whose last token beat writes nothing misses (16 cycles in ``directed``). Release 1.1 forbade it in the image format. Release 1.2 holds the latest beat that writes instead (Held beat review), and every committed image is checked.
   * - 4
     - Two-entry leaves with a five-cycle credit loop allow 2 words in 5 cycles, but the legal order 0 to 5 repeated needs 1 in 2 from one lane, so a reload took about 236 cycles.
     - serious
     - Three-entry leaves with three credits, 1,728 more flops per tile.
     - ``workload`` prints the reload cycles of the order 0 to 5 repeated (151 cycles, against 194 for 0 to 7 and 265 for the illegal 0, 1, 0, 1).
   * - 5
     - The PE port budgets count from the top's ``clk`` port, but the tile was to be closed from its own ``clk`` pin, so it would fail by the whole top clock delay, and the hold of ``pe_write_ready`` needs that delay too.
     - serious
     - Clock delay shares fixed per corner for the top and the tile. Budgets count from the mean clock arrival at the registers, the top's tree places its own registers within 25 ps of the tiles' registers, and the tile's PE budgets carry those 25 ps on both sides (timing note, Port budgets).
     - Tile and top sign-off port budgets, flat timing (not built yet).
   * - 6
     - In scan capture both domains run on ``scan_clk`` through separate muxes, a case that neither ``func`` nor ``shift`` times, so a short crossing path could fail hold.
     - moderate
     - A capture case (``test_mode`` 1, ``scan_en`` 0) in the flat timing script, setup and hold at both corners.
     - Flat timing (not built yet).

Clock gating review
-------------------

Release 1.1 gives every storage entry of the tile a clock gate of its own, which changes the clock structure, so the changed plan was reviewed again from the requirements and the plan alone.
The review also worked cases that did not fail: a FIFO entry written and read in one cycle, the ingress FIFO full or popping, a dictionary write during decode, enable setup at SS and hold at FF, glitch-free gating, scan shift and capture, hold between gated clocks, the ungated port output registers, and whether full masks are still the peak workload.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The plan gave the root and mid registers no valid bit apart from their masks. Behind gates that open only to write, the last word of a lane would stay in the root after its issue, reload the mid register and reach the leaf in every cycle without a credit.
     - serious
     - Valid bits, pointers, occupancy, credits and image state stay on the tile's clock with their reset, and gated registers hold data only, read under a valid bit (specification, Tile). The root and mid valid bits were already of this kind.
     - Every run, with the scoreboard's one write per masked PE and token. ``workload`` ends each image on a lane's last token, and the literal flits of ``random`` and ``errors`` leave lanes idle between tokens.
   * - 2
     - Gates are closed in reset, so a register behind one keeps its state, against the interface's statement that every register resets synchronously.
     - serious
     - The interface now says which registers reset: those holding a valid bit, a pointer, a count or a state. Data registers, gated or not, have none and are read only under a valid bit, as before the change.
     - Four-state reset check on the RTL and both netlists (no control output unknown after reset). ``reset_core`` and ``reset_both`` reset during an image.
   * - 3
     - An ``ICGx1`` cannot drive a 72 to 139-bit entry, so a buffer stage stands below every gate and the tile's clock delay passes its share of 150 to 220 ps at SS.
     - moderate
     - The gate wrapper uses ``ICGx5``, with the same clock pin load and 5% more area. Measured on the trial layouts of the same outline: 811 clock buffers and a mean port register arrival of 233 ps at SS with ``ICGx1``, 517 and 208 ps with ``ICGx5``.
     - Runs tile-8 and tile-9 (``runs/power_recovery.rst``). Tile clock report of every layout.
   * - 4
     - The gates remove the load-enable muxes, so the tile's cells shrink and the utilization falls well below 64%.
     - moderate
     - The outline is derived again from the gated netlist (floorplan note).
     - Floorplan check, utilization 64 +-2% of the core.
   * - 5
     - The plan said each gate's enable comes through a gate or two from registers, which the queue writes (after the arbiter) and the lane FIFO pushes (after dispatch's stall) cannot meet.
     - minor
     - The plan now says the enable is the push or load condition and the write select, which already decide the write.
     - Gate enable checks at every corner in sign-off's timing.
   * - 6
     - The count of 129 gates did not follow from the entries listed (a dictionary of 8 entries would need 8 gates a lane).
     - minor
     - The plan lists the gates per unit. The dictionary is written in pairs of entries, so it has 4 gates a lane.
     - Netlist count of ``ICGx5`` cells in synthesis.
   * - 7
     - From the plan's figures about 3,100 to 3,250 flops would still be clocked each cycle in the peak window, about 31 mW, above the 27 mW plan.
     - minor
     - Measured instead: sign-off's power check on the routed tile (power note, Peak power).
     - Tile sign-off ``power`` and the ``power_mw`` goal.

Held beat review
----------------

Before the RTL change for release 1.2, one reviewer read the changed plan (specification, Held beat, and the interface's Link from top to tile and Cycle figures) against the requirements, and ran a prototype of the hold in the testbench.
No serious fault was found. Each row is a finding with its case and the fix taken.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The plan did not say that the trailer waits for two credits at the held beat's transmitters. With one credit left at tile 3, the held beat would take the entry kept for the end flit, and the end flit would wait a credit loop. Nor did it say that the CRC takes beats in memory order; fed as beats are sent, every image in which a silent beat passes the held one would fail its CRC.
     - minor
     - The trailer is taken only with two credits at each of the held beat's transmitters. The CRC takes every beat as it leaves the skid buffer.
     - ``directed``, ``mixed`` and ``reset_axi`` reach a trailer that waits for the held beat's credits. Every run checks the CRC verdicts.
   * - 2
     - The plan let a dictionary beat pass the held beat. That cannot happen, and a dictionary flit after a token flit would be malformed at the tile.
     - minor
     - Only token beats that write nothing pass the held beat.
     - None needed.
   * - 3
     - A beat that writes was defined only in the specification, so a link monitor could not be written from the interface. The commit figure had no reference point for an image that writes nothing.
     - minor
     - The interface defines a writing beat and the order of flits on the link. The commit figure is stated for every image that commits after at least one write.
     - Interface specification, Link from top to tile and Cycle figures.
   * - 4
     - Silent flits that pass the held beat bring writing tokens closer at the tile: ``A: PE0 | Z: zero masks | B: PE0`` keeps the packing rule in memory order and breaks it in arrival order. Lanes then stall; no write or commit changes.
     - minor
     - The packing rule is counted over the tokens of the flits that write.
     - Interface specification, Packing rule. The reload image has no silent flits.
   * - 5
     - The cost table gave flops only. Synthesis adds about 2,500 cells, since the hold's load enable is a second 512-bit mux, and the hold loads in every cycle of the peak window, about 0.9 mW.
     - minor
     - The table gives the synthesized cells, area and power. A clock gate would open in every peak cycle, so the hold keeps a load enable.
     - Top synthesis summary, and the top's sign-off power.
   * - 6
     - The top's scan bus grows from 268 to 270 bits, while the RTL parameter, both testbenches, the layout's chain count, the integration note and the README still said 12 chains.
     - moderate
     - All of them change with the RTL, and the integration note gains a change note.
     - ``make scan-shift`` over 270 chains and the floorplan check's ``scan/balance``.
   * - 7
     - The reset runs never reset the core while a beat is held (0 such cycles in ``reset_core``, ``reset_both`` and ``reset_commit,parity``).
     - moderate
     - None to the plan. The testbench resets the core during a hold and checks that no write of that image follows and that the next image commits with its exact contents.
     - ``reset_core``.

The reviewer also asked for a proof that the parser's write check equals the tile's own flit checks, since a beat misjudged either way brings the late commit back. ``make prove-beat-writes`` proves it for every flit value.

Spare cell review
-----------------

Before the RTL and flow change for release 1.3, one reviewer read the changed plan (specification, Spare cells, the floorplan notes' Spare cells and the interface's ``ID`` row) against the requirements, the flow scripts and the sign-off command's own help.
The reviewer also ran small timing and equivalence sessions on a few tied cells and on a buffer driving long wires, and checked the plan's widths, areas and distances from the kit's LEF and Liberty files.
Each row is a finding with its case and the fix taken.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A spare flop with its clock pin tied low is listed as an unclocked register pin by the timer's setup check. The flat timing script fails its ``clocks`` item on any such pin, and it runs in CI and in ``make signoff``, so 64 flops a tile and 84 at the top would fail the first landing.
     - serious
     - The spare flops are clocked (row 2).
     - ``make flat-timing``, item ``clocks``.
   * - 2
     - A plain spare flop joined into logic by an ECO is a flop on no chain, against full scan. Most of the tile's flops sit behind per-entry clock gates, so "the nearest leaf net" would often be a gated one, and a sink added to a routed leaf by metal moves skew and clock transition with no new tree.
     - moderate
     - The spare flops are scan flops (``SDFHx1``, RVT), created after the first placement so that the chains take them, clocked from the ungated clock of their domain, with ``SE`` on ``scan_en`` and ``D`` tied low. The tree builder takes them as sinks. An ECO then rewires only ``D`` and reads ``QN``.
     - The floorplan check's ``scan`` items, ``make scan-shift``.
   * - 3
     - A later change of the revision on metal reads a new ``ID``, while the testbench expects ``32'h4346_4701`` and the RTL check compares against the RTL.
     - moderate
     - The specification says that a change of the revision is an ECO with a patch of ``cfg_revision``'s assignment in ``eco/``, and that the testbench's expected ``ID`` must follow it. The testbench is held fixed in release 1.3, so this stays open for that ECO.
     - None in this release. Listed in the README.
   * - 4
     - The buffer's reach was stated as 300 um of M4 in 55 ps. With the platform's M4 resistance the wire adds 136 ps at SS and the far pin sees a 435 ps transition, over the pins' 320 ps limit.
     - moderate
     - The reach is about 150 um on M4 (86 ps, 127 ps transition at SS). A longer new net takes buffers from groups along its way, or M6.
     - None needed.
   * - 5
     - The spacing's wire term was 3 ps, but 60 um of wire adds 8 to 19 ps by Elmore's estimate on M4 to M2, so 30 um costs 36 to 47 ps, 5.5 to 7% of the period. Distances were also taken to a group's centre, while a group is several micrometres across.
     - minor
     - Every logic cell is held within 25 um of a group's centre, so within about 27 um of any of its cells. The sum is given in full.
     - The spare figures of the floorplan check.
   * - 6
     - Rows of groups at the port slots' centres leave the tile's south corners, by the scan pins, about 28 um from a group.
     - minor
     - The eight rows are spread evenly over the core's height, which brings the farthest point to about 17 um.
     - The spare figures of the floorplan check.
   * - 7
     - The top's counts and pitches did not fit the lengths of the spine and strips, so the north end of the spine and the south end of a strip came out 31 to 41 um from a group.
     - minor
     - Each run of groups divides its length evenly, with the end groups half a pitch from the ends, and the count follows from the largest pitch that keeps 25 um.
     - The spare figures of the floorplan check.
   * - 8
     - The groups had no high tie, so an input forced to 1 would use up a spare inverter.
     - minor
     - Each group has one ``TIEHIx1``.
     - None needed.
   * - 9
     - The tie loads were given as 14 and 19 pins, and the repair splits a tie net unless it is kept.
     - minor
     - The inputs are shared evenly over the two low ties, and the tie nets are kept from repair.
     - None needed.
   * - 10
     - The revision ties were kept from repair only from the spare step on, and the placement's repair moves or clones ties that it finds loaded.
     - minor
     - The revision ties are kept from repair from the floorplan on.
     - The layout's spare list names all sixteen.
   * - 11
     - The tile's utilization has about 0.5 points left to the band's 66% with the spares, about what one rebuild moved it before.
     - minor
     - The headroom is stated, with three columns of groups in place of four as the fallback (17 um2 less, and about 21 um to the farthest point).
     - The floorplan check's ``utilization``.
   * - 12
     - The plan said that LVT is the flavour of most logic (the routed tile is about 93% RVT), referred to a power table that did not exist, gave no reason for the spares, and the RTL change had no row below.
     - minor
     - Corrected. The power note gives the spares' leakage, and the change stands below.
     - None needed.

ECO review
----------

Once the plan for metal revision 0x02 was written (specification, Metal revision 0x02), one reviewer read it against the requirements and the interface, and worked it through release 1.3's routed top netlist and DEF and the kit's Liberty tables with small scripts of its own.
The cases worked without a fault were every value of ``DESC_BEATS`` through the netlist's own gates and pin polarities (exactly "below 10" after the change, exactly 0 before), the next state of the response, the flag and the queue's write pointer for every ``DESC_FREE`` and ``READY`` with twelve lengths, the loads of the zero test's nets, the revision ties, the twelve connections against the netlist, the wire estimates, setup at SS and hold at FF on the new path, and register accesses, back-to-back pushes, a push beside the reader taking a descriptor, each reset alone and together with its first cycle, a push during a synchronized reset, shift and capture.
Each row is a finding with its case and the fix taken.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The interface note still gave ``ID[7:0]`` as ``8'h01``, a refusal at ``DESC_BEATS`` 0 alone and ``cm_req_beats`` from 1, so a testbench built from it alone expects ``32'h4346_4701`` and OKAY for a 9-beat push, and gets ``32'h4346_4702`` and SLVERR on revision 0x02.
     - moderate
     - The interface gives the push rule and ``ID`` of both revisions side by side, and ``cm_req_beats`` from 10 on revision 0x02.
     - The patched testbench's ``ID`` check and its refusals of 0 to 9 beats, and the base testbench's on release 1.3.
   * - 2
     - The plan said the changed gates are off the path in ``shift`` and named one scan input among the loads. The D paths through the spare are timed on ``scan_clk`` too, and all four register nets carry scan data (``_00115_`` to ``desc_address[6]/SI``, ``net12736``, ``_00117_`` and ``_00118_`` through hold buffers to ``u_reader.request_address[1]``, ``[9]`` and ``[2]/SI``).
     - minor
     - The plan names the four scan inputs and the ``scan_clk`` timing of the new D paths, and the ECO script reports every load of a rerouted net before and after.
     - ``eco_loads.rpt`` of the ECO, flat timing in ``shift`` and capture, ``make scan-shift`` on the changed top.
   * - 3
     - The plan said the nets that lose a load come out a few um shorter and their loads lose at most about 1 ps of hold. Routed again whole, ``_00115_`` grew from 11.42 to 11.95 um, and hold at ``hold22021/A`` fell by 2.0 ps.
     - minor
     - The plan says under 1 um either way and about 2 ps.
     - ``eco_loads.rpt`` of the ECO.
   * - 4
     - The script counted 13 nets touched, the two open tie nets among them, against the plan's 11 rerouted nets.
     - minor
     - The script reports the connections, the nets they touch (13) and those that carry wire and are routed (11), and the plan says the same.
     - ``eco.metrics``, sign-off's ``nets_rerouted`` goal at 11.
   * - 5
     - Group ``g01``'s ``OAI21x1`` lies 69.8 um from the four gates, not about 64 um.
     - minor
     - Corrected. The choice of ``g00`` (53.6 um) stands.
     - None needed.
   * - 6
     - The plan's endpoints of the new path left out the queue's write pointer, and its timing covered only the paths through ``_21118_``, while the entry registers' paths from the true bits slow too (``_21343_/B1`` from 1,067.7 to 1,030.4 ps of setup).
     - minor
     - The plan adds both.
     - Sign-off slack and flat timing of the changed top.
   * - 7
     - On revision 0x02 every short push is refused, so the testbench's cases that reach ``HEADER_BAD`` with short descriptors fail with a refused push, and no descriptor of 10 beats or more can reach the reader's 16-bit wrap guard or bad headers faster than the crossing.
     - minor
     - The patched testbench moves those cases to descriptors of 10 beats or more and checks the refusals. The logic they reached is unchanged, and the base testbench keeps covering it on the base RTL in the tile's sign-off. The plan says so.
     - Both testbenches in ``make signoff``: the tile's sign-off on the base, ``cfg_top_eco``'s on the patched copy.

Speed grade review
------------------

The plan of the 1.6 GHz grade (specification, Speed grades) answers five cases that were raised against the grade before it was written. They are rows 1 to 5.
Once the plan was written, one reviewer who had no part in it read it against the requirements. The review covered ordinary operation, limits, errors and mode changes (resets, scan shift, the divided clock), and the timing, power and drop budgets. The reviewer also read release 1.4's timing reports at 625 ps and the kit's Liberty tables with small scripts of its own.
It found three serious, five moderate and four minor faults, each a row from 6 on.
It also worked these cases with no fault: the AXI4-Lite paths at 580 ps; exact periods at 625 and 1,250 ps; the 600 ps reset bound; commit staying at 6 with a stage; reload at 195 with a full-rate stage; power and drop at 1.6 GHz; the clock transition at 9.6% of the period; port register skew against 31.25 ps; the 1.5 GHz grade on the same layout; abutting threshold flavours; the PE output and spine output budgets; scan at 200 MHz; and capture.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The tile's link, commit and abort inputs keep 666.7 - 20 - 400 = 246.7 ps at 1.5 GHz and use about 238 ps, 145 ps of it in hold buffers for the -25 ps minimum. With 400 ps carried over, 625 - 20 - 400 = 205 ps leaves about -33 ps (-33.3 ps measured on release 1.4), with no logic to move.
     - serious
     - The tile's own budgets are derived again from the top's real launch, hop, skew and derate, the same in picoseconds at both grades: 350 ps for these inputs, after flat timing read the top's side at 344 ps. "Budgets stay in ps" applies to the specification's port budgets at the top alone.
     - The 1.6 GHz timing run of release 1.4's layouts; the tile's sign-off at both grades; flat timing at both grades.
   * - 2
     - The top's ``cm_rsp_data`` inputs into the skid buffer and ``pe_write_ready`` into the tiles keep about 625 - 20 - 300 - 65 = 240 ps at 1.6 GHz and use about 274 ps, so they miss by about 35 ps (-30.2 and -35.4 ps measured). No logic sits ahead of the register, the hold buffers for the minimum of 0 are already LVT, and SLVT buys about 5 ps on the buffers alone.
     - serious
     - The minimum of 0 stays at both grades. The fix is physical and in the cells: SLVT on the mux gates and buffers by path slack, the skid's and reader's port registers at their ports, hold cells chosen by their delay at SS against FF, the clock arrival at the port registers where a run shows a gain, and a shorter top insertion so that the derate costs less. If these cannot close the paths, the grade's port misses stay listed with their best figure.
     - The same timing run; the top's sign-off at 1.6 GHz; flat timing.
   * - 3
     - AXI4-Lite ports lose 83.3 ps, not 41.7 ps: 1,333.3 - 20 - 650 = 663.3 ps becomes 1,250 - 20 - 650 = 580 ps.
     - minor
     - The plan says 83.3 ps, and the AXI4-Lite paths are checked against it (+52.5 ps on release 1.4 at 1.25 ns).
     - The top's sign-off at 1.6 GHz.
   * - 4
     - "The write slot into the port's arbiter" contradicts the tile's design, where the grant uses the queue's registered fill level and ``pe_write_ready`` reaches only the queue's read side and the output registers.
     - minor
     - The plan names the path as the write slot's input buffer and its fan-out to the queue's read side and the 72 output enables (class T1).
     - The tile's sign-off at 1.6 GHz; the locked testbench's write-slot runs.
   * - 5
     - The 1.6 GHz limits say "limits from the specification", and the specification stated only 1.5 GHz.
     - minor
     - The specification has a section on the grades (Speed grades) with the 1.6 GHz clocks, budgets and targets.
     - Review of that section (rows from 6 on).
   * - 6
     - Both top configurations named one tile without its sign-off run, and sign-off then takes the newest tile report on the same GDS. ``cfg_top_1600`` could pass its levels check, and take 23.35 mW tiles for power and drop, on the 1.5 GHz tile's run while ``cfg_tile_1600`` fails, or a failing ``cfg_tile_1600`` could fail the 1.5 GHz top.
     - serious
     - The tile's entry moves out of the shared file into each grade's configuration, with the report of the same grade's tile run.
     - The levels check and macro power of each top run in ``make signoff``, which signs off both tile configurations first.
   * - 7
     - The memory data class (P2) cannot close by SLVT and clocks alone. Its ``BUFx4`` also feeds the ``second_data`` branch, which keeps 2.4 ps of hold in ``shift`` at FF with no hold buffer, so an SLVT swap is refused there. SLVT on the two ``AO32`` gates, SLVT hold buffers, a shorter insertion and an earlier skid clock add up to about 34 ps, with 9 ps of FF hold given up. The plan also said that no logic sits ahead of P2's registers, while its own row lists the skid's two-gate load mux.
     - serious
     - The plan says that the skid's mux stands ahead of its registers. Step 3 gains an input register for P2 that always loads (no enable, no mux) and takes ``cm_rsp_data``, its valid and the reader's marks, with the skid grown to three entries so that ``cm_rsp_ready`` stays registered. Its cost is one cycle of reload, about 1,060 flops, four more top scan chains and about 1 to 2 mW. It is taken if the first two steps leave P2 short.
     - A layout run with P2's setup at SS and hold at FF in ``func`` and ``shift`` in its run record; the locked testbench's reload and commit figures.
   * - 8
     - A register stage in P3 sits inside the transmitters' one-cycle credit loop. If it registers the transmitters' load, send and data, the credit count falls a cycle late. A held writing beat and a padding beat to the same tile group in consecutive cycles would then spend the credit reserved for the end flit, and with a write slot withheld the end flit waits up to about 9 cycles, so commit passes 7.
     - serious
     - If P3 needs a stage, it is a register after the skid: the beat with its parity, marks, age and quiet flag, and its write flag computed into it. The parser decides from the registered flag, so the credit count stays one-cycle and the loop is unchanged. The stage's valid resets with ``rst_n``, and its quiet flag follows the link reset every cycle as the skid's does.
     - The protocol model with the stage, the locked testbench's commit figure and its reset runs; the testbench cannot gain the case in this release, so the model carries it.
   * - 9
     - The top's 5,175 scan flops fill 14 chains. A stage of about 530 flops makes 407.5 flops a chain, over the 400 limit.
     - moderate
     - Any added register brings the top's chain count with it: 15 chains with the P3 stage, 18 with the P2 register as well, each within 5% of the tiles' 372 to 374 flops.
     - The scan shift check and the floorplan check's chain lengths.
   * - 10
     - The tile's link, commit and abort maximum drops to 350 ps, only 6 ps over the top's side in flat timing, while the tile spends about 145 ps at SS on four hold buffers for a minimum of -25 ps that nothing derives. Flat timing reads +178.6 ps of hold on the link pins and +262.8 ps on commit and abort.
     - moderate
     - The minimum is derived like the maximum: the top's launch at FF (a spine flop's clock-to-output and the port buffers, over 40 ps) less the 25 ps of skew gives +15 ps, in ``func`` and ``shift``, so the hold buffers go. The maximum stays at 350 ps.
     - The tile's sign-off at both grades; flat timing's link, commit and abort rows in ``func``, ``shift`` and capture; the top's hold with the new views.
   * - 11
     - ``pe_write_ready``'s 300 ps is under what the top uses: flat timing reads 304 ps, and the top's sign-off through the tile's view read P1 7.7 ps worse than the tile alone (-35.4 against -27.7 ps). A tile that signs off with 0 to 7 ps on T1 fails P1 at the top.
     - moderate
     - 310 ps at both grades.
     - The tile's sign-off, the top's P1 class and flat timing's PE ready row, at both grades.
   * - 12
     - The 20 ps aimed for in the tile's own register paths covers the measured 18.4 ps by 1.6 ps, while the loss without the shared-path credit is a tenth of each path's shared insertion, up to 21 to 23 ps on one leaf buffer. Flat timing already credits 53.1 ps of shared path on the ``credits`` to ``head_select`` path, so the plan's stated cause does not explain flat timing's 18.4 ps.
     - moderate
     - The flow aims for 25 ps, and the view is judged itself: ``make check-tile-view`` fails when the slow view's minimum period exceeds 615 ps (625 ps less 10), and a copy at 700 ps must fail (``check-tile-view-case``). The cause of flat timing's figure stays open until a run reads it.
     - ``check-tile-view`` and its case in CI and in ``make signoff``; the top's ``min_period`` item; flat timing's tile-to-tile row.
   * - 13
     - The skid registers sit a median 85 um (up to 138 um) from their pins, among the CRC, the transmitters and the held beat. Moving the 1,024 of them to the south edge lengthens the paths from the skid into the held beat (P8, +6.6 ps), the transmitters (P3) and the CRC.
     - moderate
     - The skid's placement is not moved alone. The input register of row 7 is preferred, and a placement trial, if one is made, records P3, P5, P8 and the CRC classes.
     - The run record of the layout step that takes P2.
   * - 14
     - A shorter top insertion is small and risks the clock transition: the top's clock slew at SS is already 54.6 ps against 60, and the tree keeps 120 um spans for it. The insertion cannot fall below about 245 ps (farthest tile pin) plus the tile's 217 ps, so P2 and P4 gain at most about 4 ps. The plan's target of 300 ps at FF, "the top of the plan's range", is wrong: that range ends at 260 ps.
     - minor
     - The plan states the gain of at most about 4 ps, and the target becomes no more insertion than release 1.4's, with the clock transition checked at every corner.
     - The own clock transition check at SS and FF, and sign-off's clock slew, on each layout.
   * - 15
     - The tile stands 0.4 points under its 66% edge (65.6%), and upsizing in the repair at 625 ps was not sized.
     - minor
     - SLVT by slack comes before upsizing on the port paths, and the floorplan check reads the utilization of each layout at 625 ps. Three spare columns in place of four would give back 18 um2 if needed.
     - The floorplan check on each tile layout.
   * - 16
     - The run record of the timing at 625 ps named the clocks group of the top's run, which had not ended when the record was written, so there was no port skew or clock slew at 625 ps.
     - minor
     - The record says what that run gave and when its clocks group ended.
     - The run record "1.6 GHz grade on release 1.4's layouts".
   * - 17
     - Text: "every class keeps at least 6.3 ps of hold" while P2 keeps 2.4 ps in ``shift``. The plan offered ``HB`` delay cells, which the flow bars (``*xp*``) and whose SS/FF delay ratio (2.1 to 2.2 in RVT, 1.85 in SLVT) is no better than ``BUFx2``'s. The routed SLVT step could swap a launching flop, while every flop is RVT by the specification.
     - minor
     - The text says 6.3 ps in ``func`` and 2.4 ps in ``shift``, the ``HB`` cells are dropped, and the routed SLVT step leaves flops, latches and clock gates as they are.
     - The specification's Speed grades section; the layout check's cell counts.

Row outline review
------------------

The plan of the row outline (specification, Row outline) was read once against the requirements and the stacks outline's floorplan, power and timing notes, looking for faults against the area, pin, track, grid, IR, clock and scan budgets.
No serious fault was shown. Two moderate and two minor faults were fixed in the plan, as below, and no locked limit was relaxed.
The figures quoted from the stacks outline were measured on release 1.5's layouts.
A second, independent reading also took the row outline's scripts and its first tile and top layouts (flow at 625 ps), and the stacks top rebuilt from the same checkout.
It showed no serious fault, two moderate and three minor faults more (rows 5 to 9), so the section has four moderate and five minor faults in all.
The text of the specification was corrected for each of them, and row 5 changed the row top's flow constraints.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A spine of 70 um (80 um with its channels) offers about 1,520 horizontal tracks at 19 per um on M4 and M6. The six links beyond the first tile column, with their ``done``, ``done_error``, ``commit``, ``abort`` and reset wires, are 816 wires, 54% of those tracks and over the plan's half. Release 1.5's top already ended its global route one track over on one gcell edge of the south band with the 15% reserve.
     - moderate
     - The spine's height is set by the track count at about 76 um (86 um with the channels), so the die is about 498 x 253 um (126,300 um2), inside the 135,300 um2 goal.
     - The row top's global route (overflow and congestion map) before detailed routing; the floorplan check's die and channel figures.
   * - 2
     - Two lines of spare groups, at a quarter and three quarters of the spine as in the stacks top, leave a cell at the edge of a 76 um spine, midway between groups 24 um apart, 19.1 + 12 = 31.1 um from the nearest centre, over the 25 um rule.
     - moderate
     - Three lines of groups, at one sixth, one half and five sixths of the spine's height, with groups at most 24 um apart along each line, so that no cell is more than about 24.7 um from a centre.
     - The floorplan check's spare spacing on the row top.
   * - 3
     - The plan expected the north row's outer edge to give the worst drop, because the last bump row could lie up to 50 um from the north edge. In a die about 253 um tall the fifth bump row fits (its pads end at 235 um), and every die edge lies 23.2 to 28.4 um from its outer bumps.
     - minor
     - The expectation is dropped. Every tile has two or three bumps per rail over it, each instance is estimated from its counterpart in the stacks outline, and the report covers all eight.
     - The per-instance IR report at 1.25 times peak power at 1.5 GHz on the row top.
   * - 4
     - The count of 846 pin places on M5 along the tile's 121.8 um outer edge ignores the M5 strap pairs, which keep a wire off 8 to 10 of every 56 tracks (226 to 293 of 1,692 in release 1.5's tile). About 700 to 730 places remain for 665 pins, a margin of 5 to 10%, with each port's pins split around five strap pairs.
     - minor
     - The tile's signal pins go on M3, which has no straps. One pin every third track (0.108 um) gives 1,128 places, 1,039 of them clear of the straps' via stacks.
     - The row tile's pin placement; the floorplan check's pin layers and sides.
   * - 5
     - The section offers the row outline at 1.5 GHz only but gave no period for its layouts, and the row scripts take the stacks outline's flow constraints at 625 ps. The first row top ended at -8.2 ps of setup in the flow (``cm_rsp_data`` into ``u_skid.head_data``, 14 endpoints), which the flow's slack check reports although the same path keeps about +33 ps at 666.7 ps, and the flow left 2,366 of its cells (5.5%) in SLVT for that period.
     - moderate
     - The row top closes at 666.665 and 1,333.33 ps with the flow's own margins, from flow constraints of its own (``constraints/cfg_top_rows_flow.sdc``, run top-r2). The row tile keeps the stacks tile's netlist and flow constraints at 625 ps, since its view must leave the top a margin under 666.7 ps as the stacks tile's does under 625 ps, and it closes there with +20.0 ps.
     - The row layouts rebuilt, with their setup at 666.7 ps and SLVT share in the stage summary; ``cfg_top_rows`` and ``cfg_tile_rows`` sign-off; the stacks layouts' DEF unchanged.
   * - 6
     - The section took the clock tree to be the stacks top's ("as in the stacks top") with no figure. On the 498 um die the first row top's port registers arrive at 527.4 ps at SS against 491.7 ps in the stacks top, ``axi_clk`` started 375.4 ps ahead of the core registers and took 15 delay cells against 8, the earliest port register at FF lies 27.0 ps ahead of the mean (13.5 ps in the stacks top) against sign-off's 33.3 ps, and ``cm_rsp_data`` into ``u_skid`` keeps 1.0 ps of hold at FF after the ECO rounds, under their 4 ps target, where sign-off has read hold up to 3 ps worse than the flow.
     - moderate
     - Placement and clock gives the measured table against the stacks top, and the targets: port registers within 30 ps of their mean arrival at SS and FF, and 4 ps of hold after routing. The commit hop is backed by the same layout (231 um to tile 7, every hop with over 12.6 ps at 625 ps). The flow change that this row asked for, balancing ``axi_clk`` at FF as well as SS in the row top's clock stage, was not made: the clock stage still balances at SS on placement estimates, and the routed balance of the two domains is listed as open in the integration notes (Row outline, Open items) with its figures at SS and FF.
     - The row top's clock stage report (port registers at SS and FF); sign-off's port register skew and hold in ``func`` and ``shift``; flat timing on the row outline.
   * - 7
     - The tile pins text counted 1,039 M3 places clear of the via stacks, but a strap pair every 75 tracks blocks the same two or three of every 25 places, so 993 or 1,038 are clear by phase. The pin placement starts each port group on its own track and does not skip them, so 70 of the 665 north pins in the first row tile stand on blocked M3 tracks and leave them within the 1.08 um margin, which the text had ruled out for M5.
     - minor
     - Figures corrected in the specification (Tile pins), with the 70 pins and the clean route of the first row tile. No flow change while the router leaves no violation.
     - The router's violation count on every row tile build; the floorplan check's pin layers and sides.
   * - 8
     - The tile outline put release 1.5's tile at 64.7% and the row tile at 64.9%, which is the cells alone. The band of 62 to 66% is measured with the taps, where release 1.5's tile stands at 65.2% and the first row tile at 65.1%, 0.9 points under the ceiling rather than 1.1.
     - minor
     - Figures corrected in the specification (Tile outline), on the band's own measure and from the first row tile.
     - The layout check's utilization on the row tile.
   * - 9
     - The scan text gave the row tile 372 to 374 flops a chain with the spares and the row top about 372 or 373, but the spares stage adds each spare flop to the nearest short chain. The first layouts have 371 to 374 in the tile and 368 to 374 at the top, balanced within 1.6%.
     - minor
     - Figures corrected in the specification (Scan), with the rule by which the spares join the chains.
     - The floorplan check's chain lengths over the cluster; the scan shift simulation on the row outline.

Changes after the freeze
------------------------

Each change to the RTL after its freeze (specification, RTL freeze), with the report line or review row that it answers.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Reason
     - Change
   * - ``4ab00a0``
     - Release 1.0's tile power report at TT in the peak window: 46.77 mW against the plan's 27 mW, of which the flops' clock pins 21.5 mW and the clock tree 9.0 mW, while 1,483 of 11,891 flops change in a cycle (power note, Peak power).
     - A clock gate on every storage entry, in place of its load enable. The lane's own gate opens only for a token waiting or held.
   * - ``eb48d9e``
     - Clock gating review, row 3, and the trial tile's clock report: 811 clock buffers and a mean port register arrival of 233 ps at SS, over the tile's share of 150 to 220 ps.
     - The gate wrapper uses ``ICGx5`` in place of ``ICGx1``.
   * - ``4e80bee``
     - The testbench's case in the verification note (Findings) and ``+test=random +seed=4``: an image whose last token flit writes nothing committed 16 cycles after its last write when the memory paused 20 cycles before the trailer. With every committed image checked, release 1.1's RTL fails ``directed``, ``held`` and ``random`` seeds 1 to 4 on the 7-cycle limit. Held beat review.
     - The parser holds the latest token beat that writes until the next one or the trailer (specification, Held beat), and the top's own scan chains go from 12 to 14.
   * - ``310d3c8``
     - The read logic folds the ``ID`` value into its gates, so no change of metal alone can set the revision (specification, Spare cells).
     - ``ID[7:0]`` comes from a wrapper, ``cfg_revision``, of one high and one low tie cell for each bit, with the bit wired to one of them. The value stays ``0x4346_4701``.
   * - the commit that adds this row
     - Release 1.5 is a new all-layer base, which carries metal revision 0x02's function in its RTL (specification, Speed grades).
     - Metal revision 0x02, folded in from release 1.4's patch: ``DESC_PUSH`` is refused when ``DESC_BEATS`` is below 10, and the revision wrapper wires bit 1 to its high tie and bit 0 to its low tie, so ``ID`` reads ``0x4346_4702``. The tie pairs stay.
