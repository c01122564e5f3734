Outer-Header Parser and Stripper
================================

Each access port has its own ``parser``, which reads the port's receive FIFO in
``core_clk``, classifies every frame, asks the tagger for a steering tag and
writes the tag and the stored packet into the packet buffer. It takes PPPoE,
L2TPv2 over UDP and, on a port where it is enabled, L2TPv3 over IP. Every outer
IPv4 fragment of either version is offered to the reassembly unit, which is
shared by the four parsers, and on its answer the parser stores the fragment
as a segment, as a class 6 frame, or not at all. It implements the rules of the specification, sections Outer-header
parser, L2TPv3 over IP, Formats, Ordering and ownership and Outer IPv4
fragments. The unit is split into a receive side and a store side, which are
joined by a receive ring and two small record FIFOs, so that the header of one
frame can be parsed while the previous frame is still being stored.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Receive side (``parser``)
     - Takes FIFO words, writes every data word of a frame into the receive ring,
       parses the header from a 16-byte window and decides between a tag request
       and a drop. It pushes a start record when the tag decision is made and a
       finish record when the status word has been taken.
   * - Receive ring
     - 512 words of 32 bits in one block RAM, written by the receive side and read
       by the store side. A frame of 1,600 bytes takes 400 words.
   * - Start records (``parser_fifo``, 4 entries)
     - Tag request fields with the 96-bit key, ring word and byte offset of the
       stored packet, session flag and the packet length that the header gives.
       The head is read a cycle ahead into a register, and a record pushed into
       the head's place is held beside it. The choice between the two is
       registered once more (``STAGED``), so the store side's decisions start
       from flops alone and a record is visible two cycles after its push. A
       pop hides the head for one cycle.
   * - Finish records (``parser_fifo``, 4 entries)
     - Stored packet length, bad flag and the ring word after the frame. The
       head is read as for the start records but not staged, so a finish record
       is visible in the cycle after its push. In both FIFOs the valid and room
       flags are flops of their own, loaded from the next count, so that the
       store side and the receive side do not share the count flops.
   * - Store side (``parser_store``)
     - Sends the tag request, waits for the grant, aligns the packet from the ring
       into 64-bit words, takes cells, records links, writes through a four-word
       staging FIFO, sends the end report and frees the chain on a stale answer.
       It stores each fragment answered Store as a segment of its own, sends
       its segment report, and turns a hand-off of the reassembly unit into a
       frame of its own.

The receive side can run up to four frames ahead of the store side. A frame is
described to the store side only after its header has been decided, so the ring
words of a dropped frame are never read and are given back when the frame ends.

Receive side
------------

A frame starts with a word that has ``start`` set and ``last`` clear. Its data
words are written into the ring at consecutive addresses, and the words up to and
including the header decision are also appended to the header window. A parse
step consumes two or four bytes from the window, or up to four pad bytes of an
L2TP offset, in one cycle. The four bytes that a step examines are taken from the
window in the cycle before, so a step starts from flops. Bytes appended in one
cycle can be used in the next cycle but one.

The status word ends the frame. It is normally the word after the ``last`` word,
but a status word that follows a data word directly also ends the frame, because
an overflow can lose the tail of a frame in the MAC. The frame is closed once the
header decision has been made, and the receive counters and the finish record are
issued then.

.. list-table:: Decision points
   :header-rows: 1
   :widths: 30 34 36

   * - Frame
     - Decided after
     - Outcome
   * - EtherType 0x8863, 0x0806, other, or a third VLAN tag
     - the EtherType
     - tag, class 2, 4 or 5
   * - PPPoE session (0x8864)
     - the 2-byte PPP protocol
     - tag, class 0 or 1, or drop
   * - IPv4 that is neither UDP nor, on a port with L2TPv3 enabled, protocol 115
     - the IPv4 protocol byte (ten bytes of IPv4 header)
     - tag, class 5
   * - UDP or L2TPv3 fragment with a non-zero offset
     - the IPv4 header with its options, and the answer of the reassembly unit
     - segment, class 6 frame, or discard
   * - IPv4 UDP to another port
     - the UDP destination port
     - tag, class 5
   * - L2TP with T set, or a version other than 2
     - the L2TP flags word
     - tag, class 3 or 5, or drop
   * - L2TP session
     - the 2-byte PPP protocol
     - tag, class 0 or 1, or drop
   * - L2TPv3 session ID 0, or outside ``l2tpv3_prefix``
     - the session ID
     - tag, class 3 or 5
   * - L2TPv3 session
     - the 2-byte PPP protocol, after the cookie and sublayer
     - tag, class 0 or 1, or drop
   * - First UDP or L2TPv3 fragment
     - as unfragmented, and the answer of the reassembly unit
     - segment, class 6 frame, or discard, or drop
   * - First L2TPv3 fragment of session ID 0, outside the prefix, or too short for its header
     - the session ID, and the answer of the reassembly unit
     - segment stored whole, class 6 frame, or discard

