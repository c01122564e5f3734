Reference Model
===============

The reference model is a Python package (``model``) that predicts what the card
sends on its worker ports for a given stimulus. It takes the frames of the four
access ports with their idle gaps, the SRAM image of the context table and the
host register writes, and produces every output frame per worker port and
queue, in order, together with the statistics counters whose values the
stimulus decides. A stimulus generator built on it writes the test cases that
the top-level testbench reads. The model follows the formats and parser rules of
the Session-Steering Card Specification and the register map and counters of
the Interface Specification. It uses only the Python standard library, and the
unit tests need pytest.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``model.frames``
     - Builders of PPPoE, L2TPv2, L2TPv3 over IP and over UDP, IPv4, IPv6, PPP control, ARP and discovery frames, Ethernet and HDLC pseudowire payloads, outer IPv4 fragments of a datagram, the Ethernet FCS, a generic frame dissector and the steering tag
   * - ``model.card``
     - The card: receive MAC status, outer-header parser, outer fragment reassembly, queue hash, sequence numbers, context table with its Hsiao code and scrub, lookup verdicts, error injector, registers, output frames and counters
   * - ``model.generate``
     - The stimulus generator, ``python3 -m model.generate``
   * - ``model.casefiles``
     - Readers of the case files and a replay of a case from its files alone
   * - ``model.traffic``
     - ``TrafficCard``, the card with frames that a case names as cut by a full receive FIFO, expired by the hole timer, refused, given a late verdict or left without a verdict, and datagrams refused or fragments without a free cell, ``frame_types``, the frame types that a case contains, and the generators of datagrams from several LACs
   * - ``model.host``
     - The card with register writes before a chosen frame of the tagging order, queue map writes at core cycle times with their pending values, the random injection mode, injection into write data and the lookup write-back word by word, and the output frame of a frame on another worker port

Model
-----

Each access frame is first judged as the receive MAC would judge it. A frame of
a port disabled in ``CONTROL``, or of eight bytes or fewer with its FCS, is
dropped whole and counted as a receive discard. The MAC delivers any other frame
without its FCS and a status word with the FCS error, too
long, too short and RX_ER flags. A frame longer than ``MAX_FRAME_LENGTH`` is cut
there. The parser of the Session-Steering Card Specification then decides, from
the delivered bytes alone, whether the frame is tagged, dropped for PFC or
dropped as malformed, and for a tagged frame its class, encapsulation, session
index, protocol code, key, stored packet and whether it is shorter than its
PPPoE length or IPv4 total length.

The L2TPv3 settings of a port (enable, cookie length, sublayer and the
card-wide session prefix) are those of its registers at the start of the frame.
A case may write them during traffic (``timed_writes.txt``), and a frame then
uses the values written before its preamble started. A case may instead place a
write inside a frame (``frame_writes.txt``). The write lands after that frame
has started at its parser and before its header decision, so the frame keeps the
values it started with and the port's later frames take the new ones. A frame
of another port takes the new values when it starts 631 byte times or more after
the preamble of that frame (256 for the decision, 375 for the crossing), keeps
the old ones when it starts 125 byte times or more before it, and is refused by
the model in between when the write changes its settings. A case holds either
kind of write, not both. The key of an L2TPv3
session is the LAC address in bits 95:64 and the cookie as a big-endian number
below it.

