Protocol models
===============

The link and commit protocol decides which image owns the PEs' shadow contexts and when the array switches to it.
Flits travel from the top's transmitters over credit links into each tile's ingress FIFO, every image ends with an end flit that carries its verdict, each tile holds the next image after that end flit, and the commit controller sends exactly one ``commit`` or ``abort`` per image once every tile reports ``done``.
We check this protocol with three explicit-state models in Murphi, verified with Rumur:

* ``protocol/link_commit.m``, a message model. Every transfer is an event that can happen in any order, and a message that arrives where its receiver does not expect it is an error.
* ``protocol/commit_loop.m``, the commit loop cycle by cycle, from the last PE write through ``done``, the controller's registers, ``commit``, the tile's commit register and ``pe_commit`` to the fall of ``done``, with a core reset at any edge.
* ``protocol/parser_commit.m``, the end of one image cycle by cycle, from the memory's last beats through the parser's hold register, the transmitters and the stations to a near and a far tile, and on to ``pe_commit``.

The first two run with two tiles and two images, the second image arriving before the first has drained.
The third adds what the commit loop takes as given, the cycles in which the parser sends an image's writing flits and its end flits, so that the commit figure is checked for every image that commits.
``make model`` generates the three verifiers in ``build/model/``, compiles them with ``-O2 -mcx16``, runs each with four threads and a limit of five minutes, and then runs every mutant listed below, each of which must fail.
It needs Rumur (Debian package ``rumur``) and stops with a message if it is missing. It installs nothing and is not part of CI.

Link and commit messages
------------------------

The model follows the specification's Top (Order of flits, Commit controller) and the interface specification's Link from top to tile, Done and commit, and PE write ports.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Element
     - In the model
   * - Parser
     - Hands each token beat to both transmitters at once, only when both are free (the design stalls the beat when a target lacks a credit). After the last token beat the trailer is compared, and the verdict (good or bad) is chosen freely for each image. The end flits are then handed to the transmitters one at a time, and the next image's first beat waits until all are handed. Every token flit here writes, so the specification's Held beat only delays a beat, which any order of events already includes.
   * - Transmitter
     - One flit register and a credit counter per link. A flit leaves only with a credit.
   * - Link
     - An ordered channel per tile, so the stations appear as any delay.
   * - Credit return
     - A counter of credits on their way back, one for each ingress entry that dispatch frees.
   * - Ingress FIFO
     - ``DEPTH`` entries. A flit that arrives at a full FIFO is an error.
   * - Dispatch
     - Takes token flits and the end flit in order. A token flit either becomes one word or is found malformed and dropped, chosen freely, which sets the tile's error. After the end flit dispatch holds until ``commit`` or ``abort``.
   * - Words after dispatch
     - ``WRITES`` words between dispatch and the PE port, each tagged with its image and slot. The PE accepts them in any order with the other events, which stands for any ``pe_write_ready`` pattern.
   * - PE
     - One PE per tile with a shadow and an active bank of ``TOKENS`` slots. Each slot records the image that wrote it. ``commit`` swaps the banks, ``abort`` leaves them.
   * - ``done``, ``done_error``
     - A register that rises when the end flit is taken and no word is left after dispatch, and falls with the ``commit`` or ``abort`` that reaches the tile.
   * - Commit controller
     - Registers all ``done`` and ``done_error`` together. It is armed whenever a sample shows all ``done`` low, decides when armed and all are high, and then disarms. ``commit`` and ``abort`` pass through two registers (controller, tile) and reach both tiles in one step.

