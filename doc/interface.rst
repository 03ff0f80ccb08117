Interface
=========

This note specifies what is seen at the ports and registers of ``cfg_top`` and ``cfg_tile``.
It is written so that a testbench can be built from it alone.
Cycle numbers count rising edges of ``clk`` unless a register-domain cycle is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.5 GHz (period 0.66667 ns).
   * - ``axi_clk``
     - top
     - Register clock, 750 MHz. It is divided from ``clk`` outside the block, and its rising edges coincide with every second rising edge of ``clk``.
   * - ``rst_n``
     - both
     - Core reset, active low. At the top it is asynchronous and passes a two-flop synchronizer. At the tile it is already synchronous and passes one register: the tile's registers are cleared from the second ``clk`` edge after ``rst_n`` falls, and the tile takes a flit from the second edge after it rises.
   * - ``axi_rst_n``
     - top
     - Register reset, active low, asynchronous, synchronized in the register domain.
   * - ``scan_clk``
     - top
     - Scan shift clock, 200 MHz, asynchronous to both. Used only when ``test_mode`` is 1.

Every register that holds a valid bit, a pointer, a count or a state resets synchronously. Data registers, among them every register behind a clock gate, have no reset and are read only under a valid bit.
The core domain leaves reset on the third ``clk`` edge after ``rst_n`` rises, and the register domain on the third ``axi_clk`` edge after ``axi_rst_n`` rises.
The tiles receive the core reset through a registered tree of two stages, so every tile enters and leaves reset in the same cycle.
The top's transmitters and commit controller leave reset in that same cycle, so no flit or commit can reach a tile that is still in reset.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Synchronizer (3 cycles), reset tree (2), the register side's view of the core reset (2 ``axi_clk`` cycles, that is 4), and one full ``axi_clk`` cycle of overlap, with margin.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - Synchronizer (3 ``axi_clk`` cycles), the core's view of the register reset (2 ``clk`` cycles) and any AXI4-Lite handshake in progress, with margin.

No port accepts a transfer while the logic behind it is in reset.
During a core reset ``cm_req_valid``, ``cm_rsp_ready``, ``pe_write_valid`` and ``pe_commit`` are 0.
Of the first three ``axi_clk`` edges that see ``axi_rst_n`` low, the second asserts the synchronized register reset and the third clears the registers.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 from the second edge until the register domain has left reset, so no handshake completes at the third edge or during the reset.
``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from the third edge until a transfer taken after the reset is answered. A transfer whose handshake completed at the first or second edge is answered, with its response valid until the third edge.

What each reset does alone:

* ``rst_n`` alone clears the memory reader, skid buffer, parser, CRC, transmitters, stations, commit controller and all eight tiles.
  A load in progress is lost. Writes it already made stay in the PEs' shadow contexts, and no ``pe_commit`` is sent for it.
  The configuration memory's read port is reset by ``rst_n`` too, so no response of a request made before the reset arrives after it.
  The register side keeps its registers, but the descriptor queue and both ends of every crossing are cleared, ``STATUS.DESC_FREE`` returns to 2, and ``ERROR.CORE_RESET`` is set.
* ``axi_rst_n`` alone clears every register and both ends of every crossing, including the descriptor queue.
  A load whose memory request was already issued runs to its commit or abort, but the register side records no event of it.
* Both together clear everything.

While either domain is in reset, and for the synchronizer delay after, no event crosses in either direction.
``STATUS.READY`` is 1 only when both domains are out of reset and the crossings are running.
A descriptor push while ``STATUS.READY`` is 0 is refused (see ``DESC_PUSH``).
A lone reset therefore creates no event and loses none without a trace, because ``ERROR.CORE_RESET`` records the loss of a core reset and the register side knows its own.

With ``test_mode`` at 1, both synchronized resets are bypassed by the reset ports, and both domains are clocked by ``scan_clk``.