A frame is a malformed drop, without a tag, when it ends before its decision
point, when PPPoE version and type are not 0x11 or the code is not 0, when the
PPPoE length is below 2, when the IPv4 version is not 4, the IHL is below 5 or
the total length is below IHL x 4 + 8 (IHL x 4 + 1 for a fragment with a
non-zero offset), and when the PPP frame of L2TPv2 or L2TPv3 starts with 0xFF
not followed by 0x03. An IPv4 frame is also a malformed drop, without a tag and
without a fragment request, when the header step that its decision follows ends
beyond the IPv4 total length, whatever the bytes there hold. The length tests
keep every step up to the UDP ports and the L2TPv3 session ID inside the total
length, so this applies to the L2TP flags word of UDP to the L2TP port (T set,
or a version other than 2) and to the PPP protocol of either version. The test
is made in ``TAG``, from a flag that every step updates.

A PPP protocol whose first byte is odd is a PFC drop when that byte lies inside
the IPv4 total length, and a malformed drop when it lies beyond. The PFC test
comes before the PPPoE length test and before the test of the header end, so a
compressed protocol that ends the IPv4 payload is a PFC drop. A frame that ends
right after an odd first protocol byte is a PFC drop as well, which matches the
reference model.

The stored packet of a session frame is the ``length - 2`` bytes after the PPPoE
protocol, or the bytes after the PPP protocol up to the end of the IPv4 total
length. An exception frame is stored whole, Ethernet padding included. A tagged
frame is bad when its status word shows any error, when it is shorter than its
PPPoE length or IPv4 total length says (this includes IPv4 exception frames),
when it was aborted, or when it passed 1,600 bytes. Words beyond 1,600 bytes are
not written.

``l2tp_port``, ``enable`` and the four L2TPv3 settings are sampled when a frame
starts. A frame that starts while ``enable`` is low is discarded and counted as a
receive discard. ``l2tp_port`` and ``l2tpv3_prefix``, which all four parsers
share and compare with header bytes, are first copied into flops of each parser
in every cycle except the one after a frame start, and the frame's values are
taken from that copy in that cycle. They are therefore the values of the start
cycle, as for the other settings, and the compares stay beside their parser
instead of beside the register file. Simulation assertions check that no
compare falls in the cycle of the copy and that every compare sees the values
of the frame's start cycle. Because each copy has its own enable, synthesis
keeps the four copies apart.

L2TPv3 over IP
~~~~~~~~~~~~~~

On a port whose ``l2tpv3_enable`` was high at the frame start, IPv4 protocol 115
goes on past the protocol byte like UDP, and after the IPv4 header and its
options the parser reads the session ID in ``L2TPV3_SESSION`` instead of the UDP
ports. A session ID of 0 ends the parse as class 3 and one whose upper half is
not ``l2tpv3_prefix`` as class 5, both stored whole. Otherwise the lower half
is the session index, ``L2TPV3_COOKIE`` takes one 4-byte step for a cookie of
four bytes and two for eight, ``L2TPV3_SUBLAYER`` skips the sublayer, and the
PPP frame is parsed by the states of L2TPv2, so 0xFF 0x03, the PFC test and the
IPv4 total length apply in the same order. A cookie length code of 3, which the
register clamps, is taken as eight bytes.