Two rules carry the timing that a message model otherwise lacks.
A tile's ``done`` changes only after the controller has registered its last value, because the controller samples every cycle and so sees every level of ``done``.
The pulse reaches every tile in one step, because the tiles register ``commit`` and ``abort`` in the same cycle (interface specification, PE write ports).

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``TILES``
     - 2
     - Enough for tiles that finish at different times and for one tile's error with the other's none.
   * - ``IMAGES``
     - 2
     - The second image arrives before the first has drained.
   * - ``TOKENS``
     - 2
     - Token flits per image and tile. With the end flit each image sends three flits on a link.
   * - ``DEPTH``
     - 2
     - Ingress FIFO entries and credits. Three flits per image exceed it, so the second image fills the FIFO, leaves a flit in the transmitter with no credit and stalls the parser while the first image waits for its decision. That is the collision of back-to-back loads. The design's six entries only add states of the same kinds, since no rule of the protocol depends on the count other than through a full FIFO.
   * - ``WRITES``
     - 1
     - Dispatch stalls behind a word that the PE has not taken, and an end flit can be taken with a word still in flight.

Every image has one token flit per slot at each tile, so an image that is committed has written every slot (see Findings for an image that does not).

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Kind
     - Meaning
   * - credits stay within the ingress FIFO depth
     - invariant
     - Every transmitter's credit count is between 0 and ``DEPTH``.
   * - flit arrived at a full ingress FIFO
     - error
     - Credit violation seen at the receiver.
   * - flit of the next image passed an end flit on the link
     - error
     - Order. Each flit arriving at a tile belongs to the image after the last end flit that arrived there.
   * - end flit taken while the tile waits for commit or abort
     - error
     - Dispatch took a second end flit before the decision of the first.
   * - PE write of an image that does not own the shadow contexts
     - error
     - Ownership. A word written to a PE must belong to the first undecided image, so no word of image 2 is written before image 1's commit or abort, and no word of an image after its decision.
   * - second decision for one image
     - error
     - At most one decision per image.
   * - decision differs from the image's verdict and tile errors
     - error
     - ``commit`` if and only if the verdict was good and no tile dropped a flit.
   * - commit or abort reached a tile that is not done
     - error
     - A pulse that the tile does not expect.
   * - commit or abort reached a tile done for another image
     - error
     - A pulse meant for an earlier image.
   * - active contexts hold exactly the last committed image at every PE
     - invariant
     - Data. Every slot of every active bank holds the last committed image (image 0 before the first commit), so no active bank mixes images and all PEs agree.
   * - every image is decided and its decision delivered
     - liveness
     - From every reachable state a state with both images decided and the pulses delivered can be reached. This is the deadlock check, and it covers the state in which the second image fills the FIFO while the first waits.

Each run must also reach these states (cover properties, which fail if never hit): the next image filling the ingress FIFO and stalling its transmitter while the tile waits, a next image's flit behind an end flit on a link, one tile reporting an error and the other none, the controller still seeing ``done`` high after its decision, and the decisions abort then commit, commit then abort, and commit twice.

Commit loop
-----------

The second model follows the specification's Commit controller cycle by cycle: one Murphi rule is one clock edge, and every register takes its next value from the values before the edge.
The inputs of each cycle are free: ``pe_write_ready`` for each tile, whether a flit waits in each tile's ingress FIFO, and whether a core reset starts at this edge.
Each run starts with a chosen load: for each tile and image, zero or one token word and whether the image has an error at that tile (256 loads).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Set at
     - In the model
   * - Dispatch flit register
     - e
     - One word per token flit. The end flit sets the hold.
   * - Lane token FIFO
     - e+1
     - Four entries, bypassed when empty, so a token dealt in cycle e is decoded in e+1. The lane issues only with a leaf credit.
   * - Root, mid
     - e+2, e+3
     - One register each.
   * - Leaf
     - e+4
     - Three entries, three credits, credit returned through one register.
   * - Shadow-write queue
     - e+5
     - Two entries. The arbiter grants from the queue's registered fill level.
   * - Port output register
     - e+6
     - Holds while ``pe_write_ready`` is low.
   * - Tile ``done``, ``done_error``
     - c+2
     - ``done`` is the hold and all stages above empty, registered, and 0 in the cycle after ``commit`` or ``abort`` arrives.
   * - Controller ``done`` and ``done_error`` registers
     - c+3
     - All eight (here two) in one register.
   * - ``armed``
     - c+8
     - Set at the edge after any registered sample with all ``done`` low, cleared by a decision.
   * - ``commit``, ``abort``
     - c+4
     - Decision when armed and all ``done`` are high. ``abort`` if any ``done_error``.
   * - Tile ``commit``, ``abort`` registers
     - c+5
     - Same edge at every tile. The hold is released in this cycle.
   * - ``pe_commit``
     - c+6
     - One register per port. The tile's ``done`` falls at the same edge.