Configuration memory
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cm_req_valid``
     - out
     - 1
     - Request valid.
   * - ``cm_req_ready``
     - in
     - 1
     - Request accepted in a cycle where valid and ready are both 1.
   * - ``cm_req_addr``
     - out
     - 32
     - Byte address of the first beat, a multiple of 64.
   * - ``cm_req_beats``
     - out
     - 16
     - Number of 512-bit beats, 1 to 65,535 in metal revision 0x01 and 10 to 65,535 in 0x02, the revision of release 1.4 and of every part from release 1.5 on (Registers).
   * - ``cm_rsp_valid``
     - in
     - 1
     - Response beat valid.
   * - ``cm_rsp_ready``
     - out
     - 1
     - Beat accepted in a cycle where valid and ready are both 1. It comes from a register.
   * - ``cm_rsp_data``
     - in
     - 512
     - Beat data. Byte ``i`` of the beat is ``cm_rsp_data[8i+7:8i]``, and lies at byte address ``addr + 64b + i``.

The reader issues one request for each descriptor, with the descriptor's address and beat count.
A request holds ``cm_req_valid``, ``cm_req_addr`` and ``cm_req_beats`` until it is accepted, unless a core reset clears it.
The memory returns exactly ``cm_req_beats`` beats for every request, in request order, and may hold ``cm_rsp_valid`` low between any two beats.
At most two requests are outstanding (accepted, with beats still to come).
The memory must send no beat that no request asked for.
Every output of this interface comes from a register.

Image format
------------

An image is a sequence of 512-bit beats, fetched by one descriptor whose beat count must equal the image's length.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - Header
   * - 1 to 8
     - Dictionary section, eight beats
   * - 9 to 8+T
     - Token section, ``T`` beats (``T`` may be 0)
   * - 9+T
     - Trailer

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:0
     - magic
     - ``32'h4346_4731``
   * - 39:32
     - version
     - 1
   * - 55:40
     - image number
     - any, reported in ``LAST_IMAGE``
   * - 63:56
     - dictionary beats
     - 8
   * - 79:64
     - token beats ``T``
     - 0 to 65,525
   * - 511:80
     - reserved
     - ignored, but covered by the CRC

The header is accepted only if the magic, version and dictionary count are right and 1 + 8 + ``T`` + 1 equals the descriptor's beat count.
Otherwise the header is bad: no flit of the image goes to any tile, the remaining beats of the descriptor are discarded, ``ERROR.HEADER_BAD`` is set, and the next descriptor starts a new image.
Framing never follows a count that the descriptor does not confirm.

