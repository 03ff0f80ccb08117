Held beat: every committed image within 7 cycles of its last write
===================================================================

Release 1.1 committed an image whose last token flit writes nothing 16 cycles after its last write when the memory paused 20 cycles before the trailer (verification note, Findings).
Release 1.2 holds the latest token beat that writes in the parser until the next one or the trailer (specification, Held beat).
This record gives the testbench and model runs that show the fault and its fix, and the top's layout trials that followed.
The tile's RTL did not change, and its rebuilt layout is identical to release 1.1's, DEF for DEF.

Testbench on release 1.1
------------------------

The testbench now times every committed image (verification note, Changes since release 1.1).
In a checkout of ``89a1f85`` with the new testbench files copied in, ``make -k bench`` failed five runs on the commit limit alone, and passed the other eight (``held`` still ran as a run of its own then):

.. code-block:: text

   directed   ERROR at 45661.153 ns, cycle 68457: image 16: pe_commit 16 cycles after its last write, limit 7
   held       ERROR at 221.778 ns, cycle 332: image 8: pe_commit 10 cycles after its last write, limit 7
   random-1   ERROR at 1990.662 ns, cycle 2984: image 24: pe_commit 10 cycles after its last write, limit 7
   random-2   ERROR at 231.783 ns, cycle 347: image 4: pe_commit 43 cycles after its last write, limit 7
   random-3   ERROR at 588.628 ns, cycle 882: image 8: pe_commit 51 cycles after its last write, limit 7
   random-4   ERROR at 649.992 ns, cycle 974: image 8: pe_commit 37 cycles after its last write, limit 7

On the held beat (commit ``4e80bee`` and later) every run passes with ``FIGURE commit_cycles 6`` and ``FIGURE reload_cycles 194``, ``+test=random +seed=4`` included.
The parser model (``make model``, protocol note, Parser to commit) fails with release 1.1's parser (``HOLD_WRITING_BEAT`` false: "pe_commit later than its cycle count after the last write") and passes with the hold in 34 s.
``make prove-beat-writes`` proves the parser's write check equal to the tile ingress's own checks on every beat.

Top layout trials
-----------------

The hold adds 514 flops and about 2,600 cells at synthesis, all in the south band of the spine, and a path from the skid buffer's head through the write check to the transmitters' flit registers.
Slack is the flow's own after the ECO, and the sign-off slack is from ``signoff run --only slack``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Global route overflow
     - Setup / hold, flow (ps)
     - Setup / hold, sign-off (ps)
   * - top-21
     - ``89a1f85``
     - release 1.1
     - 0
     - 10.0 / 5.0
     - 10.3 / 4.1
   * - top-22
     - ``4e80bee``
     - the held beat, two ECO rounds
     - not read
     - 6.9 / 1.0
     - not run
   * - top-23
     - not committed
     - the write check moved ahead of the skid buffer, as a mark on each beat
     - not read
     - -99.4 / 4.0
     - not run
   * - top-24
     - ``2fe8cb8``
     - a third ECO round, and swaps for setup held to the design's worst hold
     - 2
     - 6.5 / 2.5
     - 10.3 / 5.1
   * - top-25
     - not committed
     - guide density of the spine's bands 0.33 in place of 0.35
     - 331
     - stopped after global route (-109.1)
     - not run
   * - top-26
     - ``3755d8a``
     - 15% off each layer's capacity in global route, not 20%
     - 0
     - 4.5 / 3.9
     - 11.0 / 6.4

* top-22. The worst setup path runs from ``u_skid.head_data`` through the write check, the hold's select and the transmitters' load to ``u_transmitter3.link_data`` (+6.9 ps), next to the memory inputs into the reader (+8.0 ps). After two ECO rounds setup was still 12.1 ps short, and the step that swaps hold buffers to LVT for setup swapped 449 of them. It checked each swap's hold only at the path's own endpoint, and buffers shared with other endpoints took the top's hold from 2.3 to 1.0 ps.
* top-23. Judging each beat as it enters the skid buffer takes the check off the transmitters' path, but puts it on the memory's data inputs, which have 300 ps of budget: ``cm_rsp_data[397]`` to ``u_skid.head_writes`` missed by 99.4 ps, and the extra load on the inputs cost the skid's own data registers 11 ps. The check stays at the head.
* top-24. A swap now stands only while the design's worst hold stays where it was (or above the ECO's hold margin), and a third round mends what the second's wires cost. Sign-off then read +10.3 / +5.1 ps. Global route still left two gcells of the south band one track over (14 of 14 and 21 of 20 tracks), which detailed routing cleared.
* top-25. Larger bands for the spine's groups spread the south group over 168 um and crowded its wires into the band next to the first stations. The run was stopped at global route.
* top-26. With 15% in place of 20% taken off each layer, global route has no overflow, detailed routing is clean, and sign-off reads +11.0 / +6.4 ps.

The whole ``signoff run signoff/cfg_top.toml`` on top-24 passed every check up to and including DRC, with the bench, coverage and mutants on the new testbench: mutants caught 29 of 30 and 19 of 20, the same two survivors as release 1.1. Its design check failed on the testbench's thirteen runs, since sign-off takes at most twelve, and ``held`` now runs in one simulation after ``directed``.