Here ``e`` is the edge at which dispatch takes a flit and ``c`` the cycle in which the image's last PE write is accepted.
The model contains no stall or bypass beyond those in the specification: the lane FIFO bypass, the dispatch stall on a full lane FIFO, the lane's leaf credits, the arbiter's grant from the registered queue fill, and the output register's hold.

The model assumes that the end flit reaches every tile's dispatch before the image's last word reaches its PE port (``END_BEFORE_LAST``).
It discards any state in which a word of the image is at a port, no other word of the image is behind it at any tile, and some tile has still to take the image's end flit.
Its flits arrive as free inputs, so it cannot show this itself. The parser model below checks the same condition on the design's parser and links, and finds it broken by release 1.1's parser.

A core reset clears the controller and both tiles at the same edge (interface specification, Clocks and resets). The load is then lost, and both images load again from the start with no further reset, so the liveness check still has to reach both decisions.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Kind
     - Meaning
   * - second pe_commit for one image
     - error
     - Exactly one ``pe_commit`` per image at every tile, also when the controller sees ``done`` high for three cycles after its decision.
   * - pe_commit for an image that was not committed
     - error
     - An abort swaps nothing.
   * - decision differs from the tiles' errors
     - error
     - ``commit`` if and only if no tile reported ``done_error``.
   * - pe_commit later than its cycle count after the last write
     - error
     - ``pe_commit`` at most 6 cycles after the cycle of the last accepted write of the image at any tile, the specification's figure against the limit of 7.
   * - pe_commit in the same cycle at every tile
     - invariant
     - Also across a core reset, so every tile pulses or none does.
   * - a PE port offers only words of the image after the last commit or abort
     - invariant
     - No word of image 2 is offered before image 1's ``pe_commit`` (or its abort has reached the tile), and ``pe_commit`` never shares a cycle with a word of its own image.
   * - every image is decided and settled
     - liveness
     - Both images reach their ``pe_commit`` or abort from every reachable state, with or without a reset.

Each run must also reach: ``pe_commit`` exactly 6 cycles after the last write, one tile done while the other still offers a write, the controller still seeing ``done`` high after its decision, the next image's ``done`` rising while the controller still sees the fall, the next image's first flit taken in the cycle of ``pe_commit``, abort then commit, and a core reset at the edge that would set each of ``commit``, the tiles' commit registers and ``pe_commit``.

Parser to commit
----------------

The third model follows one image from its token beats to ``pe_commit``, one rule per clock edge as in the commit loop.
It follows the specification's Top (Held beat, End flit credit, Commit controller) and Cycle budgets, and the interface specification's Image format and Link from top to tile.
The inputs of each cycle are free: whether the memory delivers the next beat, ``pe_write_ready`` at each tile, and, once in a run, the previous image's commit, which releases dispatch at both tiles in the same cycle.
Each run starts with a chosen image of four token beats and a trailer, each beat writing one word or nothing at each tile (256 images), and with dispatch free or held by the previous image.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Cycle
     - In the model
   * - Skid buffer
     - a+1
     - A beat accepted in cycle a is at the head in a+1. The buffer takes a beat while its second entry is empty, so the memory may pause for any number of cycles before any beat, the trailer included.
   * - Parser, token beat
     - p
     - A beat taken in cycle p that writes at either tile goes into the hold register, and the beat held until then is sent in p. A beat that writes nothing is sent in p, past the held beat.
   * - Parser, trailer
     - x
     - The held beat is sent in the cycle in which the trailer is taken.
   * - CRC comparison
     - x+1
     - The verdict is always good.
   * - End flits
     - x+2
     - Sent to both tiles in the same cycle, on the credit kept for them.
   * - Transmitter
     - s+1
     - For a flit sent in cycle s.
   * - Stations
     - s+2, s+3
     - Far tile only.
   * - Tile input register
     - s+2+k
     - k stations, 0 at the near tile and 2 at the far tile.
   * - Ingress FIFO
     - s+3+k
     - Five entries.
   * - Dispatch
     - s+4+k
     - Edge e of the commit loop's table, one flit a cycle, held while the previous image waits.
   * - Lane to port
     - e+1 to e+6
     - The commit loop's stages, with their stalls.
   * - ``done`` to ``pe_commit``
     - c+2 to c+6
     - The commit loop's registers, with one decision.