The tag request carries encapsulation 3 and the 96-bit key
``{source address, cookie}``. The cookie is shifted in 32 bits at a time from a
cleared register, so a 4-byte cookie lands in key bits 31:0 and no cookie
leaves bits 63:0 zero. The clear and each shift take effect a cycle after their
step, from registered copies of the step and its four bytes, so that the 64
cookie flops hang on flops and not on the step decision. The start record reads
the cookie at least three cycles after the last cookie step. The start record and the tag request
fields of a first fragment carry the whole 96-bit key and the encapsulation,
so a reassembled L2TPv3 datagram is tagged as such. A tagged L2TPv3 session frame pulses
``L2TP_FRAMES`` with the L2TPv2 session frames.

A fragment of protocol 115 is a tunnel fragment like a UDP one when L2TPv3 is
enabled at its start, and class 5 otherwise. The protocol enters the
reassembly key as one bit, so an L2TPv2 and an L2TPv3 datagram with equal
addresses and identification never match. A first L2TPv3 fragment of session
ID 0 or outside the prefix is not session data and is stored whole. So is a
first fragment inside the prefix whose IP payload is shorter than the session
ID, cookie, sublayer and 4 bytes.
This test is decided with the other two after the session ID, which every
fragment holds, and not at the PPP frame, because the bytes after a short
payload are Ethernet padding or, behind IP options, missing altogether. Its
flag is formed from the registered IP payload length and the sampled settings
while the IPv4 addresses are read.

Fragment decision
~~~~~~~~~~~~~~~~~

A tunnel fragment (protocol 17, or 115 with L2TPv3 enabled at its start) sends
its fragment request in its first cycle in ``TAG`` and stays in ``TAG`` until
the answer. The request is built from the parsed header: the key of source
address, destination address, identification and protocol bit, the offset, the
MF flag and the IP payload length, and for a first fragment the session flag,
the start offset, the header bytes (``ip_header_end``) and the tag request
fields. A first fragment is session data when its PPP header has parsed and its
bytes from the IP payload start to the PPP payload are at most 63. Any other
first fragment that reaches ``TAG`` is kept whole behind a pad of
``(8 - header bytes mod 8) mod 8`` zero bytes. The request's tag fields are
loaded as parsed whatever the session flag, and the store side gives a datagram
that is not session data the tag request fields of an exception frame. A first
fragment that is a PFC or malformed drop sends no request.

The answer is taken from the shared payload in the cycle after its valid and
registered once more, and the start record is pushed in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Answer
     - Start record
   * - Store, entry e
     - A segment record: the ring word and byte offset of the IP payload (of
       the Ethernet header for a first fragment kept whole), the pad, the
       entry, the first and MF flags, and the bytes to store, the IP payload
       length or, kept whole, the header bytes and the IP payload
   * - Whole
     - An exception record of class 6, stored whole as an unreassembled fragment
   * - Discard
     - A discard record, whose ring words are given back at its finish record

The parser counts none of the reassembly counters, which the unit counts. A
fragment aborted after its request still waits for the answer, so that its
record keeps the order of the records, and its bad finish record follows the
start record. A segment stored for it is then reported bad, with a count of 0
when no cell was taken. While a fragment waits for its answer, its words go on
into the receive ring, and the next frame is not started before the record has
been pushed (``start_hold``).

Flush and order errors
~~~~~~~~~~~~~~~~~~~~~~

While ``rx_flush`` is high every word is taken and discarded, and afterwards
words are discarded up to the next start. A flush aborts the frame in progress.
A start word inside a frame, or a data word between the ``last`` word and the
status word, aborts the frame as well, and that word is discarded, so the frame
it starts is lost. An aborted frame that has no decision yet is a receive
discard, and so is the frame whose start word was discarded. An aborted frame
after its decision counts as received. With a tag it also gets a finish record
marked bad, with the bytes received so far, and its end report is bad. When a
start word aborts a frame without a decision, the two discards fall in one cycle.
The second one is held over and pulsed in the next cycle without a discard, at
the latest in the cycle in which the next frame begins.

Store side
----------

The store side takes one start record at a time. It sends the tag request, reads
ring words ahead while it waits, and on a grant writes the tag word and the
packet. On a refusal it waits for the frame's finish record and gives the ring
space back without writing anything.