Trailer beat: bits 31:0 hold the CRC-32 of every earlier beat of the image, header included. Bits 511:32 are ignored and not covered.
The CRC is the IEEE 802.3 one (reflected polynomial ``32'hEDB8_8320``, initial value all ones, final inversion), taken over the bytes in address order, which is what zlib's ``crc32`` computes.

Split into flits.
In the dictionary and token sections, beat ``b`` (counted from 0 within the section) carries four 128-bit flits.
Quarter ``q`` (``cm_rsp_data[128q+127:128q]``) goes to tile ``q + 4*(b mod 2)``.
So tile ``t`` receives dictionary flits from beats ``b`` with ``b mod 2 = t/4`` (integer division), that is four dictionary flits, and one token flit every second token beat.
When ``T`` is odd, tiles 4 to 7 receive one token flit fewer than tiles 0 to 3.
A tile with fewer tokens is padded with empty token flits.

Dictionary flit ``k`` of a tile (``k`` = 0 to 3 in arrival order) holds entry ``2k`` in bits 63:0 and entry ``2k+1`` in bits 127:64. Each entry is 64 bits.

Token flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - ``count``, number of tokens, 0 to 6
   * - 3
     - ``literal``, 1 if one of the tokens is a literal
   * - 6:4
     - ``position``, index of the literal among the tokens, 0 to ``count``-1
   * - 7
     - reserved, must be 0
   * - 127:8
     - six 20-bit units; unit ``u`` is bits ``20u+27:20u+8``

Tokens fill units from unit 0 upwards in token order.
A reference takes one unit, a literal takes four consecutive units.
A flit therefore holds up to six references, or one literal and up to two references.

.. list-table::
   :header-rows: 1

   * - Token
     - Bits within the token
     - Field
   * - reference (20 bits)
     - 7:0
     - PE mask, bit ``p`` selects PE port ``p`` of the tile
   * -
     - 15:8
     - context slot
   * -
     - 18:16
     - dictionary entry
   * -
     - 19
     - spare, ignored
   * - literal (80 bits)
     - 7:0
     - PE mask
   * -
     - 15:8
     - context slot
   * -
     - 79:16
     - 64-bit data

The word written to a PE is the 8-bit slot and the 64-bit data (the literal's data, or the referenced dictionary entry).
A token with an all-zero mask writes nothing and is not an error.

Packing rule. Any four consecutive tokens of one tile (in token order, across flits) must address four different PEs, counting every PE that a mask selects.
Token flits that write nothing may reach the tile ahead of earlier flits (Link from top to tile), so the rule is counted over the tokens of the flits that write.
The reload figures below hold only for images that keep this rule.

Two writes of one image to the same PE and slot may reach the PE in either order, so an image must not rely on their order.

Link from top to tile
---------------------

.. list-table::
   :header-rows: 1

   * - Port (tile)
     - Dir
     - Width
     - Description
   * - ``link_valid``
     - in
     - 1
     - One flit in this cycle.
   * - ``link_kind``
     - in
     - 2
     - 0 dictionary, 1 token, 2 end, 3 never sent (malformed).
   * - ``link_data``
     - in
     - 128
     - Flit.
   * - ``link_credit``
     - out
     - 1
     - One-cycle pulse for each ingress FIFO entry freed.

The transmitter starts with as many credits as the tile's ingress FIFO has entries (6) and sends a flit only with a credit in hand.
A dictionary or token flit needs two credits in hand and an end flit one, so the last entry is always free for an end flit.
End flit: bit 0 is the image's verdict, 1 when the trailer's CRC did not match. Bits 127:1 are 0.
The top sends one end flit on every link once the trailer's CRC has been compared.
On every link the dictionary flits come first and the end flit last, and no flit of the next image is sent on a link before the previous image's end flit.
A token beat writes when one of its four flits is well formed (none of case (d) below) and holds a token with a mask bit set and a slot below 64.
The top holds the latest beat that writes until the next beat that writes or the trailer arrives (specification, Held beat). So the flits of writing beats keep their order on every link, and a flit of a beat that writes nothing may arrive ahead of the flits of an earlier writing beat.

A flit is malformed when
(a) ``link_kind`` is 3,
(b) it is a dictionary flit and the tile already has four dictionary flits or has taken a token flit of the current image, dropped or not,
(c) it is a token flit and the tile has fewer than four dictionary flits of the current image, or
(d) it is a token flit with the reserved bit set, a ``count`` above 6, a ``position`` at or above ``count`` with ``literal`` set, ``literal`` set with ``count`` 0, or more than six units in use.
A malformed flit is dropped without any write, and sets the tile's error for the image.
A token whose slot is 64 or more, whatever its mask, is dropped without a write and sets the error too. The other tokens of its flit are written.
The current image ends at its end flit.

Done and commit
---------------

.. list-table::
   :header-rows: 1

   * - Port (tile)
     - Dir
     - Description
   * - ``done``
     - out
     - 1 when the tile has taken the image's end flit and every stage after dispatch is empty.
   * - ``done_error``
     - out
     - 1 with ``done`` when the image had a malformed flit, a slot of 64 or more, or a bad verdict in its end flit.
   * - ``commit``
     - in
     - One-cycle pulse: swap the contexts at all eight PE ports.
   * - ``abort``
     - in
     - One-cycle pulse: drop the image without a swap.

``done`` and ``done_error`` fall in the cycle after ``commit`` or ``abort`` reaches the tile's input register.
After the end flit, the tile takes no flit of the next image from its ingress FIFO until ``commit`` or ``abort`` has arrived, so no write of the next image reaches a PE before the current image is committed or aborted.
Flits of the next image may wait in the ingress FIFO meanwhile.

The commit controller waits until all eight ``done`` are 1.
It then sends one ``commit`` pulse to all tiles if no ``done_error`` is 1, or one ``abort`` pulse otherwise, and decides again only after all eight ``done`` have been 0.

PE write ports
--------------

.. list-table::
   :header-rows: 1

   * - Port (top)
     - Dir
     - Width
     - Description
   * - ``pe_write_valid``
     - out
     - 64
     - A write is offered at port ``8t+p`` (PE ``p`` of tile ``t``).
   * - ``pe_write_ready``
     - in
     - 64
     - The PE's context memory has a write slot this cycle. It may change right after the clock edge.
   * - ``pe_write_slot``
     - out
     - 512
     - ``pe_write_slot[8i+7:8i]``, context slot 0 to 63.
   * - ``pe_write_data``
     - out
     - 4096
     - ``pe_write_data[64i+63:64i]``, the context word.
   * - ``pe_commit``
     - out
     - 64
     - One-cycle pulse, in the same cycle at all 64 ports. The PE swaps its shadow and active contexts.

A write is accepted in a cycle where ``pe_write_valid`` and ``pe_write_ready`` are both 1.
While a write is not accepted, ``pe_write_valid`` stays 1 and slot and data hold, unless a core reset clears it.
While ``pe_write_valid`` is 0, slot and data carry no meaning and may change.
Each port takes at most one write per cycle.
``pe_commit`` is never 1 in a cycle with ``pe_write_valid`` at 1 for the same image, because the commit follows ``done``.
The tile has the same ports for its eight PEs (``pe_write_valid[7:0]`` and so on).

A PE's commit swaps its two context banks. A slot that the new image did not write therefore holds whatever that bank held before.

Cycle figures:

* Reload, for images that keep the packing rule, with write slots free. An image of 4,096 single-PE references, 64 slots in each of the 64 PEs, is 182 beats long.
  From the cycle in which its first beat is accepted at ``cm_rsp`` to the cycle in which its last PE write is accepted takes at most 200 cycles, when the memory delivers one beat every cycle.
* Commit, for every image that commits after at least one PE write. ``pe_commit`` is 1 at every port at most 7 cycles after the cycle in which the image's last PE write is accepted, whatever the image holds, the memory's timing and the write slots.

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte address, in the ``axi_clk`` domain.
Address bits 1:0 are ignored.

A transfer is taken at its handshake, the edge at which its valid and ready are both 1.
When the slave sees ``s_axi_awvalid`` and ``s_axi_wvalid`` both 1 and no write response waiting, it raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. It takes the write at the edge that ends that cycle, where the master holds both valids, and raises ``s_axi_bvalid`` in the next cycle.
When it sees ``s_axi_arvalid`` 1 and no read response waiting, it raises ``s_axi_arready`` for one cycle, takes the read at the edge that ends it, and raises ``s_axi_rvalid`` in the next cycle.
Reads and writes are independent. A read accepted in the same cycle as a write to the same register returns the value from before the write.
A write with ``s_axi_wstrb`` other than ``4'b1111``, to an unmapped address, or to a read-only register, changes nothing and responds SLVERR (``2'b10``). A read of an unmapped address returns 0 with SLVERR. Every other access responds OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - [31:8] ``24'h434647``. [7:0] metal revision, set by the metal layers alone (Specification, Spare cells): ``8'h01`` in release 1.3, ``8'h02`` from release 1.4 (Specification, Metal revision 0x02). The byte names the register behaviour, not the base: release 1.5 carries revision 0x02's function on a new base and reads ``8'h02`` too, in both speed grades.
   * - ``0x004``
     - ``STATUS``
     - RO
     - [1:0] ``DESC_FREE``, free descriptor queue entries, 0 to 2. [2] ``READY``, both domains out of reset. [3] ``BUSY``, a descriptor is queued or a load is in progress in the core.
   * - ``0x008``
     - ``ERROR``
     - RW1C
     - Sticky flags. [0] ``HEADER_BAD``. [1] ``CRC_BAD``. [2] ``ABORTED``, the commit controller sent an abort. [3] ``PUSH_REFUSED``. [4] ``CORE_RESET``, the core domain entered reset while the register domain was running.
   * - ``0x010``
     - ``DESC_ADDR``
     - RW
     - [31:6] address of the image. Bits 5:0 read 0.
   * - ``0x014``
     - ``DESC_BEATS``
     - RW
     - [15:0] beat count. Bits 31:16 read 0.
   * - ``0x018``
     - ``DESC_PUSH``
     - WO
     - Any write pushes ``{DESC_ADDR, DESC_BEATS}`` into the descriptor queue. Reads return 0 with OKAY.
   * - ``0x020``
     - ``LAST_CRC``
     - RO
     - CRC computed over the last image whose trailer was compared.
   * - ``0x024``
     - ``LAST_IMAGE``
     - RO
     - [15:0] image number of that image. [16] 1 when its CRC matched.
   * - ``0x028``
     - ``LAST_CYCLES``
     - RO
     - [15:0] core cycles of the last load that ended in a commit or abort, from the acceptance of its first beat to the cycle in which the commit controller sent the pulse (saturating).
   * - ``0x02C``
     - ``COUNTS``
     - RO
     - [15:0] commits sent. [31:16] aborts sent. Both wrap.

The fields of ``ERROR``, ``DESC_ADDR``, ``DESC_BEATS``, ``LAST_CRC``, ``LAST_IMAGE``, ``LAST_CYCLES`` and ``COUNTS`` reset to 0.

``DESC_PUSH`` is refused, with SLVERR, ``ERROR.PUSH_REFUSED`` set and nothing queued, when ``DESC_FREE`` is 0, when ``READY`` is 0, or when ``DESC_BEATS`` is too short:

.. list-table::
   :header-rows: 1

   * - Metal revision
     - ``ID``
     - ``DESC_BEATS`` refused
     - A shorter descriptor that is taken
   * - ``0x01`` (release 1.3)
     - ``32'h4346_4701``
     - 0
     - 1 to 9 beats are fetched and end in ``ERROR.HEADER_BAD``, since no image is shorter than 10 beats
   * - ``0x02`` (release 1.4 on metal, and release 1.5 on its new base)
     - ``32'h4346_4702``
     - 0 to 9
     - none: such a push is refused, ``DESC_FREE`` stays as it was and no memory request is made

``ERROR.PUSH_REFUSED`` is set by the time the SLVERR response is valid.
Both revisions may be in the field, and software can tell them apart by ``ID[7:0]``. A release 1.5 part and a release 1.4 part read the same ``ID`` and behave the same at every register, in both speed grades, so software needs no other test.
A refused push changes no register but ``ERROR.PUSH_REFUSED`` in either revision, and the rules for ``DESC_FREE`` at 0 and ``READY`` at 0 are the same in both.
``DESC_FREE`` falls in the cycle after an accepted push and rises at the second to fourth ``axi_clk`` edge after the ``clk`` edge at which ``cm_req_valid`` rises with that descriptor's request, whether or not the memory has accepted it.
Software may push again as soon as ``DESC_FREE`` is above 0, and the reader then starts the next image as soon as the memory accepts its request, so loads run back to back.

Events from the core (header bad, CRC compared, commit, abort, descriptor issued) reach the registers within four ``axi_clk`` cycles, each exactly once.
The fields of ``LAST_CRC``, ``LAST_IMAGE``, ``LAST_CYCLES`` and ``COUNTS`` change together with the event that updates them.
A write of 1 to an ``ERROR`` bit in the same cycle as a new event on that bit leaves the bit set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A read and a write of one register in the same cycle
     - The read returns the value from before the write.
   * - A write of 1 to an ``ERROR`` bit and a new event on that bit in the same cycle
     - The bit stays set.
   * - ``DESC_PUSH`` and the reader taking a descriptor in the same cycle
     - The push is judged against ``DESC_FREE`` as registered before that cycle, so it may be refused although an entry frees in that cycle.
   * - A push whose handshake completes after ``axi_rst_n`` falls but before the synchronized reset reaches the registers (at the first or second ``axi_clk`` edge that sees it low)
     - The write is taken and answered, and its descriptor is queued like any other. Its image loads if ``cm_req_valid`` rises with its request by the third edge, which the reader does when the queue held nothing else, no request waited for the memory and fewer than two were outstanding. Otherwise the reset clears it with the queue.
   * - A core reset in the cycles around a commit
     - Either every tile sends ``pe_commit`` or none does. ``COUNTS`` may or may not include that commit, because the event can be lost with the reset.
   * - Both resets together
     - Every register reads its reset value, ``ERROR`` included (``CORE_RESET`` is not set).
   * - A malformed flit within an image
     - Only that flit is dropped, the image's other flits are written, and the image is aborted.
   * - Two writes of one image to the same PE and slot
     - They may reach the PE in either order.
   * - ``done`` low in a single sampled cycle between two images
     - The commit controller takes that one sample as all ``done`` low and may decide the next image from the cycle after.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``test_mode``
     - top
     - 1 selects ``scan_clk`` for both domains and bypasses the reset synchronizers. 0 in functional use.
   * - ``scan_en``
     - both
     - 1 shifts the scan chains and enables every clock gate.
   * - ``scan_in``, ``scan_out``
     - both
     - One bit a chain. The top has 8 x 32 tile chains and 14 of its own. Each tile chain runs from a top port to a top port. ``scan_out`` is 0 until the chains are stitched.