Release 1.1's parser (``HOLD_WRITING_BEAT`` = false) sends every token beat at once, the last one only when the trailer is in the skid buffer's second entry, and takes the trailer in the next cycle. Its end flits also leave at x+2.

With the hold, a word of the held beat reaches the near tile's port at x+10 at the earliest, and the far tile takes its end flit at x+8.
So ``END_BEFORE_LAST`` holds with two cycles to spare and the commit figure with three, which the mutants of ``END_AFTER_TRAILER`` confirm.

Two tiles are enough for the commit latency, since a tile enters it only through the cycle in which it takes its end flit and the cycle of its last write.
End flits leave every transmitter in the same cycle, so the latest end flit is at a tile with two stations and the earliest write at a tile with none, and the model has words and end flits at both.
Tiles with one station fall between them.
In the design a token beat goes to the four tiles of its parity, and tiles 4 and 7 have the stations of tiles 0 and 3.
A beat of the model therefore stands for a beat of either parity, and its two flits for the near and far tile that the beat reaches.
So the model's tiles receive a flit every beat, twice the design's rate. That adds no wait while dispatch runs, because a flit of one word or none takes one cycle there. Behind the previous image's hold the queue is longer, at both tiles alike.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``TILES``
     - 2
     - The near tile (no station) and the far tile (two stations), as argued above.
   * - ``BEATS``
     - 4
     - A writing beat can be followed by three that write nothing, or be held while one that writes nothing passes and then be replaced. Four words at a tile, under a withheld write slot, fill its output register, its queue and one leaf entry. Three beats gave 75,674 states, and four stay well inside the time limit.
   * - ``FIFO_ENTRIES``
     - 5
     - Every flit of the image fits, so no link runs out of credits (see What the models leave out).
   * - ``LANE_ENTRIES``, ``LEAF_ENTRIES``, ``QUEUE_ENTRIES``
     - 4, 3, 2
     - As in the commit loop.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Kind
     - Meaning
   * - pe_commit later than its cycle count after the last write
     - error
     - ``pe_commit`` at most 6 cycles after the cycle of the last accepted write at either tile, for every image and every timing of the memory and the write slots.
   * - end flit taken after the image's last word reached its port
     - error
     - The commit loop's ``END_BEFORE_LAST`` as a check. Once the image's last words are in their ports' output registers, both tiles have taken the end flit. It is recorded when it happens and reported at ``pe_commit``, so that the latency check still sees the paths through it.
   * - the image is committed
     - liveness
     - ``pe_commit`` is reached from every reachable state, so the hold never waits for a beat that cannot come.

Each run must also reach: ``pe_commit`` exactly 6 cycles after the last write, a beat that writes nothing passing the held beat, a writing beat taking the place of the held beat, every word but the held beat's written while the trailer is still in the memory (the case that release 1.1 gets wrong), and the end flit waiting in the ingress FIFO for the previous image's commit.

Results
-------

All three models pass. Figures from ``make model`` (Rumur 2025.02.02, gcc 12, four threads):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Bits per state
     - Time
     - Memory
   * - ``link_commit``
     - 2,287,296
     - 10,541,845
     - 234
     - 34 s
     - 144 MB
   * - ``commit_loop``
     - 329,968
     - 1,043,136
     - 191
     - 30 s
     - 21 MB
   * - ``parser_commit``
     - 1,110,474
     - 2,398,058
     - 170
     - 34 s
     - 63 MB