The packet starts at a byte offset of 0 to 3 within a ring word. Fetched ring
words are written into four word slots used as a ring, at a registered tail, so
that no slot enable depends on the emission. Each output word is the 8 bytes at
that offset within the three oldest slots, which start at slot 0 or slot 2,
because every word but the last takes two slots and the last empties the ring.
The alignment is a 2-to-1 selection of that half and a fixed 4-to-1 selection
for the whole frame. The fetch address and the word count of a frame are loaded
from the head start record in every IDLE cycle, since nothing reads them before
the state leaves IDLE. Before
the finish record arrives, an exception frame is written in full words only and
a session frame up to the length that its header gives. The ring word that holds
the last bytes of a frame becomes readable only together with the finish record. The last word of the frame carries the frame end bit and its byte count,
and its unused bytes are zero.

A cell is taken from ``alloc_cell`` when word 0 of a cell is written, and a link
from the previous cell is recorded at the same time. When ``alloc_valid`` stays
low for 32 cycles while a cell is needed, the frame is cut, counted as a no-cell
drop and its end report is bad. The wait covers the refill time of the allocation
slot after another take.

.. list-table:: Store states
   :header-rows: 1
   :widths: 18 82

   * - State
     - Action
   * - ``IDLE``
     - Takes the next start record.
   * - ``REQUEST``
     - ``tag_request_valid`` until ``tag_request_ready``.
   * - ``GRANT``
     - Waits for ``grant_valid``. A refused frame goes to ``DISCARD``.
   * - ``STORE``
     - Writes the tag and the packet. A drop notice that matches the frame's queue
       and sequence number stops the writing, and so does a bad finish record.
   * - ``REPORT``
     - ``end_valid`` until ``end_ready``, after every written word has been taken
       by the packet buffer.
   * - ``ANSWER``
     - Waits for ``end_answer_valid``. Accepted, or a chain without cells, ends the
       frame.
   * - ``FREE``
     - ``free_valid`` with the first cell and the chain cells until
       ``free_ready``.
   * - ``DISCARD``
     - Waits for the finish record of a refused frame, or of a fragment answered
       Discard.
   * - ``PREPARE``
     - One cycle before a segment is stored, in which its first ring word,
       its word count and the plan of its first word are formed from registers.
   * - ``SEGMENT``
     - ``segment_valid`` until ``segment_ready``, once the segment's finish
       record has arrived and every written word has been taken.
   * - ``HANDOFF``
     - Waits for ``segment_answer_valid``. Without ``handoff_complete`` the
       record ends. With it the datagram becomes a frame of this store side and
       goes to ``REQUEST``.
   * - ``TAG_WORD``
     - Writes the tag of a granted datagram into word 0 of its first cell.

A segment record goes from ``IDLE`` through ``PREPARE`` to ``STORE`` without a
tag request. A first fragment leaves word 0 of its first cell for the tag and
starts in word 1, and a later fragment starts in word 0. A first fragment kept
whole writes its pad of zero bytes first, then the frame from its Ethernet
destination address. The segment is stored up to its IP total length, so
Ethernet padding is never stored. Its cells are linked as they are taken, as
those of any frame. The last word of a fragment with MF set is always full and
carries the segment end bit (bit 68), and the last word of a fragment with MF
clear carries the frame end bit and its byte count. The segment report then
names the entry, the first and last cell and the cell count. It is bad when the
finish record is bad (a MAC error, a frame shorter than its IP total length, an
abort), when no cell came within the wait, when the cell limit stopped it, or
when fewer bytes were stored than the record asks.

At every cell take of a segment the store side checks

.. code-block:: none

   held_cells + cells of this segment, the new one included > reassembly_cell_limit

and when it would pass, the segment stops at once, without the cell wait, and is
reported bad with ``limit`` set. The flag is formed on the way into its flop,
once for a take and once without, so that the take only selects it. The limit
and ``held_cells`` are sampled into flops of the store side first. The store
side takes no further record between the segment report and its answer, and the
unit raises ``held_cells`` no later than the answer, so the next segment's check
includes every segment that the port has reported.

A hand-off names the first cell, stored length, start offset and chain cells of
the completed datagram, and its session flag and tag request fields. A session
datagram requests its tag with those fields, and any other datagram requests an
exception tag of class 6. On the grant the tag word goes into word 0 of the
first cell in ``TAG_WORD``. Once the packet buffer has taken it, the end report
carries the start offset and chain cells of the hand-off. A refused datagram's
chain is freed with its chain cells. In the cycle of the grant or the refusal
the store side pulses ``result_valid``, with ``result_refused`` for a refusal.
``reassembly_request`` is high from the hand-off to the end of the datagram, so
that the refusal is not counted as ``REFUSED``.