UDP fragments, and L2TPv3 fragments of a port that takes L2TPv3, then pass the
reassembly unit, which the four access ports share. Every such fragment sends a
request at its decision (after its IP header and options, or at the decision
point of a first fragment) and, when it is stored, a segment report at its end
on the wire. A first fragment that is a PFC or malformed drop sends no request.
The unit follows the rules of Outer IPv4 fragments in the specification: 32
entries keyed by both addresses, the identification and the protocol, four of
them each port's own and 16 shared, segments of any order and any port, the
drops for an overlap, a duplicate, a ninth fragment, differing ends and the
unfragmented length (the end of each fragment with the first fragment's
headers, or 34 bytes while they are unknown), the cell limit of each port, and
the timer from the opening of the entry. A first fragment that is not session data is stored whole
behind its pad. The segment report that completes a datagram gives one tagged
frame on its own port, with the tag request fields of the first fragment and
the packet from the start offset of the whole IP payload, or, for a datagram
whose first fragment is not session data, a class 6 frame of the first
fragment's headers and the whole IP payload. Its tagging time is the end of
that fragment on the wire. A fragment that the unit answers with store or
discard is counted in ``REASSEMBLY_FRAGMENTS`` of its port and is not tagged,
and a fragment that finds no entry is a class 6 frame, stored whole. Entries
still open after the last frame are counted as timed out.

The card's receive FIFOs, clock crossings and the queue in front of the unit
delay the events of each port by a different amount below a microsecond, so the
model runs the unit 32 times: with every combination of the four ports' events
taken as they are or 125 byte times (1 us) late, and with the timer at both ends
of its uncertainty. An outcome is kept only when every run gives the same
answer to every fragment, completes the same datagrams and counts the same. The
model stops with an error otherwise, and the generators then move the fragments
apart. For a datagram across ports this means, for example, that the fragment
that completes it must end more than 250 byte times after every other fragment
of it, and that two fragments of one datagram on two ports whose requests are
within that distance must not decide a drop, a port's own entry or the port of
a count between them.

Tagged frames are then taken in tagging order. Each one receives the queue of
the queue hash (or ``EXCEPTION_QUEUE``) and the next 16-bit sequence number of
that queue, starting from zero after reset. The sequence number is consumed by
every tagged frame, including frames that are dropped later. A session frame is
looked up in the context table. The code word, with any injected bits flipped,
is decoded first. An uncorrectable code word, a context without the valid bit,
and an encapsulation, port or key mismatch each give a drop verdict, in that
order of precedence. A frame is output when its verdict passes and its end
report is good, that is when the status word shows no error and the frame is
not shorter than its length fields. The output frame is the worker destination
and source address of the queue's worker port, ``STEER_ETHERTYPE``, the steering
tag with the corrected-error flag of the lookup, and the stored packet, padded
with zeros to 60 bytes and followed by the FCS.

A lookup that does not find an uncorrectable error writes the context back
corrected, with its frame count incremented. Before traffic the model runs the
scrub, which corrects every context with a single-bit error and counts the
corrected and the uncorrectable contexts.

Tagging order
-------------

Frames of one access port are tagged in their arrival order. Across ports the
model tags frames in the order of their header end time, which is the time at
which the last byte that the parser needs for its decision has arrived on the
wire (the PPP protocol field of a session frame, the EtherType, IPv4 protocol,
UDP port or L2TP flags word of an exception frame). Time is counted in byte
times of 8 ns from a time zero common to the four ports, and frames in equal
time are taken in port order. The real card adds receive FIFO, clock crossing
and arbitration delays of well under a microsecond, which differ between
ports, so the order across ports is only certain when the header end times are
far apart. The generator therefore places any two frames of one queue that
arrive on different ports at least 375 byte times (3 us) apart, and the unit
tests check this property on every committed case. The testbench compares the
output per worker port and queue, where this order is then fixed.

The generator also keeps out of the cases every outcome that depends on the
card's timing. It estimates the release of each entry as the end of its frame
plus 2 us and keeps at most 48 entries outstanding in one queue, so that no
frame is refused. It runs a fluid model of each worker port at 1 Gbit/s and
keeps its descriptor backlog below 192 cells, 65 % of the default
``PORT_SHARE`` of 294, so that no frame is tail-dropped. No frame of 1,600 bytes or
less waits long enough for the hole timer. A case whose schedule breaks one of
these limits is not written.

Queue map writes
----------------