The liveness proof takes about four fifths of each run, and the search of the states alone under ten seconds. The time depends on the machine's load, and earlier runs of the first two models took 44 to 73 s and 41 s. The whole target, models and mutants, takes about 7 minutes.

Mutation runs
-------------

Each check was seen to fail on a copy of a model with one protocol rule broken. ``make model`` repeats these runs in ``build/model/mutants/`` and fails if a mutant passes or does not report its message.
Where the first error is another check, a second run continues past every error and must report the listed one.

.. list-table::
   :header-rows: 1
   :widths: 32 33 35

   * - Mutant (constant in the model)
     - Rule broken
     - Check that fails
   * - ``link_commit`` ``CREDITS`` = ``DEPTH + 1``
     - One credit more than FIFO entries
     - credits stay within the ingress FIFO depth
   * - ``link_commit`` ``CREDIT_ON_POP`` = false
     - Credit returned when a flit arrives, not when dispatch frees its entry
     - flit arrived at a full ingress FIFO
   * - ``link_commit`` ``ENDS_BEFORE_NEXT`` = false
     - Parser starts the next image before every end flit is handed over
     - flit of the next image passed an end flit on the link
   * - ``link_commit`` ``HOLD_AFTER_END`` = false
     - No hold after the end flit
     - PE write of an image that does not own the shadow contexts, end flit taken while the tile waits for commit or abort
   * - ``link_commit`` ``DONE_WAITS_WORDS`` = false
     - ``done`` rises with a word still in flight
     - PE write of an image that does not own the shadow contexts, active contexts hold exactly the last committed image at every PE
   * - ``link_commit`` ``DONE_IGNORES_FIFO`` = false
     - ``done`` waits for an empty ingress FIFO (the first review's finding 2)
     - every image is decided and its decision delivered
   * - ``link_commit`` ``WAIT_ALL_LOW`` = false
     - Controller acts on the ``done`` level (the first review's finding 1)
     - second decision for one image
   * - ``link_commit`` ``ERROR_DECIDES`` = false
     - Controller ignores ``done_error``
     - decision differs from the image's verdict and tile errors
   * - ``link_commit`` ``PULSE_ONE_CYCLE`` = false
     - ``commit`` held for two cycles
     - commit or abort reached a tile that is not done, commit or abort reached a tile done for another image
   * - ``link_commit`` ``COMMIT_SAME_CYCLE`` = false
     - The pulse reaches the tiles one at a time
     - active contexts hold exactly the last committed image at every PE
   * - ``link_commit`` ``LAST_TOKENS`` = 1
     - The second image leaves one slot unwritten
     - active contexts hold exactly the last committed image at every PE
   * - ``commit_loop`` ``HOLD_AFTER_END`` = false
     - No hold after the end flit
     - a PE port offers only words of the image after the last commit or abort
   * - ``commit_loop`` ``WAIT_ALL_LOW`` = false
     - Controller acts on the ``done`` level
     - second pe_commit for one image
   * - ``commit_loop`` ``ARM_LOW_CYCLES`` = 2
     - Controller arms only after two all-low samples
     - every image is decided and settled
   * - ``commit_loop`` ``ERROR_DECIDES`` = false
     - Controller ignores ``done_error``
     - decision differs from the tiles' errors
   * - ``commit_loop`` ``SWAP_ON_ABORT`` = true
     - ``pe_commit`` follows ``abort`` too
     - pe_commit for an image that was not committed
   * - ``commit_loop`` ``END_BEFORE_LAST`` = false
     - End flit may arrive after the image's last write
     - pe_commit later than its cycle count after the last write
   * - ``commit_loop`` ``RESET_SKEW`` = true
     - Tile 1 enters reset a cycle after tile 0 (the first review's finding 7)
     - pe_commit in the same cycle at every tile
   * - ``parser_commit`` ``HOLD_WRITING_BEAT`` = false
     - Release 1.1's parser: every beat sent at once, the last token beat when the trailer is behind it
     - pe_commit later than its cycle count after the last write, end flit taken after the image's last word reached its port
   * - ``parser_commit`` ``TRAILER_WAITS_LAST`` = true
     - The trailer waits for the last token beat to leave, while a last beat that writes waits in the hold register for the trailer
     - the image is committed
   * - ``parser_commit`` ``END_AFTER_TRAILER`` = 5
     - End flits 5 cycles after the trailer is taken, not 2
     - end flit taken after the image's last word reached its port
   * - ``parser_commit`` ``END_AFTER_TRAILER`` = 6
     - End flits 6 cycles after the trailer is taken
     - pe_commit later than its cycle count after the last write

Counterexamples as testbench cases
----------------------------------

Every counterexample, from the mutants and from the first versions of the models, is written below as a scenario for the top-level testbench with what it must see.
Port ``8t+p`` is PE ``p`` of tile ``t``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Counterexample
     - Scenario
     - Expected
   * - Hold after the end flit (message model and commit loop)
     - Two good images pushed back to back. Port 40 (PE 0 of tile 5) withholds ``pe_write_ready`` for 50 cycles near the end of image N, so tile 5 reports ``done`` late while the other tiles have image N+1's flits in their ingress FIFOs.
     - No write of image N+1 is accepted at any port before image N's ``pe_commit``. After that ``pe_commit`` every active bank holds image N exactly.
   * - ``done`` waits for the ingress FIFO
     - As above, with image N+1 long enough that six of its flits wait in tile 5's ingress FIFO and the parser stalls on tile 5's credits while image N waits.
     - Two commits (``COUNTS``), no watchdog timeout.
   * - Acting on the ``done`` level (message model and commit loop)
     - Any image, with every write slot free. In the model the commit register stayed high from c+4 to c+7, one decision a cycle while the controller still saw ``done`` high, and the second ``pe_commit`` came at c+7.
     - Exactly one ``pe_commit`` pulse per image at each of the 64 ports, one cycle wide.
   * - Order on a link
     - Image N whose tile 3 link runs out of credits (tile 3's ports withhold their write slots) while image N+1 is queued.
     - A link monitor sees no flit of image N+1 on any link before that link's end flit of image N.
   * - Credits
     - Port 59 (PE 3 of tile 7) withholds its write slot for 100 cycles during a load.
     - A link monitor counts at most six flits between send and ingress pop on every link, and no flit sent without a credit.
   * - Verdict and tile errors
     - Image N with a bad CRC, then a good image N+1. Then the reverse. Then a good CRC whose tile 5 carries one token with slot 64 and the other tiles none.
     - Abort, commit. Commit, abort. Abort, with ``ERROR.ABORTED`` set and ``COUNTS`` advanced once each.
   * - Pulse width and the tiles' view of it
     - Any image, checked at the tile ports by a bound assertion.
     - ``commit`` and ``abort`` at a tile are one cycle wide and arrive only while that tile's ``done`` is 1.
   * - Pulse reaching tiles at different times
     - Any image.
     - ``pe_commit`` in the same cycle at all 64 ports.
   * - Second image leaves a slot unwritten
     - Image N writes slot 5 of port 0 and is aborted (bad CRC). Good image N+1 does not write slot 5 of port 0 and is committed.
     - Port 0's active slot 5 holds image N's word, as the interface specification states (PE write ports), and the reference model of both banks must expect it.
   * - One all-low sample arms the controller
     - Image N followed at once by image N+1 with no token beats (``T`` = 0), all write slots free.
     - Two commits. ``done`` is low at every tile for at least one cycle between them.
   * - End flit after the last write
     - An image whose last token beat carries words only for tile 0, with empty flits for tiles 1 to 7, write slots free, and the memory pausing 20 cycles before the trailer.
     - ``pe_commit`` at most 7 cycles after the last accepted write (the specification's figure is 6).
   * - Release 1.1's parser
     - Image A has four token beats. Token beat 1 carries words for port 32 (PE 0 of tile 4), and every other token flit holds literals with empty masks. Write slots are free, and the memory pauses 20 cycles before the trailer. Image B has its words for port 0 in token beat 0, empty literals in the three beats after it, and no pause.
     - ``pe_commit`` at most 7 cycles after the last accepted write of each. The model gives 6 for both with the hold, and 27 (A) and 8 (B) with release 1.1's parser.
   * - Reset skew
     - Core reset asserted in each cycle from c+2 to c+7 around a commit.
     - All 64 ``pe_commit`` pulses or none, and the next load after the reset commits normally.

Decisions
---------

The specification left these points open. The models take the choices below, and the top and tile RTL should keep to them.

* The transmitter is one flit register with a credit counter. The parser hands a beat to its transmitters only when every one of them can send, which is how the specification's stall on a missing credit appears in the message model. End flits are handed to the transmitters one at a time, in any order.
* The controller leaves reset armed. It arms on any registered sample in which all ``done`` are low, even a single one, and takes ``done_error`` from the same sample as ``done``. The first version of the message model armed in an event of its own and deadlocked when a tile finished its next image before that event (see Findings). In the commit loop the all-low window is one cycle when the next image has no words and its end flit is taken at once.
* Dispatch may take the next image's first flit in the cycle in which ``commit`` or ``abort`` is in the tile's input register (c+5). That is the earliest release the specification allows. The first word of the next image then reaches a port at c+12 at the earliest, six cycles after ``pe_commit``. A later release only delays the next image.
* ``done`` falls at c+6 even when the next image's end flit is taken at that edge, and it can rise again at c+7.
* A malformed flit, a slot of 64 or more, and a bad verdict are one error flag per tile and image. The controller aborts if any tile reports it.
* The commit latency is counted from the last accepted write of the image at any tile.
* The end flit reaching dispatch before the image's last word reaches its port is a condition on the whole image, all tiles together, not tile by tile, both as the commit loop's assumption and as the parser model's check.
* A beat is a writing beat in the parser model when it writes at either tile, as the Held beat counts any of the beat's four tiles.

What the models leave out
-------------------------

* Dictionary flits, several lanes, multicast masks, the packing rule and the arbiter's rotation. Each token flit carries one word for one PE in the commit loop, and one word or none in the parser model.
* Two tiles of eight and two images, two slots per PE and one PE per tile in the message model. The eight tiles only widen the controller's AND, which the two-tile models already exercise with tiles that finish apart.
* The ingress FIFO has two entries in the message model and is not modelled in the commit loop, where a waiting flit is a free input.
* The memory reader, header checks and CRC pipeline. The verdict is a free choice at the trailer in the message model and always good in the parser model, which has the skid buffer's two entries with a beat's arrival as a free input.
* The register side, the crossings and ``axi_rst_n``. A core reset is taken once per run, and its length is not modelled.
* In the commit loop, more than one word per image and tile. With up to two words (1,296 loads) the run had not finished after 15 minutes with more than five million states, so it was cut to one word. As a result the leaf and queue never fill and the stalls on a full leaf or queue are not reached. They are reachable only with more words for one port, which the message model's dispatch stall covers in kind.
* In the commit loop, the timing of the end flit against the last word, which it assumes. The parser model checks that assumption for one image, and the commit loop's mutant without it shows that every cycle of lateness adds a cycle to the commit latency.
* In the parser model, the link's credits and the parser's stall on them. Its ingress FIFO holds every flit of the image, so no transmitter runs out. Under a withheld write slot a long image can fill a far tile's FIFO. The end flit still leaves at x+2 on the credit kept for it (specification, End flit credit), and the flits ahead of it leave dispatch one a cycle, except while that tile's own lane is full, whose words then come later still. This is an argument and not a result of the model, and the testbench case in the findings measures it.
* In the parser model, more than one image and the core reset. The previous image appears only as a hold of dispatch that ends at both tiles in the same cycle.
* In the parser model, images that abort. A slot of 64 or more and a malformed flit write nothing but set the tile's error, so their images abort and the commit figure does not apply. The model's beats that write nothing stand for tokens with empty masks and empty token flits.
* In the parser model, tiles with one station, and beats of the two parities at separate tiles, as argued in Parser to commit.

Findings
--------

No model found a counterexample in the specified protocol. The back-to-back case, with the second image filling the ingress FIFO and stalling the parser while the first waits for its decision, is reached and does not deadlock.

Release 1.1's parser breaks the commit figure, as the testbench found (verification note, Findings).
Its mutant first reports the late end flit, which comes earlier on the same paths.
The shortest path to a late ``pe_commit``, found with the previous image's hold left out, is an image of four token beats in which only beat 1 writes, one word at the near tile, and beats 0, 2 and 3 write nothing at either tile.
The memory delivers one beat a cycle in cycles 0 to 4, the trailer last, and never pauses. Both write slots are free.

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.1 (cycle)
     - With the hold (cycle)
   * - Beat 1 sent
     - 2
     - 5, with the trailer
   * - Beat 3 sent
     - 5, with the trailer in the skid buffer
     - 4
   * - Trailer taken
     - 6
     - 5
   * - End flits sent
     - 8
     - 7
   * - Last write accepted, near tile
     - 12
     - 15
   * - End flit taken, far tile
     - 14
     - 13
   * - ``pe_commit``
     - 19
     - 21
   * - Cycles from the last write
     - 7
     - 6

With release 1.1 the word reaches its port two cycles before the far tile takes its end flit, so ``done`` follows the end flit rather than the write.
Every beat that writes nothing after the last writing beat, and every cycle that the memory pauses after it, adds a cycle.
With a pause of 20 cycles before the trailer the same image commits in cycle 39, 27 cycles after its last write, and an image whose only words are in beat 0 commits 8 cycles after them with no pause at all (runs of the model with these inputs fixed). With the hold both take 6 cycles.
The testbench measured 16 cycles with a 20-cycle pause because another tile was still draining earlier words during the pause, so its last write came later.

The hold costs time only for an image whose last beats write nothing. Its last write now waits for the trailer, so it commits two cycles later in the example above, while an image whose last token beat writes keeps the timing of release 1.1.

The first versions of the models gave two counterexamples. Both came from choices that the specification does not fix, and both are now decisions above.

* The message model first armed the controller in an event separate from its sampling of ``done``. One tile took its decision, fell, dispatched a next image without token flits and rose again before the controller armed, so the controller never saw all ``done`` low and never decided again (liveness failed). The fix is in the model and in the decision: arming is part of every sample. The commit-loop mutant ``ARM_LOW_CYCLES`` = 2 shows the same deadlock cycle by cycle.
* The commit loop first assumed only that each tile's end flit comes before that tile's own last word. A tile without words then took its end flit one cycle after the other tile's last write, and ``pe_commit`` came 7 cycles after that write, not 6. The specification's claim is about the image's last word at any tile, and the model now assumes it in that form. The far tiles receive their end flits through two stations while the image's last word may be at a south tile without stations. The specification now gives the cycles from the trailer to the end flits (Held beat), and by the parser model the far tiles take their end flits two cycles before a word of the held beat can reach its port at a south tile.

Two further points are not faults of the protocol but limit what it guarantees:

* The no-mix property holds only for images that write every slot the kernel reads. After an abort, the aborted image's words stay in the shadow bank, and a slot that the next committed image does not write shows them (mutant ``LAST_TOKENS`` = 1). The interface specification states the bank rule, so this is a rule for the image packer, and the testbench case above checks it.
* With a write slot withheld, a tile's ingress FIFO can fill, and the specification keeps the last credit for the end flit (End flit credit). The parser model has the link's cycle timing but not its credits, so we have not shown that the end flit then still comes before the image's last write. A testbench run should measure it: withhold the write slot of port 24 (PE 0 of tile 3) until tile 3's credits run out near the end of an image whose last flits for tile 3 are empty, release it, and report the commit latency.