The end report of an unfragmented frame carries start offset 0 and the cells
that its chain holds, which are ``cell_count`` of its stored length. A frame cut
by a notice, a bad finish record or a missing cell reports the length and
cells that it holds. A frame cut before its first cell reports length 0, first
cell 0 and no cells, and neither the parser nor the window frees anything for
it.

Ports
-----

The ports are those of the ``parser`` instance in ``card_core``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Port
     - Dir.
     - Use
   * - ``l2tp_port``, ``enable``
     - in
     - Register values, sampled at each frame start
   * - ``max_frame_length``
     - in
     - Not used, since the reassembly unit makes the unfragmented length check
   * - ``reassembly_cell_limit``
     - in
     - Register value, used at each cell take of a segment, two cycles after it changes
   * - ``l2tpv3_enable``, ``l2tpv3_cookie_length``, ``l2tpv3_sublayer``
     - in
     - The port's fields of ``L2TPV3_CONTROL``, sampled at each frame start
   * - ``l2tpv3_prefix``
     - in
     - ``L2TPV3_SESSION_PREFIX``, sampled at each frame start
   * - ``rx_word``, ``rx_valid``, ``rx_ready``, ``rx_flush``
     - in, out
     - Receive FIFO read side, ``rx_ready`` low during ``core_reset``
   * - ``tag_request``, ``tag_request_valid``, ``tag_request_ready``
     - out, in
     - One request outstanding
   * - ``grant``, ``grant_valid``
     - in
     - Shared payload, read only while ``grant_valid`` is high
   * - ``notice``, ``notice_valid``
     - in
     - Lookup verdicts, only ``drop``, ``queue`` and ``seq`` are used
   * - ``end_report``, ``end_valid``, ``end_ready``
     - out, in
     - End report
   * - ``end_answer_valid``, ``end_accepted``
     - in
     - Answer to the end report
   * - ``write``, ``write_valid``, ``write_ready``
     - out, in
     - Packet buffer write port share
   * - ``alloc_cell``, ``alloc_valid``, ``alloc_take``
     - in, out
     - ``alloc_take`` is combinational from ``alloc_valid``
   * - ``link_cell``, ``link_next``, ``link_valid``
     - out
     - One-cycle pulse when a chain grows
   * - ``free_request``, ``free_valid``, ``free_ready``
     - out, in
     - Chain free after a stale answer or a refused datagram
   * - ``events``
     - out
     - Counter events, registered one-cycle pulses
   * - ``fragment_request``, ``fragment_request_valid``, ``fragment_request_ready``
     - out, in
     - Fragment request to the reassembly unit, one outstanding
   * - ``fragment_answer``, ``fragment_answer_valid``
     - in
     - Answer to the fragment request, shared payload
   * - ``segment``, ``segment_valid``, ``segment_ready``
     - out, in
     - Segment report, one outstanding
   * - ``handoff``, ``handoff_complete``, ``segment_answer_valid``
     - in
     - Answer to the segment report, shared payload. With ``handoff_complete``
       set, the completed datagram.
   * - ``result_valid``, ``result_refused``
     - out
     - One-cycle pulse per hand-off at its grant or refusal
   * - ``held_cells``
     - in
     - Cells that the port has reported into open entries of the reassembly unit
   * - ``reassembly_request``
     - out
     - High while the store side handles a hand-off, so that the refusal of a
       datagram is not counted as ``REFUSED``

The parameters are ``PORT``, the access port number in byte 6 of the tag, and
``ALLOC_WAIT``, the cell wait in cycles (32, at least 2).

Counted events
--------------