Writes of ``QUEUE_MAP`` before traffic take effect at once. During traffic
``model.host`` takes them with a time in core cycles from time zero and follows
the pending values of the interface specification (Queue map). A read of an
entry returns the value last written, and ``QUEUE_MAP_PENDING`` counts the
queues with a pending value. A write to a queue that has a pending value
replaces the value and keeps its due time. Otherwise the value falls due at the
later of the write and 900 cycles after the queue's last application. Values
are taken in the order in which they fell due, a value due through its write
ahead of one due through an expiry in the same cycle, and at least 25 cycles
apart. The port applied is the one last written before the take, and it is in
force from eight cycles after the take. A write in the cycle of its own queue's
take becomes a new pending value, due 900 cycles later. A core reset clears
every pending value, and takes wait for the end of the 256 cycles of
initialisation. ``QUEUE_MAP_PENDING`` is read-only, and a write to it changes
nothing.

A frame takes the port in force at its tagging. Frames are placed in byte times
and writes in cycles, so the model converts with 8 ns a byte time and 11.11 ns a
cycle. The card's timing moves the takes, so the model runs the writes twice:
at their times with every take as early as the rule allows, and 92 cycles later
(1 us for the host's transfer and two register stages) with every take eight
cycles late. Both runs must take the same values in the same order, which gives
each take an earliest and a latest cycle. The model then refuses a case, with
an error, where

* two writes of different queues are 92 cycles apart or less,
* a write that may reach the card on either side of a take of its queue writes
  another port than the one taken, or no later write certainly keeps the next
  take of that queue in place, or
* a frame of a queue that a take moves to another port may be released before
  or after the move or meet its fence.

For the last rule a frame is released no later than 2 us after its end on the
wire, and each worker port sends its frames in that order from their latest
release. A frame is certainly on the old port when the old port has checked it
0.5 us before the earliest take, and certainly on the new port when it is
tagged 0.5 us after the later of the port change and the time by which the old
port has sent every frame tagged before the change. A take of the port in use holds the queue
and changes no output, so it leaves no margin.

Interpretations
---------------

Where the specification leaves a detail open, the model makes the choice in this
table. The generator avoids stimulus whose outcome depends on any choice that is
marked as avoided.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Topic
     - Rule in the model
   * - Frame longer than ``MAX_FRAME_LENGTH``
     - The MAC delivers the first ``MAX_FRAME_LENGTH`` - 4 bytes with ``too_long`` and no FCS check. Whether such a frame also counts as an FCS error is open, so ``RX_FCS_ERRORS`` of a port that received one is left out of ``counters.txt``.
   * - Runt
     - The MAC delivers the runt without its last four bytes, with ``too_short``. If these bytes hold the whole header, the frame is tagged and its end report is bad, otherwise it is a malformed drop. Generated runts are either 34 bytes with a complete PPPoE header or 22 bytes that end inside it.
   * - End of the header
     - The parser decides on the bytes named under tagging order. A frame that ends before them is a malformed drop. Generated frames never end near these points except the runts above.
   * - IPv4 checks
     - Version 4, IHL of at least 5 and a total length of at least IHL x 4 + 8 are required of every frame with EtherType 0x0800, including those that become exceptions. Generated exception frames meet them.
   * - Short IPv4 exception
     - A class 3, 5 or 6 frame with EtherType 0x0800 that is shorter than its IPv4 total length is tagged with a bad end report. Avoided.
   * - PPPoE length below 2
     - Malformed. The PFC check on the first protocol byte comes first. Avoided, except a length of 1 in a unit test.
   * - L2TP header beyond the IPv4 total length
     - A frame whose L2TP flags end beyond the total length is malformed when the parse ends at the flags (T set, or a version other than 2). After a data header, every PPP header byte that the parse tests beyond the total length makes the frame malformed, the odd byte of a compressed protocol included, and so does a protocol field that ends beyond it. A compressed protocol whose odd byte is the last byte of the IPv4 payload is a PFC drop. An offset pad that runs past the delivered frame is malformed because the header is incomplete.
   * - T bit and version
     - The T bit is checked before the version, so an L2TP control message of any version is class 3.
   * - End of an L2TPv3 header
     - A control message and a frame outside the session prefix are decided after the session ID, a session frame after its PPP protocol, and protocol 115 on a port without L2TPv3 at the IPv4 protocol field.
   * - L2TPv3 settings written during traffic
     - The host's transfer and the path from the wire to the parser take up to about 1 us, so a frame whose preamble starts from 125 byte times before a write to 375 byte times after it, on a port whose settings the write changes, has an uncertain outcome. The model stops with an error for such a frame. Avoided.
   * - Any-port L2TPv3 sessions
     - The cookie length is a port setting, so the generator sends an any-port L2TPv3 session only on ports whose cookie length is that of the session's own port.
   * - UDP and L2TP length fields
     - Ignored.
   * - Exception frame content
     - The stored packet is every delivered byte, VLAN tags and Ethernet padding included. An exception output frame is 18 bytes longer than the input and can reach 1,622 bytes.
   * - Lookup counters
     - An uncorrectable code word counts 98, a context without valid 100, and an encapsulation, port or key mismatch 99. A corrected error counts 97 whatever the verdict.
   * - Write-back after an uncorrectable lookup
     - None. Every context that holds or receives an uncorrectable error gets exactly one lookup in the generated cases, so the write-back cannot change a result.
   * - Scrub
     - The testbench loads the SRAM image before the core PLL locks, waits for ``scrub_done`` in ``STATUS``, then performs the register writes and starts traffic. Scrub reads are not eligible for the error injector. Contexts with a single-bit error are therefore clean when traffic starts, and counters 102 and 103 count them.
   * - Error injector
     - One access is the read of one lookup's code word, so modes 1 and 2 flip one or two bits of the 144-bit code word of a lookup and count 101 once, also for a bit number above 143. A one-shot armed before traffic hits the first lookup in tagging order. The random mode and the write target are not modelled.
   * - Hash seed procedure
     - The windows are empty before traffic, so ``registers.txt`` writes ``CONTROL`` with ``tagger_pause``, ``HASH_SEED`` and ``CONTROL`` again, without the ``STATUS`` poll.
   * - Reassembly timer
     - The card's timer falls due 12,444 to 12,800 byte times after the opening request, the unit serves an entry that falls due alone within 2.4 us (300 byte times), and the crossing from the wire to the parser adds up to about a microsecond. The model runs the unit with an expiry at 12,319 and at 13,226 byte times and keeps only an outcome on which both agree. Entries that fall due together while fragments keep the unit busy can be served up to 75 us late, which the model does not take into account. Avoided.
   * - Cells of a segment
     - A first fragment of session data takes the cells of 8 bytes and its IP payload, a first fragment that is not session data those of 8 bytes, its pad, its headers and its IP payload, and a later fragment those of its IP payload. ``held_cells`` of a port counts its reported segments of open entries and drops at the completion or drop of their datagram.
   * - Reassembly cell limit
     - A segment whose cells would take its port past ``REASSEMBLY_CELL_LIMIT`` drops its datagram at its report (``REASSEMBLY_LIMIT_DROPS``). The card stops the segment at its first cell beyond the limit, with the same counts. Another port's completion or drop while the segment is stored can lower the held cells, so the model stops with an error where the outcome differs between the start and the end of the segment. A limit written during traffic is avoided.
   * - Port of a datagram across ports
     - The datagram is tagged and looked up on the port of its completion, so the access port of its tag is that port and a session that is not any-port fails its lookup there. The generators give every datagram that crosses ports an any-port session.
   * - Datagram whose first fragment is not session data
     - Delivered as one class 6 frame with encapsulation, session index and protocol code zero, counted in ``REASSEMBLED`` of the port of completion, not in ``EXCEPTION_FRAMES`` or ``FRAGMENTS``.
   * - Dropped entry
     - A fragment of its key is taken and discarded until the entry's timer has ended and no segment of it is pending, whatever its MF flag.

Stimulus generator
------------------

A case is written by

.. code-block:: sh

   python3 -m model.generate --case NAME --out DIRECTORY [--seed N] [--frames N]

``--seed`` (default 1) selects the random sequence and ``--frames`` scales the
case's mix of frames to the given number per access port. The committed cases are
regenerated by the command in the first line of each of their files, and a unit
test checks that the command reproduces them.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 10

   * - Case
     - Content
     - Frames
     - Traffic
   * - ``smoke``
     - Every PPPoE and L2TPv2 shape (0 to 2 VLAN tags, every PPP protocol code, every combination of the L2TP L, S and O bits, with and without address and control, IPv4 options) and every exception class, at moderate load, register defaults, all lookups good
     - 256
     - 160 us
   * - ``minimum``
     - 64-byte session frames back to back at line rate, 200 per access port, spread evenly over the four worker ports
     - 800
     - 139 us
   * - ``mixed``
     - Random mix of every shape from 64 to 1,600 bytes with exceptions, MAC and parser errors and lookup failures, with a changed hash seed, exception queue, steering EtherType, worker addresses and queue map, and a single-bit error injected into every lookup
     - 196
     - 226 us
   * - ``errors``
     - Each MAC error, PFC and malformed drop, short frame and lookup failure between good frames of the same sessions, so that consumed sequence numbers show as gaps, four contexts corrected by the scrub, and a one-shot injected error on the first lookup
     - 173
     - 97 us
   * - ``long``
     - The mix of ``mixed`` with 20,000 frames per access port by default, for full-length runs. It is not committed.
     - 80,000
     - 90 ms

A profile names its encapsulations (``encaps``), which the sessions take in
turn, and may give some ports kinds of their own (``port_kinds``). Its register
writes set the L2TPv3 settings of each port, and an L2TPv3 session takes a
random cookie of its port's length. The kinds ``l2tpv3`` and ``l2tpv3_min``
make L2TPv3 session frames, with 0xFF 0x03 and the sublayer's sequence bits
drawn at random. The L2TPv3 exception kinds are control messages, Ethernet
pseudowires carrying broadcast, multicast and unicast frames in turn, HDLC
pseudowires outside the prefix, L2TPv3 over UDP, protocol 115 on a port without
L2TPv3, and datagrams of two fragments of control messages, of sessions outside
the prefix and of datagrams too short for the header, one of them sent last
fragment first. The L2TPv3 error kinds are PFC drops with and without address and
control, an address without control, a PPP header beyond the total length and a
frame shorter than its total length, and the lookup kinds a cookie or LAC
address differing in one bit, an L2TPv3 frame for a context of another
encapsulation and one for a session of another port. No committed profile of
``model.generate`` uses them. The L2TPv3 cases of the top-level testbench are
written by ``tests/cases/l2tpv3/make_cases.py``.

The ``fragment`` kind of these profiles makes a datagram of two fragments to the
UDP port after ``L2TP_PORT``, sent back to back, half of them last fragment
first. Its first fragment is not session data, so the datagram reaches the
exception queue whole as one class 6 frame. A lone fragment would hold its
cells for the 100 us of the timer, beyond the end of most cases. The L2TPv3
fragment kinds are datagrams of the same kind (a control message, a session
outside the prefix, a first fragment too short for its header, and the last of
these sent last fragment first). The kinds
``reassembled_two`` and ``reassembled_three`` make an L2TP datagram cut into two
or three outer fragments on 8-byte boundaries, sent back to back, with the first
fragment holding the UDP, L2TP and PPP headers. No committed profile uses them.
The reassembly cases of the top-level testbench are written by
``tests/cases/reassembly/make_cases.py`` and those of fragments across ports by
``tests/cases/fragments/make_cases.py`` from the same modules.

The long case is written with

.. code-block:: sh

   python3 -m model.generate --case long --out build/refmodel/long

which takes about half a minute and about 130 MB. The unit tests run with

.. code-block:: sh

   python3 -m pytest -q tests/unit/test_model*.py

``tests/unit/test_model_l2tpv3.py`` takes the rules of L2TPv3 over IP one by
one (registers, the order of the parser's tests, cookie and key layout, first
and later fragments, the protocol in the reassembly key, counters, writes during
traffic) and checks the committed L2TPv3 cases.
``tests/unit/test_model_map_writes.py`` takes the rules of the queue map
writes one by one, the write pattern of the design review that overflowed the
earlier FIFO of writes, and each refusal of a frame or write near a take.
``tests/unit/test_model_reassembly.py`` takes the rules of the reassembly unit
one by one (order, ports, entries, drops, timer, cells and limit, datagrams that
are not session data, refusal and no cell) and regenerates and replays the cases
of fragments across ports.

File formats
------------

A case is a directory of text files. The first line of every file is a comment
that starts with ``# generated by`` and gives the generator command. Lines that
start with ``#`` are comments, fields are separated by one space, and
hexadecimal digits are lower case.

Access stimulus
~~~~~~~~~~~~~~~

``access_0.txt`` to ``access_3.txt`` hold the frames of access ports 0 to 3 in
wire order, one frame a line.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Form
     - Meaning
   * - idle
     - decimal
     - Byte times (8 ns) of idle before the frame's preamble, counted from the end of the previous frame's last FCS byte, or from time zero for the first frame. At least 12.
   * - bytes
     - hex
     - The frame from the first byte of the destination address to the last FCS byte, two digits a byte in wire order. The testbench sends seven preamble bytes and the SFD before it.
   * - flag
     - ``-`` or ``E``\ *n*
     - ``E``\ *n* asserts RX_ER, with RX_DV, during the byte at decimal offset *n* of the bytes field (0 is the first destination address byte).

Time zero is the same for the four ports. The first frames start 200 byte
times apart, port 0 first.

Contexts
~~~~~~~~

``contexts.txt`` is the SRAM image, one 36-bit word a line, in ascending address
order. It holds the four words of every context whose 144-bit code word is not
zero, and every other word of the SRAM is zero. The image is loaded before the
core PLL locks.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Form
     - Meaning
   * - address
     - 5 hex digits
     - SRAM word address ``{2'b00, index[15:0], word[1:0]}``
   * - data
     - 9 hex digits
     - The 36-bit word, which may hold deliberate single-bit or double-bit errors

Register writes
~~~~~~~~~~~~~~~

``registers.txt`` lists host register writes, performed in file order after
``scrub_done`` and before any frame is sent. A write whose status byte has bit 1
or bit 0 set was ignored and is repeated. A case without writes has only the
comment line.

``timed_writes.txt``, where a case has it, lists writes during traffic with a
third field in front, the time of the write in ns after time zero (decimal, a
multiple of 8). Only ``L2TPV3_SESSION_PREFIX`` and ``L2TPV3_CONTROL[p]`` are
written during traffic.

``frame_writes.txt``, where a case has it, lists writes placed inside a frame,
each line the access port, the frame's position in that port's stimulus (from
0), the address and the value. The testbench issues each write once the frame
has started at the port's parser.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Form
     - Meaning
   * - address
     - 4 hex digits
     - Register address of the Interface Specification
   * - value
     - 8 hex digits
     - The 32-bit value written

Expected output
~~~~~~~~~~~~~~~

``expected.txt`` lists every frame that the worker ports must send, one a line,
sorted by worker port, then queue, then the order in which the frames of that
queue must leave.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Form
     - Meaning
   * - port
     - decimal
     - Worker port, 0 to 3
   * - queue
     - decimal
     - Queue, 0 to 255, also byte 1 of the steering tag
   * - bytes
     - hex
     - The frame from the first byte of the destination address to the last FCS byte as it must appear after the SFD, padding included

The testbench passes when, for every pair of worker port and queue, the frames
that the worker port sent with that queue in tag byte 1 are exactly the frames
of the listed sequence, in that order, and no frame of a pair that is not
listed was sent. Frames of different queues may interleave in any way.

Counters
~~~~~~~~

``counters.txt`` gives the value that a counter must read once all traffic has
been sent, every window is empty and every worker port has sent its last frame.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Form
     - Meaning
   * - number
     - decimal
     - Counter number n of ``COUNTER[n]``
   * - value
     - decimal
     - Expected value
   * - name
     - text
     - Name for readers, such as ``access2_pppoe_frames`` or ``lookup_corrected``

A counter that is not listed is not decided by the stimulus. These are
``STALE_END_REPORTS`` of a port that received a frame with a drop verdict,
because a dropped entry may be released before or after its end report arrives,
``LATE_VERDICTS`` of a case with a tagged session frame whose end report is bad,
for the same reason, and ``RX_FCS_ERRORS`` of a port that received a frame that
was too long. The listed values assume that the worker receive paths see no
traffic and that no receive clock stops, so the PAUSE, worker discard and clock
loss counters are zero, and they hold the refused, overflow, tail drop, hole
timeout and underrun counters at zero, which the timing limits of the generator
ensure.

Case summary
~~~~~~~~~~~~

``case.txt`` has the description of the case in its second line, followed by
lines of a key and its values.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Values
   * - ``case``
     - Case name
   * - ``frames``
     - Frames of access ports 0 to 3
   * - ``tagged``
     - Frames that take a sequence number
   * - ``outputs``
     - Lines of ``expected.txt``
   * - ``worker_frames``
     - Output frames of worker ports 0 to 3
   * - ``queues``
     - Pairs of worker port and queue in ``expected.txt``
   * - ``traffic_ns``
     - End of the last access frame after time zero, in ns
   * - ``most_outstanding``
     - Largest estimated number of outstanding entries of one queue
   * - ``worker_backlog_cells``
     - Largest estimated descriptor backlog of worker ports 0 to 3, in cells

Limits
------

The model predicts no timing. It does not model refusal by a full window, hole
timeouts, tail drops, the receive FIFO, PAUSE, clock loss, resets, queue remaps
during traffic other than those of ``model.host`` above, fence and stale epoch
discards, register writes during traffic other than the L2TPv3 settings,
host context writes during traffic, a frame cut for lack of a cell, or the
frame count and last-seen time left in the SRAM after a run. ``model.card`` leaves out the random injection mode and
injection into write data, which ``model.host`` adds.
The tagging order rule and the timing limits above stand in for the card's
timing, and a case that needs a timing-dependent outcome must say so and
compare it separately.

``model.traffic.TrafficCard`` takes two such outcomes as given, for frames that a
case names by access port and position. A frame cut by a full receive FIFO is
tagged with a bad end report and counts ``RX_OVERFLOWS``. A tagged frame whose
entry the hole timer releases gives no output and counts ``HOLE_TIMEOUTS`` and
``STALE_END_REPORTS`` of its port, not ``DROPPED_RELEASES``, as the concurrent
requests table of the interface specification has it. Its verdict must be good,
and ``LATE_VERDICTS`` stays decided.

Three more outcomes are taken the same way. A refused frame counts in
``RX_FRAMES`` and ``REFUSED``, takes no sequence number and is not looked up. A
frame given a late verdict is a tagged frame with a bad end report whose entry
the window releases as dropped before its lookup ends. It counts in
``LATE_VERDICTS`` as well, and a case that names such frames may hold no other
frame with a bad end report, so that the counter is decided. A frame whose
verdict the testbench removes before the windows is released by the hole timer
and counts in ``HOLE_TIMEOUTS`` alone, with no output and no release.

Two outcomes of the reassembly are named the same way. A datagram whose
completing fragment is named as refused takes no sequence number and counts in
``REASSEMBLY_DROPS`` of that fragment's port, not in ``REASSEMBLED`` or
``REFUSED``. A fragment named as finding no free cell reports a bad segment, so
its datagram is dropped and counted in ``REASSEMBLY_DROPS`` and
``NO_CELL_DROPS`` of its port.