Bit n of ``events`` is counter 16p + n of the interface specification. Bits 5, 12
and 13 are always zero, because clock losses, refusals and stale end reports
are counted by other units.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Pulse
   * - 0 ``RX_FRAMES``
     - A frame taken from its start word is closed by its status word, or is
       aborted after its tag or drop decision
   * - 1 ``RX_FCS_ERRORS``
     - The status word has ``fcs_error``
   * - 2 ``RX_LENGTH_ERRORS``
     - The status word has ``too_long`` or ``too_short``
   * - 3 ``RX_OVERFLOWS``
     - The status word has ``overflow``
   * - 4 ``RX_PHY_ERRORS``
     - The status word has ``phy_error`` or ``alignment_error``
   * - 6 ``PPPOE_FRAMES``, 7 ``L2TP_FRAMES``, 8 ``EXCEPTION_FRAMES``
     - A grant for a PPPoE, L2TPv2 or L2TPv3, or exception frame
   * - 9 ``FRAGMENTS``
     - A grant for a class 6 frame, together with bit 8
   * - 10 ``PFC_DROPS``
     - A PFC drop
   * - 11 ``MALFORMED_DROPS``
     - A malformed drop without a tag
   * - 14 ``NO_CELL_DROPS``
     - A frame cut for lack of a cell
   * - 15 ``RX_DISCARDS``
     - A frame that starts while ``enable`` is low, a frame aborted before its
       decision, or a frame whose start word aborted another

A frame that is shorter than its length fields is tagged and reported bad but
has no parser count of its own, because the interface specification counts
malformed drops only for frames dropped without a tag.

The reassembly counters (104 to 111 and 117 to 124) are counted by the
reassembly unit, from its own decisions and from the datagram results.

Rates and resources
-------------------

At minimum size a port delivers one frame of 15 data words and a status word
every 60.5 core cycles. Back to back from a full FIFO, with a quarter of the
packet buffer write port, grants after up to 10 cycles and answers after up to 6,
the parser takes 41.0 cycles a frame (seed 1) for a mix of PPPoE, L2TPv2 and ARP
frames of 60 bytes, and 27.5 cycles a frame for the minimum-size L2TPv3 frame
(8-byte cookie, sublayer, 0xFF 0x03 and 6 bytes of payload), whose 54-byte
header takes 16 parse steps. At line rate with the same latencies the receive
FIFO never holds more than one word for either stream. These figures come from
``parser_tb`` with its L2TPv3 cases (bafc4a0, seed 1) run on the parser of
0686260, where it passes 11,406 checks and fails none, and are the same on the
parser of f1ee399 (11,406 passed, 0 failed). On the parsers of 1cfc50b and
8dc450b, seed 1 gives 41.0 and 27.4 cycles a frame (10,963 cycles for the 400
L2TPv3 frames), the same backlogs, and 11,406 passed, 0 failed. Records reach the store side two cycles after the decision, one for
the registered push and one for the staged head, which costs latency but no
rate, because the receive side runs up to four frames ahead. These figures are
those of the release 1.2 parser. In release 1.3 a tunnel fragment waits in
``TAG`` for the answer of the reassembly unit, at most 375 cycles by the
specification's answer latency, and a segment spends one more cycle in the
store side (``PREPARE``). On the release 1.3 parser (tree of 5aab1b1, seed 1)
``parser_tb`` measures 40.8 cycles a frame back to back for the mix above,
27.4 cycles a minimum-size L2TPv3 frame, and a receive backlog of one word at
line rate for both streams.

The figures below come from the out-of-context runs of ``flow/ooc_parser.sh``
(``synth_ecp5 -nowidelut``, static placer, 120 MHz) at 75e7d80, the parser of
release 1.2 with its reassembly table (``runs/ooc-2026-12-22-release-1.2.md``),
and at 01870b7, the parser of the shared reassembly unit
(``runs/ooc-2026-12-23-parser-1.3.md``). The run at 2629dac, whose parser
differs from 01870b7 only in the cast of a request's class and encapsulation,
gave the same four figures. Removing the table saved about 1,000 LUT4 and 120
flip-flops. At 01870b7 the worst paths are in the header steps of the receive
side (seed 1 into the header window, seeds 2 and 4 from the fragment flag into
``fill_next``), and seed 3 runs from the IP header end through the start offset
of the request (``header_length``) into the request register, 2.46 ns of logic
and 5.11 ns of routing.

.. list-table:: One parser, ``synth_ecp5 -nowidelut`` and out-of-context placement
   :header-rows: 1

   * - Resource
     - 75e7d80
     - 01870b7
   * - LUT4
     - 3,890
     - 2,897
   * - CCU2C
     - 371
     - 267
   * - TRELLIS_DPR16X4
     - 126
     - 67
   * - Flip-flops
     - 2,600
     - 2,481
   * - DP16KD
     - 1
     - 1
   * - Fmax, placement seeds 1 to 4 at 120 MHz
     - 129.62, 126.12, 132.63 and 128.21 MHz
     - 127.02, 130.21, 132.01 and 126.37 MHz

Verification
------------

``tb/unit/parser_tb.sv`` drives one parser with its own frames and models of the
receive FIFO, the tagger, the lookup notices, the packet buffer (memory, link
table, free list) and the window answers. It checks every tag request, the
stored tag and packet bytes of every good frame, the frame end bit and byte
count, the prefix of every bad frame, the end reports, that every chain is freed
exactly once, the event counts, the line-rate backlog and the back-to-back rate.
The directed part covers PPPoE with 0, 1 and 2 VLAN tags and every protocol
code, every combination of the L2TP length, sequence and offset fields with and
without address and control, each exception class, malformed and PFC frames,
each MAC error bit, frames shorter than their length fields, the longest frames,
flushes before and after the tag decision, a start word inside a frame before
and after the decision, frames that start while ``enable`` is low, an overflow
without a ``last`` word, refusals, missing cells at the first and later
cells, drop notices and both answers. A random stream of 3,000 frames follows,
then 2,000 minimum-size frames at line rate, 400 back to back, and 200 back-to-back
L2TP frames with two VLAN tags and odd pad sizes.

The fragment cases connect the parser to the real ``reassembly_unit`` on its
port, with the unit's other ports idle, and the packet buffer model takes the
unit's links and free requests as well as the parser's. Outside these cases a
responder in the testbench answers every fragment request Whole, as a unit
with no entry left, so the outer fragments of the random streams are class 6
frames. Every fragment's request is compared field by field with the
fragment, its answer with the one that the case expects, each segment's bytes
and sideband with the segment layout at its report, the report with the cells
taken, every segment cell with the cell limit against ``held_cells``, and each
datagram's tag request, tag word, end report and bytes, read across its
segment ends, with the datagram. A cell or write of a fragment before its
Store answer fails. The cases and checks are listed with their results in the
Top-Level Testbench document, section Unit Testbenches (Parser fragments).
``+reassembly_only`` runs the fragment cases alone, ``+no_fragments`` leaves
them out, and ``+first_failure`` ends a run at its first failed check. The
cases of L2TP flags and compressed PPP protocols at or beyond the IPv4 total
length follow on the same connection. ``+padding_only`` runs them alone, and
``+no_fragments`` leaves them out with the fragment cases.

The L2TPv3 cases follow, and ``+l2tpv3_only`` runs them alone. The testbench
drives ``l2tpv3_enable``, ``l2tpv3_cookie_length``, ``l2tpv3_sublayer`` and
``l2tpv3_prefix`` and builds every frame for the settings under which it is sent.
In each of the six cookie and sublayer forms, under a random prefix, it sends
session frames with and without 0xFF 0x03 from 0 to 700 payload bytes with 0 to
2 VLAN tags and up to 40 bytes of IPv4 options, an index of 0 below the prefix,
compressed protocols (one of them in a frame that ends right after the odd
byte), a 0xFF without 0x03, headers that end before the decision or beyond the
IPv4 total length, an IPv4 payload below 8 bytes, control messages (session ID
0, class 3) and sessions outside the prefix (class 5), among them Ethernet
pseudowire frames to a broadcast, a multicast and a 00:1B:21 unicast address
and an HDLC frame, control and outside frames cut right after the session ID,
frames shorter than their IPv4 total length, and an L2TP control message
(flags 0xC803, class 3) and L2TPv3 data (version 3, class 5) over UDP. Prefix 0
is run with session IDs 0, 5 and 0x00010000, and every kind of frame is sent
again to a port with L2TPv3 disabled, where it is class 5. The longest frames of
the specification's frame length table are 1,566 bytes with two VLAN tags, an
8-byte cookie, the sublayer and 0xFF 0x03, the same with 32 bytes of options,
with 36 bytes of options cut at the limit, and the stored frame of 1,564 bytes
in 25 cells. Six runs of random traffic under random settings, the last one
with L2TPv3 disabled, mix L2TPv3 frames with the other kinds and with the MAC
errors, refusals, drop notices, missing cells and late flushes of the random
stream. Each of the four settings is then changed 0, 1, 2, 5, 12 and 30 cycles
after the start word of a long L2TPv3 frame has been taken, in both directions,
and a frame built for the new value follows at once. The checks are those of
the other frames: the tag request with encapsulation 3, the index, class,
protocol code and the 96-bit key of the context key table, the stored bytes,
the end report and the event counts, in which ``L2TP_FRAMES`` counts the L2TPv3
session frames.

The L2TPv3 fragment cases follow the other L2TPv3 cases and use the same
connection to the unit. Last, 1,000 minimum-size L2TPv3 frames with an 8-byte
cookie, the sublayer and 0xFF 0x03 run at line rate, and 400 back to back, with
the backlog and rate checks of the other minimum-size frames.

On the parser of a7f5ff8 seed 1 passes 13,022 checks and seeds 2 to 4 pass
13,023, none failing. The planted faults of the fragment checks and what they did not
reach are given in the Top-Level Testbench document, section Unit Testbenches
(Parser fragments). The paragraphs that follow describe runs on the release 1.2 parser.

On the release 1.2 parser, the run of ``make -f tb/unit/unit.mk parser`` at
commit b967f6b (seed 1, 3,000 random frames, 2,000 wire frames) passed 11,406 checks with none failing, and
seeds 2 to 5 pass 11,401 to 11,406. At line rate the minimum-size L2TPv3 frames
leave at most one word in the receive FIFO, and back to back they take 27.4
cycles each (27.4 to 27.9 on seeds 2 to 5). With the parser of 40c7bd6 the same
testbench failed 10 checks on seed 1: every first fragment that holds exactly
the header and no packet byte (L2TPv3 with 8 or 16 bytes, and L2TPv2 with 24
bytes) dropped its reassembly, so its datagram had no tag request.

Each new check was also seen to fail on a copy of the testbench with one wrong
expectation, run at b967f6b with ``+l2tpv3_only +frames=60 +wire=400``, where
the unchanged copy passes 1,445 checks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wrong expectation
     - Check that failed
   * - A 4-byte cookie in key bits 63:32, a changed LAC address, the upper half
       of the session ID as index, encapsulation 2, class 5 for session ID 0
     - Tag request fields
   * - The packet starting one byte later
     - Stored bytes and end report
   * - L2TPv3 session frames not counted in ``L2TP_FRAMES``
     - Event count
   * - PFC and malformed frames tagged, pseudowire frames as class 3, class 6
       on a disabled port, the two L2TP over UDP classes swapped, index 6 under
       prefix 0
     - Tag request or drop
   * - New settings applied before the frame starts, or only after the next
       frame has started
     - Tag request fields of the first or the next frame
   * - The L2TPv3 datagram of the shared LAC and identification not expected,
       a short first fragment expected to be taken, the datagram over the limit
       expected
     - Tag request, stored bytes, reassembly event counts
   * - 24 cells for the full-size datagram, 22 cells freed at the limit drop,
       one chain freed by complete datagrams, no timeout after the enable is
       cleared, a longest frame of 1,563 bytes
     - The global check of that case
   * - The packet buffer write port ready 2 % of the time at line rate
     - Receive backlog (1,701 words) and back-to-back rate (118.2 cycles)

.. code-block:: sh

   verilator --binary --timing -O2 -Wall -Wno-fatal -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL \
     -Wno-UNUSEDPARAM --timescale 1ns/1ps -CFLAGS -O0 --build-jobs 3 --top-module parser_tb \
     -Mdir build/unit/parser rtl/common/steer_pkg.sv rtl/parser/parser_fifo.sv \
     rtl/parser/parser_store.sv rtl/parser/parser.sv rtl/parser/reassembly_unit.sv \
     tb/unit/parser_tb.sv
   build/unit/parser/Vparser_tb +seed=1 +frames=3000 +wire=2000
   build/unit/parser/Vparser_tb +reassembly_only
   make -f tb/unit/unit.mk parser_faults

Limits
------

A frame of four bytes or less cannot be told from a status word in the FIFO format, and a
start word inside a frame loses the frame it starts. Reset of ``core_clk`` alone
with traffic in flight is not covered by the unit testbench. The parser misses
120 MHz out of context on two of four placement seeds (see Rates and
resources).
