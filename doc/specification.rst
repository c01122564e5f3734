Session-Steering Card Specification
===================================

The card takes subscriber traffic from four access gigabit ports, removes the
PPPoE, L2TPv2 or L2TPv3 encapsulation, finds the session context in an external SRAM and
sends each frame, with an 8-byte steering tag in front of the inner packet, to one
of 256 worker queues on four worker gigabit ports. Frames of one queue leave in
the order in which they were tagged. The device is an LFE5U-85F-8 in CABGA381.
The core runs at 90 MHz (``core_clk``). Pins, clocks and interface timing are in
the pin and bank plan, the clock and reset plan and the interface timing budgets.
Ports and registers are in the interface specification.

Data path
---------

A frame enters an access RGMII MAC in its own receive clock domain. The MAC
checks preamble, length and FCS, removes the FCS and writes the frame as 32-bit
words into an asynchronous FIFO, followed by a status word. The outer-header
parser of the port reads the FIFO in ``core_clk``, classifies the frame and, once
the header has been parsed, asks the tagger for a steering tag. The tagger hashes
the session index to a queue, gives the frame the next sequence number of the
queue, reserves the matching reorder window entry and passes the session to the
lookup unit. The parser writes the tag and the inner packet into the packet
buffer, one 64-byte cell at a time, and reports the end of the frame to the
window. The lookup unit reads the four context words from the SRAM, corrects
them and checks the key, and sends its verdict to the window. An entry whose
verdict and end report are both good is released in sequence order to the
descriptor queue of the queue's worker port. The framer of that port builds the
output frame and the worker MAC sends it.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Minimum-size frame rate, one port
     - 10\ :sup:`9` / ((64 + 8 + 12) x 8)
     - 1.488 Mpps
   * - Aggregate frame rate
     - 4 x 1.488 Mpps
     - 5.95 Mpps
   * - Core cycles per frame at aggregate rate
     - 90 MHz / 5.95 Mpps
     - 15.1
   * - SRAM accesses
     - 5.95 Mpps x (4 reads + 1 write)
     - 29.8 M/s of 90 M/s
   * - Core stream
     - 8 bytes x 90 MHz
     - 720 MB/s against 500 MB/s
   * - Packet buffer
     - 2,048 cells x 64 bytes, 16K words of 72 bits
     - 64 EBR
   * - Cells of a stored frame
     - ceil((8 + payload) / 64)
     - 1 for a minimum-size PPPoE frame, 26 at most
   * - Cells of a reassembled datagram
     - tag, IP payload, pad and headers, unused ends of eight segments (Packet buffer budget)
     - 31 for session data, 32 otherwise
   * - Cells taken in 30 us at line rate
     - 4 ports x 45 minimum-size frames x 2 cells
     - 360
   * - Reassembly unit work per fragment
     - request 6, segment report 3, walk, link waits and timer share (Unit rate)
     - 14 cycles at most, against 15.1
   * - Fragment answer latency
     - 1 + 39 + 3 x 43 + 4 x 40 + 40 + 6 (Answer latency)
     - 375 cycles, 4.17 us
   * - Longest frame on the wire
     - 1,600 bytes x 8 ns
     - 12.8 us
   * - Window wait bound, from tagging to release
     - driver loss timeout
     - 30 us
   * - Drain of a full window
     - 64 entries, one release every two cycles, plus mark and pick latency
     - 1.58 us, within the 2 us allowance
   * - Hole timeout clamp
     - floor 12.8 us frame plus crossing and lookup latency, ceiling 30 us less 0.5 us margin and 6.9 us release latency
     - 15.1 us to 22.4 us
   * - Window wait at the clamp ceiling
     - 2,032 cycles to expiry plus at most 623 cycles of sweep, pick, urgent runs served ahead and applied map writes (6 cycles for each write of another queue, applied at least 25 cycles apart, and 33 for the one write of the queue itself, applied at least 900 cycles apart), within the hole-burst limit of the reorder unit
     - 29.50 us
   * - Queue map write to its application
     - 2 register stages, 900 cycles until a write to a queue applied in that cycle falls due, 1 cycle to its push and 926 cycles for the values made due by the writes of the 901 cycles before, at one write every 25 cycles from the register bus (7,303 cycles, 81.1 us, with all 256 queues pending)
     - 1,829 cycles, 20.3 us
   * - Timestamp tick
     - 16 core cycles
     - 0.178 us

Formats
-------

Byte order
~~~~~~~~~~

Every multi-byte word of the data path carries the first byte on the wire in its
least significant byte (``data[7:0]``). Multi-byte fields inside frames and in the
steering tag are in network (big-endian) order.

Receive and transmit FIFO word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFOs between the MACs and the core are 36 bits wide (``fifo_word_t``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - data
     - Up to four frame bytes, first byte in 7:0
   * - 32
     - start
     - First word of a frame
   * - 33
     - last
     - Last data word of a frame
   * - 35:34
     - count
     - Valid bytes less one, on the last word
   * - 33:32 both set
     - status
     - The word is the status word of the frame just ended

Every frame is followed by exactly one status word (``rx_status_t``). A FIFO that
is reset discards words up to the next start flag on the read side. A frame of
four bytes or fewer after FCS removal would look like a status word, so the MAC
drops it without a word. The MAC also drops a frame whole when the port is
disabled at its first byte, when the FIFO is held by a reset or the
configuration has not yet crossed after a receive reset at that byte, and when
its first word finds no room. Each of these frames is counted as a receive
discard. So is every frame whose first word is in the FIFO when a receive reset
empties it (interface specification, statistics counters).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - length
     - Bytes delivered, FCS excluded
   * - 11
     - fcs_error
     - FCS did not match
   * - 12
     - too_long
     - Frame reached the maximum frame length and was cut there
   * - 13
     - too_short
     - Fewer than 64 bytes including FCS
   * - 14
     - overflow
     - FIFO full, the rest of the frame was lost
   * - 15
     - phy_error
     - RX_ER during the frame
   * - 16
     - alignment_error
     - The SFD was nibble-shifted, its second nibble arriving in the low half of a byte
   * - 31:17
     - reserved
     - Zero

The transmit FIFO uses the same word without a status word. The worker MAC adds
preamble, pads the frame with zero bytes to 60 bytes and appends the FCS.

Maximum frame length
~~~~~~~~~~~~~~~~~~~~

The maximum frame length register counts bytes from the destination address to
the FCS inclusive, defaults to 1,600 and is clamped to 1,600. The MAC also
takes a value below 64 as 64. A frame is ended
with ``too_long`` at the first byte beyond the limit and the rest of it is not
stored. The MAC then delivers the first limit less 4 bytes and does not report
an FCS error for the frame. A frame is ``too_short`` below 64 bytes including
FCS and is delivered less its last 4 bytes. Both are bad frames.

Packet buffer word and cell chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet buffer holds 2,048 cells of eight 72-bit words. Word address
``{cell[10:0], word[2:0]}``. Bits 63:0 hold eight bytes, first byte in 7:0.

.. list-table:: Sideband bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 64
     - frame end
     - Last word of the stored frame
   * - 67:65
     - count
     - Valid bytes less one of the word, on the frame end word
   * - 68
     - segment end
     - Last word of a segment that is not the last of its datagram (always a full word)
   * - 71:69
     - reserved
     - Zero

The link of each cell to the next cell of its chain is kept in the link table of
the packet buffer unit and read back with every read of the cell's words. The
parser writes it when it appends a cell. The reassembly unit writes the links
that join the segments of a datagram.

A stored frame starts in word 0 of its first cell with the 8-byte steering tag.
The packet follows from word 1, starting ``start_offset`` bytes into it. Its
stored length is 8 plus the packet length. An unfragmented frame has start
offset 0 and a chain of ``ceil(length / 64)`` cells.

A reassembled datagram is a chain of segments, one for each fragment, joined in
offset order. Each segment was stored by the parser of its fragment's port in a
chain of its own, from the start of that chain, so every segment begins on a
word boundary that corresponds to a multiple of 8 bytes of the IP payload.

.. list-table:: Segment layout
   :header-rows: 1
   :widths: 28 36 36

   * - Fragment
     - Stored
     - Start offset
   * - First, session data
     - Word 0 left for the tag. From word 1 the whole IP payload (total length less IHL x 4), from the UDP header or the L2TPv3 session ID on.
     - Bytes from the IP payload start to the PPP payload (UDP and L2TP headers, or L2TPv3 session ID, cookie and sublayer, then 0xFF 0x03 if present and the protocol), 63 at most
   * - First, not session data
     - Word 0 left for the tag. From word 1 the pad of zero bytes, the frame from its Ethernet destination address through its IPv4 header and options (the header bytes), then its whole IP payload
     - The pad, ``(8 - header bytes mod 8) mod 8``, which puts the IP payload on a word boundary
   * - Later (offset above 0)
     - From word 0 of its first cell, its IP payload only
     - Not used

Ethernet padding is never stored. Every fragment but the last carries a multiple
of 8 bytes, so every segment but the last ends with a full word, which has bit
68 set. The rest of that segment's last cell is unused, and the datagram
continues in word 0 of the cell that the link of that cell names. The frame end
bit and the count are set on the last word of the last segment only. The chain
of a datagram therefore holds more cells than its length gives. The end report,
the window entry and the descriptor carry the cell count of the chain
(``chain_cells``, at most 32), and every free uses it. Every chain is freed
exactly once, as a request of first cell and chain cells.

The framer skips the start offset, takes the stored length less 8 bytes of
packet, and follows each segment end to the next linked cell. Each output byte
comes from one byte rotation by the start offset mod 8 with a carried word, which
is exact because every segment starts at an IP payload offset that is a multiple
of 8. An unfragmented frame (start offset 0, no segment end) leaves unchanged.

Steering tag
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:6
     - version, 1
   * - 0
     - 5:3
     - class
   * - 0
     - 2:1
     - encapsulation
   * - 0
     - 0
     - corrected-error flag, set by the framer
   * - 1
     - 7:0
     - queue
   * - 2, 3
     -
     - sequence number within the queue, byte 2 most significant
   * - 4, 5
     -
     - session index, byte 4 most significant
   * - 6
     - 7:6
     - access port
   * - 6
     - 5:0
     - PPP protocol code
   * - 7
     -
     - reserved, zero

.. list-table:: Classes
   :header-rows: 1

   * - Code
     - Class
     - Stored as
   * - 0
     - session data (PPP protocol below 0x8000)
     - tag and PPP payload
   * - 1
     - session control (PPP protocol 0x8000 and above)
     - tag and PPP payload
   * - 2
     - PPPoE discovery (EtherType 0x8863)
     - tag and whole frame
   * - 3
     - L2TP control (T bit set over UDP, whatever the version, or L2TPv3 session ID 0 over IP)
     - tag and whole frame
   * - 4
     - ARP (EtherType 0x0806)
     - tag and whole frame
   * - 5
     - other (any other EtherType, outer IPv6, IPv4 that is neither UDP to the L2TP port nor L2TPv3 on a port where it is enabled, L2TP over UDP with T clear and a version other than 2, L2TPv3 over IP outside the session prefix, a third VLAN tag)
     - tag and whole frame
   * - 6
     - outer IPv4 fragment of a UDP or L2TPv3 datagram that no reassembly takes, or a reassembled datagram that is not session data
     - tag and whole frame, or for a reassembled datagram tag, the first fragment's Ethernet, VLAN and IPv4 headers as received, and the whole IP payload
   * - 7
     - reserved
     -

.. list-table:: Encapsulation and protocol codes
   :header-rows: 1

   * - Encapsulation
     - Code
     - PPP protocol
     - Code
   * - none (exceptions)
     - 0
     - IPv4 0x0021
     - 1
   * - PPPoE
     - 1
     - IPv6 0x0057
     - 2
   * - L2TPv2
     - 2
     - LCP 0xC021
     - 3
   * - L2TPv3 over IP
     - 3
     - PAP 0xC023, CHAP 0xC223
     - 4, 5
   * -
     -
     - IPCP 0x8021, IPv6CP 0x8057
     - 6, 7
   * -
     -
     - any other
     - 63

Exception frames carry class, queue, sequence number and access port. Their
encapsulation, session index and protocol code are zero. The access port of a
reassembled datagram, session data or not, is the port of its completing
fragment. The IPv4 header of a reassembled class 6 datagram is that of its
first fragment, unchanged (MF set, the first fragment's total length), so the
host takes the datagram's length from the frame.

Output frame
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - worker destination address of the port (register)
   * - 6 to 11
     - worker source address of the port (register)
   * - 12, 13
     - steering EtherType (register, default 0x88B5)
   * - 14 to 21
     - steering tag with the corrected-error flag of the lookup
   * - 22 on
     - stored packet

For a PPPoE frame the tag replaces the 6-byte PPPoE header and the 2-byte PPP
protocol, and VLAN tags are removed, so the output frame is never longer than
the input frame.

Window entry and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window entry holds first cell (11 bits), stored length (11 bits), start
offset (6 bits), chain cells (6 bits), dropped and corrected flags, the 8-bit
tagging time in ticks of 16 core cycles and the state of its verdict and end
report. The window unit documents its exact layout. A descriptor
(``descriptor_t``) carries sequence number, queue, first cell, stored length,
start offset, chain cells, corrected flag and the 4-bit map epoch of its
release. An unfragmented frame carries start offset 0 and chain cells
``cell_count(length)``, or the cells that its chain holds when it was cut.

Session context
~~~~~~~~~~~~~~~

A context is four 36-bit SRAM words at address ``{1'b0, index[15:0], word[1:0]}``
(the upper half of the SRAM is unused). The 144-bit code word ``c`` is the
concatenation of words 3 to 0, word ``w`` holding ``c[36w+35:36w]``. Words 0 to 2
and bits 26:0 of word 3 hold the 135 data bits ``d[134:0]`` in order, and bits
35:27 of word 3 hold the nine check bits.

.. list-table::
   :header-rows: 1

   * - Data bits
     - Field
     - Written by
   * - 0
     - valid
     - host
   * - 2:1
     - encapsulation (1 PPPoE, 2 L2TPv2, 3 L2TPv3)
     - host
   * - 4:3
     - access port
     - host
   * - 11:5
     - flags, bit 5 is any-port (skip the access port check), others zero
     - host
   * - 107:12
     - key, 96 bits, key bit k in data bit 12 + k
     - host
   * - 123:108
     - frame count, wrapping
     - lookup
   * - 134:124
     - last-seen time in units of 2\ :sup:`20` core cycles, wrapping
     - lookup

Each key is a big-endian number, so the first byte of each field on the wire is
its most significant byte, and key bits not listed are zero.

.. list-table:: Context keys
   :header-rows: 1

   * - Encapsulation
     - Key bits
     - Field
   * - PPPoE
     - 47:0
     - client (source) MAC address
   * - L2TPv2
     - 47:16
     - LAC IPv4 source address
   * - L2TPv2
     - 15:0
     - tunnel ID
   * - L2TPv3
     - 95:64
     - LAC IPv4 source address
   * - L2TPv3
     - 63:0
     - cookie of 8 bytes, or a 4-byte cookie in bits 31:0 with bits 63:32 zero, or zero without a cookie

The code is a Hsiao (144,135) SECDED code. Check bit ``k`` is the even parity of
the data bits whose column has bit ``k`` set. The 135 data columns are the 84
nine-bit values of weight three in ascending numeric order, followed by the
first 51 values of weight five in ascending numeric order; check bit ``k`` has
the column ``1 << k``. A zero syndrome is no error. A syndrome equal to a column
names the bit to correct. Any other syndrome, which includes every even-weight
syndrome, is uncorrectable. The generator of the encoder and decoder tables is
``scripts/hsiao.py``.

A lookup passes when the context decodes without an uncorrectable error, valid is
set, the encapsulation matches, the access port matches or any-port is set, and
the 96-bit key matches. A failed lookup is counted once, as uncorrectable,
invalid or key mismatch in that order of precedence. A corrected error is
counted whatever the verdict. Every lookup except an uncorrectable one writes
word 3 back with the frame count incremented, the last-seen time and new check
bits, and a corrected error in words 0 to 2 is written back too. An
uncorrectable context is left as it is, so that it stays detectable.

Queue hash
~~~~~~~~~~

``x = index ^ seed``, ``queue = x[7:0] ^ x[15:8]``. The seed is the hash seed
register (default zero). Exception frames go to the exception queue register
(default 255) without hashing.

Outer-header parser
-------------------

The parser reads the frame bytes and the status word and works in this order.

#. Up to two VLAN tags (TPID 0x8100, 0x88A8 or 0x9100) are skipped.
#. EtherType 0x8864 is a PPPoE session frame. Version and type must be 0x11 and
   code 0x00. The session ID is the session index. The length field counts the
   PPP protocol and payload. A protocol field whose first byte is odd is
   compressed and the frame is dropped without a tag (PFC drop). The stored
   packet is the ``length - 2`` bytes after the protocol. Ethernet padding
   beyond it is discarded.
#. EtherType 0x0800 is IPv4. Version 4, IHL of at least 5 and a total length of at
   least IHL x 4 + 8 are required, or of at least IHL x 4 + 1 for a fragment with a
   non-zero offset, which has no UDP header. Protocol 17, or protocol 115 on a port
   with L2TPv3 enabled, with the MF flag set or a non-zero fragment offset is an
   outer fragment and follows the rules of Outer IPv4 fragments. Protocol 17 to the
   UDP destination port of the L2TP port register (default 1701) is L2TP. Protocol
   115 is L2TPv3 over IP (L2TPv3 over IP below) on a port with L2TPv3 enabled, and
   class 5 on any other port. Header and UDP checksums are not checked.
#. The L2TP header is the flags word (T 0x8000, L 0x4000, S 0x0800, O 0x0200,
   version in bits 3:0), the length if L, tunnel and session ID, Ns and Nr if S,
   and the offset size and that many pad bytes if O. The session ID is the
   session index. T set is class 3, whatever the version, so an L2TPv3 control
   message over UDP (flags 0xC803) is class 3. With T clear, a version other
   than 2 is class 5, L2TPv3 data over UDP among them. The L2TP length field is
   not used.
#. The PPP frame inside L2TP may start with address and control 0xFF 0x03, which
   are removed. A first byte 0xFF not followed by 0x03 is malformed. The protocol
   is two bytes, and a compressed protocol is a PFC drop. The stored packet runs
   to the end of the IPv4 total length.
#. EtherType 0x8863 is class 2, 0x0806 class 4, anything else class 5.

The header is parsed when the PPP protocol field of a session frame, or the
field that decides the class of an exception frame, has arrived. Tags are
granted in the order in which headers complete, so frames of one queue from
different ports are ordered by that time. A frame whose header ends before the
parse is complete, or whose header fields are inconsistent, is a malformed drop
without a tag. So is an IPv4 frame whose decision is taken from header bytes
that end beyond the IPv4 total length, whatever they hold, which can only be the
L2TP flags word or the PPP protocol. A compressed protocol is a PFC drop only
when its byte lies inside the IPv4 total length.
Exception frames are stored with every delivered byte, VLAN tags
and padding included, so their output frame is 22 bytes longer than the input
frame. Otherwise the parser asks for a tag once the header is parsed and before
it stores any byte. A frame with
a MAC error in its status word, or shorter than its PPPoE length or IPv4 total
length says, is tagged, and its end report is bad, so it consumes its sequence
number and leaves no output. A frame that starts while the parser is disabled, a
frame aborted by a flush or by a start word before its decision, and the frame
whose start word aborts another, are receive discards. A frame aborted after its
decision is counted as received. Every frame on the wire of an access port is
thus counted once, by the rule and the exceptions for resets that the interface
specification gives with the counters.

L2TPv3 over IP
~~~~~~~~~~~~~~

An access port takes L2TPv3 over IPv4 (IP protocol 115) from its LACs when its
L2TPv3 enable bit is set. The data header follows the IPv4 header and its
options directly.

.. list-table:: L2TPv3 data header
   :header-rows: 1

   * - Field
     - Bytes
     - Rule
   * - Session ID
     - 4
     - 0 is a control message. Otherwise bits 31:16 must equal the session prefix and bits 15:0 are the session index.
   * - Cookie
     - 0, 4 or 8
     - Length set per port. It is not checked by the parser and forms the lower 64 bits of the context key.
   * - L2-specific sublayer
     - 0 or 4
     - Present when set per port. Its sequence bits are skipped, because the card orders frames by its own tags.
   * - PPP frame
     - rest of the IPv4 payload
     - As inside L2TPv2: an optional 0xFF 0x03, the 2-byte protocol and the payload

The cookie length and the sublayer are not shown in the header, so every
L2TPv3 session of one access port must use the settings of that port's
``L2TPV3_CONTROL`` register. The data header names no pseudowire type either.
The servers therefore give every PPP session an ID whose upper half is the
card-wide ``L2TPV3_SESSION_PREFIX`` and whose lower half is the 16-bit session
index, unique across all three encapsulations, and they give every other
session (an Ethernet or HDLC pseudowire, for example) an ID outside the prefix.
The parser of a port with L2TPv3 enabled works in this order on a frame of
protocol 115 that is not an outer fragment.

#. Session ID 0 is class 3, stored whole. This test comes before the prefix
   test.
#. A session ID whose bits 31:16 differ from the prefix is class 5, stored
   whole, so a pseudowire of another type reaches the exception queue unchanged.
#. The cookie and the sublayer are skipped.
#. The PPP frame follows the L2TPv2 rules. 0xFF 0x03 are removed, 0xFF not
   followed by 0x03 is a malformed drop, a protocol whose first byte is odd is a
   PFC drop (a malformed drop where that byte lies beyond the IPv4 total
   length), and a header that ends beyond the IPv4 total length is a malformed
   drop, in that order. The stored packet runs from the byte after the protocol
   to the end of the IPv4 total length.
#. The frame is tagged with encapsulation 3, the session index, the protocol
   code and class 0 or 1 by the protocol. The key to the lookup is the IPv4
   source address and the cookie, laid out as the context key table gives. The
   queue hash is that of the other encapsulations.

The settings (enable, cookie length, sublayer and the prefix) are sampled when
a frame starts, so a frame in progress keeps the values it started with and a
write applies from the next frame of the port. An open reassembly is not
affected by a write. Its first fragment was parsed with the values at its own
start, and its later fragments carry no L2TPv3 header. A fragment of protocol
115 that starts while L2TPv3 is disabled is an IPv4 frame that is not UDP
(class 5) and sends no fragment request, so an L2TPv3 datagram whose missing
fragments arrive on a port where L2TPv3 has been disabled ends by its timer.

An L2TPv3 session frame counts in ``L2TP_FRAMES`` with the L2TPv2 session frames,
a control message and a frame outside the prefix in ``EXCEPTION_FRAMES``, and
a reassembled datagram in ``REASSEMBLED``, so the per-port sum of frame outcomes
is that of the interface specification.

.. list-table:: Frame lengths with L2TPv3 over IP
   :header-rows: 1

   * - Frame
     - Derivation
     - Bytes
   * - Unfragmented, 1,500-byte PPP payload, two VLAN tags, 8-byte cookie, sublayer, 0xFF 0x03
     - 14 + 8 + 20 + 4 + 8 + 4 + 2 + 2 + 1,500 + 4 FCS
     - 1,566
   * - The same with 32 bytes of IPv4 options
     - 1,566 + 32
     - 1,598, within the 1,600-byte frame limit
   * - The same with 36 bytes of IPv4 options
     - 1,566 + 36
     - 1,602, cut at the limit
   * - Longest stored L2TPv3 frame, shortest header at the 1,600-byte limit
     - 8 tag + 1,596 delivered - 14 - 20 - 4 - 2
     - 1,564, 25 cells
   * - Longest stored L2TPv2 frame, for comparison
     - 8 tag + 1,596 - 14 - 20 - 8 - 6 - 2
     - 1,554, 25 cells
   * - Longest stored PPPoE frame
     - 8 tag + 1,596 - 14 - 6 - 2
     - 1,582, 25 cells

PPPoE still gives the longest stored session frame, so L2TPv3 changes neither
the cells of a stored frame nor the packet buffer budget. At minimum
size an L2TPv3 frame with an 8-byte cookie, the sublayer and 0xFF 0x03 has a
54-byte header (Ethernet, IPv4, 16 bytes of L2TPv3 and 4 bytes of PPP), which
the parser must take within the 60.5 core cycles that a minimum-size frame lasts
on the wire of one port.

Ordering and ownership
----------------------

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Content
   * - TagRequest
     - parser to tagger
     - index, class, encapsulation, protocol code, key
   * - Grant or Refuse
     - tagger to parser
     - queue and sequence number, or refused because the queue has 64 entries outstanding
   * - Reserve
     - tagger to window
     - queue, sequence number, tagging time, and a good verdict for exception frames
   * - LookupRequest
     - tagger to lookup
     - queue, sequence number, index, encapsulation, port, key
   * - Verdict
     - lookup to window, and to every parser as a drop notice
     - queue, sequence number, drop, corrected
   * - EndReport
     - parser to window
     - queue, 16-bit sequence number, first cell, stored length, start offset, chain cells, bad
   * - Accepted or Stale
     - window to parser
     - answer to the end report
   * - FragmentRequest
     - parser to reassembly unit
     - key, offset, MF flag, payload length, and for a first fragment the session flag, start offset, header bytes and the tag request fields
   * - Answer
     - reassembly unit to parser
     - store as a segment of entry e, store whole (class 6), or discard
   * - SegmentReport
     - parser to reassembly unit
     - entry, first cell, last cell, cell count, bad, limit
   * - SegmentAnswer or HandOff
     - reassembly unit to parser
     - nothing more to do, or the completed datagram: first cell, stored length, start offset, chain cells, session flag and tag request fields
   * - DatagramResult
     - parser to reassembly unit
     - the handed-off datagram was granted its tag, or refused

The rules are these.

#. The parser writes no cell of a frame before its grant, except the segment of
   a fragment answered Store. On Refuse it discards the frame. A reassembled
   datagram is stored before its grant (see Outer IPv4 fragments), and on Refuse
   the parser frees its chain with its chain cells.
#. An entry is ready when a good verdict and a good end report have both
   arrived. It is dropped when either is bad.
#. Accepted passes ownership of the cell chain to the window. Stale, which is
   the answer when the entry was already released or its slot holds another
   sequence number, leaves the chain with the parser, which frees it.
#. A ready head entry is released to the descriptor queue of its worker port, and
   the framer owns the chain from then on. It frees the chain after reading it,
   or when it discards the descriptor for a stale epoch or for its port's share.
   Every free of a chain that has passed an end report carries its chain cells,
   and ``PORT_SHARE`` counts chain cells.
#. A dropped head entry is released at once. When its end report was accepted,
   the release frees the chain. Otherwise the later end report is answered Stale.
#. A head entry that is neither ready nor dropped and is older than the hole
   timeout, counted from tagging, is released as dropped with the same rule. It
   is counted as a hole timeout (counter 114), not as a dropped release
   (counter 113). A ready head entry is released whatever its age.
#. An end report and a release of the same entry in the same cycle: the release
   wins and the end report is Stale. A verdict for a released entry is ignored
   and counted as late.
#. A drop notice tells a parser still writing that frame to stop storing; its end
   report at the frame end is bad.
#. A host context write or read is issued only when no lookup is in flight in the
   SRAM pipeline, so every lookup sees either the whole old or the whole new
   context and no word 3 write built from old words lands after a new context.
#. The cells of a segment belong to the parser that stores it until the unit
   has taken its segment report, and then to the unit. The unit frees the
   reported segments of a dropped datagram, linked in offset order into one
   chain, with one free request of first cell and total cells. A segment
   reported for an entry that is already dropped is freed at its report with a
   request of its own. At completion the chain belongs to the parser of the
   completing fragment, which passes it to the window with an accepted end
   report as it does any frame.
#. Every fragment request gets exactly one answer, every Store answer exactly
   one segment report, every segment report exactly one segment answer and every
   hand-off exactly one datagram result.

Queue remap
~~~~~~~~~~~

A write to a queue map entry gives its queue a pending value, and a later
write replaces a value that is still pending. The card applies the values of
one queue at least 10 us apart and those of all queues at least 25 core cycles
apart, in the order in which they fall due (interface specification, Queue
map), so the host may write the map at any time. Applying a value holds that
queue, and no other, for eight cycles. A value that changes the port advances
the queue's 4-bit map epoch. Descriptors carry the epoch of their release, and a framer discards
and counts a descriptor whose epoch is no longer current. The epoch alone is
not enough. A frame that has already passed the old port's epoch check can
still be on its way (held by PAUSE or simply long), and after 16 remaps a
descriptor still waiting at the old port would find its epoch current again.
The remap therefore fences the queue in two phases.

#. The window records the old port's count of accepted descriptors. The check
   phase lasts until the old port's count of epoch-checked descriptors reaches
   it.
#. The window then records the old port's count of frames that passed the
   epoch check. The send phase lasts until the old port's count of transmitted
   frames reaches it.

While either phase lasts, released frames of the queue are discarded and
counted as fence discards. A remap of a queue whose fence is still live keeps
that fence. Descriptors tail-dropped at arrival enter neither count, because
they are never sent. The host procedure for the hash seed is to set tagger
pause, wait for the windows-empty status bit, write the seed and clear the
pause.

The Murphi model of the messages decided these points, which the model and the
RTL share.

#. A sequence number is never granted again while a message about its previous
   holder can still arrive. The 16-bit number guarantees this, because a
   message lives at most a frame time plus the lookup time plus the largest
   hole timeout.
#. Every lookup request gets exactly one verdict and every grant exactly one
   end report.
#. The verdict reaches the window and the drop notice reaches the parsers in
   the same cycle. A notice for a frame whose grant has not been taken, or that
   has ended, is ignored, and the frame is then released as dropped by its
   verdict.
#. A parser that finds no free cell never waits. It stops storing, keeps
   reading its receive FIFO and reports the frame bad. An end report may carry
   an empty chain, and freeing it frees nothing.
#. A late verdict changes no entry and stops no other frame.
#. A framer tail drop and a fence discard free the chain at once.

Outer IPv4 fragments
~~~~~~~~~~~~~~~~~~~~

An L2TPv2 or L2TPv3 datagram larger than the path MTU between the LAC and the
card arrives as two or more outer IPv4 fragments, and only the first carries the
L2TP and PPP headers. The fragments of one datagram can arrive in any order and
on different access ports, because the aggregation network usually hashes a
first fragment with its UDP ports and the later ones without them. A
reassembly unit in ``core_clk``, shared by the four parsers, joins them, so that
every frame of a subscriber reaches the subscriber's queue. The parser of each
fragment's port stores the fragment as a segment, a cell chain of its own, and
reports it to the unit. When the datagram is complete the unit links the
segments in offset order and hands the chain to the parser of the completing
fragment, which requests the tag. The datagram is therefore ordered with that
port's frames at the time of its completion, and its window wait does not
include the wire time of the frames between its fragments.

.. list-table:: Reassembly limits
   :header-rows: 1

   * - Quantity
     - Value
   * - Entries
     - 32. Entries 4p to 4p + 3 are access port p's own, entries 16 to 31 are shared.
   * - Segments of one datagram
     - 8
   * - Cells held by open reassemblies, per access port
     - ``REASSEMBLY_CELL_LIMIT``, 0 to 128, reset value 128 (four datagrams of 32 cells)
   * - Reassembly timeout, from the opening of the entry
     - 36 ticks of 256 core cycles, due 99.6 to 102.4 us after the opening
   * - Start offset of a session datagram
     - 63 bytes
   * - Longest reassembled datagram
     - the frame it would have been unfragmented may not exceed ``MAX_FRAME_LENGTH``

A fragment is an IPv4 frame with the MF flag set or a non-zero fragment offset.
Fragments of protocol 17, and of protocol 115 on a port whose L2TPv3 enable bit
is set when the fragment starts, take part in reassembly. A fragment of any
other protocol is class 5. A reassembly is keyed by the outer source address,
destination address, identification and protocol of its fragments. The
protocol is held as one bit, 17 or 115, so an L2TPv2 and an L2TPv3 datagram of
one LAC with equal identification stay apart. The parser decides on a fragment
with a non-zero offset once its IP header and options have arrived, and on a
first fragment at the decision point that the frame would have unfragmented.

Requests and answers
^^^^^^^^^^^^^^^^^^^^

At the decision of every fragment that takes part, the parser sends the unit a
fragment request and waits for the answer before it stores any byte of the
fragment. A first fragment that is a PFC drop or a malformed drop sends no
request and is dropped as an unfragmented frame is. A first fragment to the L2TP
port whose IP payload ends before the end of its L2TP flags word is one of
these, whatever the bytes after the payload hold.

.. list-table:: Fragment request
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Content
   * - key
     - source address, destination address, identification, protocol bit (1 for 115), 81 bits
   * - offset
     - fragment offset in units of 8 bytes
   * - more
     - MF flag
   * - payload length
     - IP total length less IHL x 4
   * - session
     - first fragment only. 1 when the fragment is session data (below), 0 otherwise.
   * - start offset
     - first fragment only. Session data: the bytes from the IP payload start to the PPP payload. Otherwise the pad, ``(8 - header bytes mod 8) mod 8``.
   * - header bytes
     - first fragment only. Ethernet, VLAN and IPv4 header bytes, options included.
   * - tag request fields
     - first fragment of session data only. Session index, key, class, encapsulation and protocol code, as the frame would request them unfragmented.

A first fragment is session data when its headers parse as a session frame of
class 0 or 1 (UDP to the L2TP port with an L2TPv2 data header, or L2TPv3 inside
the session prefix) and its start offset is at most 63 bytes. Every other first
fragment that takes part is not session data: an L2TP control message, UDP to
another port, L2TP over UDP with T clear and a version other than 2, L2TPv3 of
session ID 0 or outside the session prefix, a first L2TPv3 fragment whose IP
payload is shorter than its session ID, cookie, sublayer and four bytes of PPP
header, and a session frame whose start offset would exceed 63 (an L2TPv2
header with more than 37 bytes of offset padding). The length test on L2TPv3
comes before the PPP tests. It is made on lengths alone, because the payload of
every fragment but the last is a multiple of 8 bytes, and such a payload holds
the header with the two-byte PPP header exactly when it holds it with the
four-byte one.

.. list-table:: Answers
   :header-rows: 1
   :widths: 22 78

   * - Answer
     - The parser
   * - Store, entry e
     - stores the fragment as a segment (Packet buffer word and cell chain) and then sends exactly one segment report for entry e
   * - Whole
     - stores the fragment whole as an exception frame of class 6, as an unreassembled fragment
   * - Discard
     - takes the fragment and discards its bytes

Entries
^^^^^^^

An entry is free, open or dropped. The unit serves one job at a time, a
fragment request, a segment report or a timer expiry, and decides each on the
entry table as the previous job left it. Two fragments of a new datagram that
reach the unit in the same cycle therefore open one entry, and the second joins
it. The unit answers a request by these rules.

#. The key is compared with every open or dropped entry, whatever port opened
   it. A request that matches no entry opens one, whether it is a first or a
   later fragment and whether or not its datagram is session data. It takes the
   lowest-numbered free entry of its port's own four, or else the
   lowest-numbered free shared entry, or else the lowest-numbered dropped entry
   with no pending segment, the port's own before the shared ones, whether or
   not the timer of that entry has ended. When none is left the answer is Whole
   and no entry changes.
#. A request that matches a dropped entry is answered Discard and counts only
   as a fragment of its arrival port.
#. A request to an open entry, or one that opens an entry, drops the datagram
   and is answered Discard when the fragment overlaps or duplicates any segment
   already answered Store, pending or reported, also while that segment is
   still being stored on another port. The same holds when the fragment would
   be the ninth, when it has MF clear and the entry already knows another end,
   when it ends beyond the known end, when it has MF clear and ends before a
   segment already answered Store, when it has MF set and a payload that is not
   a multiple of 8 bytes, or when it has a non-zero offset and no payload. These
   are overlap drops.
#. It also drops the datagram and is answered Discard when the frame that the
   datagram would have been unfragmented must exceed ``MAX_FRAME_LENGTH`` as it
   is at the request: the end of the fragment or the furthest end already
   answered Store, whichever is larger, plus the header bytes of the first
   fragment, or 34 (the shortest Ethernet and IPv4 headers) while the first
   fragment has not been answered, plus 4 bytes of FCS. This is a limit
   drop. It keeps every segment of an entry within the longest datagram, so the
   reported cells of an entry never exceed 32.
#. Otherwise the answer is Store. The unit keeps the segment (offset, length,
   port) in offset order as pending until its report. The session flag, start
   offset, header bytes and tag request fields of the datagram are taken from
   the request of offset 0 alone, whichever fragment opened the entry. A
   parser's reports come in the order of its Store answers.

A request that opens an entry and fails rule 3 or 4 leaves the entry dropped,
so that the rest of the datagram is discarded. Every drop is counted once. A
dropped entry that is taken for a new datagram stops matching its old key.
Later fragments of the dropped datagram then open an entry of their own, which
ends at its timeout, as does a duplicate that arrives after its datagram has
completed. Both count as timeouts.

A segment report is taken by these rules.

#. A good report for an open entry makes its segment reported and adds its
   cells to ``held_cells`` of the reporting port.
#. A bad report for an open entry drops the datagram. The report is bad when
   the fragment had a MAC error in its status word, was shorter than its IP
   total length, was aborted by a flush or a start word, found no free cell, or
   was stopped by the cell limit (``limit`` set). The bad segment is not linked
   into the dropped chain and never enters ``held_cells``. It is freed with a
   free request of its own, as a segment reported for a dropped entry is.
#. A report for a dropped entry is answered without a hand-off, and its segment
   is freed with a free request of its own (first cell and count). A report
   with a count of 0 needs no request. When the timer dropped the entry after
   the segment was answered Store, the report counts
   ``REASSEMBLY_EXPIRED_FRAGMENTS``.
#. The report that leaves an open entry holding its first and last fragment,
   every segment answered Store reported, and segments that cover the IP payload
   without a gap completes the datagram. The unit then writes the link from the
   last cell of each segment to the first cell of the next, in offset order (at
   most seven links), and answers the report with the hand-off only after the
   packet buffer has taken the last of them. The hand-off names the first cell
   of the segment at offset 0. The entry is free from the answer on.

When a datagram is dropped while its entry is open, its reported segments are
linked in offset order as at a completion and freed with one free request
(first cell of the first segment, total cells). The unit issues that request
only after the packet buffer has taken the last link of the chain. A segment
still pending is freed at its report.

``held_cells`` of a port counts the cells of the good segments that the port
has reported for open entries. It rises in the cycle in which the answer to
the report is registered, so the parser never sees the answer before the
count. It falls by the cells of each segment as the walk of a completion or a
drop passes that segment, and has fallen by all of them by the cycle in which
the hand-off is registered. A bad report is answered before the walk of its
drop, so the count of every port falls within the 37 cycles of that job. A
limit check in that time can only stop a segment early, never let the port
hold more than its limit.

A dropped entry becomes free when its timer has ended and no segment is
pending, in whichever job makes the second of these true: the timer job, or
the report of its last pending segment. An entry that completes has no pending
segment, so it is free at once.

The timer of an entry counts ticks of a free-running counter of 256 core cycles
from the opening and is due at the 36th tick. A timer expiry is a job, served as
Answer latency gives, and acts on the entry as it is when it is served. An open
entry is then dropped by its timer, and is free in the same job when no segment
is pending. An open entry with a pending segment stays dropped until the report
of that segment frees the segment and the entry. Completion stops the timer, so
a complete datagram waiting for its tag (for example while ``tagger_pause`` is
set) is never dropped by it.

A core reset ends every entry without a count. Cells are not freed one by one,
because the free list is set up again. A receive reset of any port, a clock loss
among them, aborts only the fragment that the port's parser is receiving. A
request of that fragment that is still waiting gets its answer. After Store the
parser sends exactly one segment report, bad, and with a count of 0 when no
cell was stored, so the datagram is dropped whichever port opened the entry.
Fragments that the parser had decided before the reset are stored as usual, and
the other entries end by their own rules.

Storing, limit and hand-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The parser stores a segment as the segment layout of Packet buffer word and cell
chain gives, exactly its total length less IHL x 4 bytes of IP payload, so its
Ethernet padding is never stored. The cells of a segment are linked by the
parser as it appends them. At every cell that a segment takes, the parser checks

.. code-block:: none

   held_cells[p] + cells of this segment, the new one included > REASSEMBLY_CELL_LIMIT

and when it would pass, the segment stops storing and is reported bad with
``limit`` set. A parser that has sent a segment report takes no further frame
into its store side until the segment answer. A hand-off is therefore tagged
before every later frame of its port, and ``held_cells`` includes every segment
that the port has reported when the next segment checks the limit. The receive
side goes on meanwhile, and a parser holds at most five fragments answered
Store and not yet reported, the four of its start records and the one being
stored. A new limit applies from the next cell, and cells already held stay. A
limit of 0 drops every reassembly at the first cell of a segment.

After a hand-off the parser does for the datagram what it does for a frame. A
session datagram requests its tag with the tag request fields of its first
fragment, and any other datagram requests an exception tag of class 6. The
parser writes the tag word into word 0 of the first cell and, once the packet
buffer has taken that write, sends the end report with the first cell, stored
length, start offset and chain cells of the hand-off. A refusal frees the chain
(first cell, chain cells). The parser then sends one datagram result, granted or
refused, in the cycle in which the grant or the refusal arrives.

.. list-table:: Hand-off
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - first cell
     - first cell of the segment at offset 0
   * - stored length
     - session data: 8 + IP payload - start offset. Otherwise: 8 + header bytes + IP payload.
   * - start offset
     - that of the first fragment's request
   * - chain cells
     - sum of the segments' cell counts, 32 at most (Packet buffer budget)
   * - session, tag request fields
     - those of the first fragment's request

The tagger passes the port of the requesting parser to the lookup, so the
context's access port is compared with the port of the completing fragment. A
session whose datagrams can complete on a port other than that of its context,
as every session behind a link aggregation group can, must have the any-port
flag set.

Datagrams that are not session data
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A later fragment that arrives before the first opens an entry without knowing
whether its datagram is session data. A first fragment that is not session data
is therefore stored whole behind its pad and opens or joins an entry like any
first fragment. The completed datagram goes to the exception queue as one frame
of class 6: the tag, the first fragment's Ethernet, VLAN and IPv4 headers with
options as received, and the whole IP payload, with the pad as its start offset.
The host thus receives every completed datagram whole, session data or not. A
first fragment that is Whole, because no entry is left, keeps the class 6 of an
unreassembled fragment.

Answer latency
^^^^^^^^^^^^^^

Requests and segment reports are registered in the parser and again in the
unit. The unit takes them round robin over eight sources, the requests of
parsers 0 to 3 and then their segment reports, starting after the source
served last. A timer job that falls due is taken when no request or report
waits, or else after four parser jobs have been taken while it was due. After a
timer job no timer job is taken for three cycles, so that the registered due
flags show the entry just served, and parser jobs taken in those cycles count
toward the four.

A datagram result is not a job and is counted outside the job order, in the
cycle after it arrives, or one cycle later when a job counts a drop on the same
port in that cycle. It is therefore counted before the unit answers the next
request of that parser. The result is a pulse held in a one-entry register, and
without this order the parser could complete a second datagram and send a
second result while the first still waits.

A job that drops an open entry or completes it walks the entry's segments in
offset order, one segment a cycle, and offers the link from each reported
segment to the next. The packet buffer takes a link of the unit at least once
in any five consecutive cycles, so the walk waits at most four cycles a link.
The walk ends with one more cycle, in which the last link has been taken and
which sends the hand-off of a completion or pushes the free request of a drop
into the unit's free queue (Free paths). A bad segment report then pushes the
free request of its own segment in one more cycle. No other job is served from
the start of the walk to the last of these cycles.

.. list-table:: Jobs of the reassembly unit
   :header-rows: 1
   :widths: 52 28 20

   * - Job
     - Cycles
     - At most
   * - Request, answer in the cycle after
     - 6
     - 6
   * - Request that drops an open entry of s segments, l links
     - 6 + s + 1 + 4 l
     - 43
   * - Segment report, answer in the cycle after
     - 3
     - 3
   * - Segment report that completes a datagram of s segments, hand-off in the cycle after
     - 3 + s + 1 + 4 (s - 1)
     - 40
   * - Segment report that drops an open entry (bad), the bad segment not linked
     - 3 + s + 2 + 4 l
     - 37
   * - Segment report for a dropped entry
     - 3 + 1
     - 4
   * - Timer job, dropped entry
     - 3
     - 3
   * - Timer job, open entry
     - 3 + s + 1 + 4 l
     - 40

A request waits longest when a timer job of 40 cycles has just been taken and
each of the seven other sources holds its longest job, three requests of 43
cycles and four segment reports of 40. One more timer job of 40 cycles comes
after the first four of them. With one cycle to reach the unit's register, 39
cycles of the first timer job and the six cycles of its own job, the answer
follows its request by at most

.. code-block:: none

   1 + 39 + 3 x 43 + 4 x 40 + 40 + 6 = 375 cycles (4.17 us)

A job in service with a due timer job next gives the same figure.

While it waits, the parser's receive side goes on taking the fragment's words
into its receive ring, and the port's next frame starts only after the answer.
A port delivers at most one 4-byte word every 32 ns, 2.88 core
cycles, so even a receive side that stopped for the whole 375 cycles would
leave at most 131 words in the receive FIFO, of the 504 that it holds before
it cuts a frame. The waits do not add up. At line rate two fragments of one
port are at least 60.5 cycles apart, and the unit's work over time is at most
14 cycles a fragment (Unit rate), 56 cycles for one fragment of each of the
four ports. A wait of 375 cycles needs nine datagrams of eight segments
gathered at once, 72 fragments or 1,089 cycles of line rate, and the parser
takes its backlog back at 1.88 words a cycle, 131 words in 70 cycles.

A due entry waits at most for the job in service and four parser jobs, 43 + 4 x
43 = 215 cycles (2.4 us). Thirty-two entries that fall due in one tick are all
served within 32 x (40 + 4 x 43) = 6,784 cycles (75.4 us) when parser jobs of
the longest kind wait all the time, and within 32 x 40 = 1,280 cycles (14.2 us)
without fragment traffic.

Unit rate
^^^^^^^^^

Minimum-size fragments on all four ports bring one fragment every 15.1 core
cycles. A minimum-size fragment is a 64-byte frame with a 24-byte IP payload
(26 for the last), so a datagram of eight such fragments carries at most 194
bytes. The unit's work for a datagram is counted per fragment: request and
answer, segment report, and its share of the walk with its link writes, the
hand-off or the free request, and the timer job. Each link is taken at the
longest wait that the packet buffer allows.

.. list-table:: Unit cycles of a datagram of eight fragments
   :header-rows: 1
   :widths: 50 25 25

   * - Work
     - Completed
     - Dropped by its timer
   * - Eight requests and answers
     - 48
     - 48
   * - Eight segment reports and answers
     - 24
     - 24
   * - Walk of eight segments and its last cycle
     - 9
     - 9
   * - Waits of seven links
     - 28
     - 28
   * - Hand-off or free request
     - in the last cycle of the walk
     - in the last cycle of the walk
   * - Timer job without the walk
     - none
     - 3
   * - Datagram result
     - 0
     - none
   * - Total
     - 109
     - 112
   * - Per fragment
     - 13.6
     - 14.0

A datagram of n fragments needs 14n - 3 cycles when completed and 14n when its
timer drops it. A datagram dropped at a bad report costs at most as much as one
dropped by its timer, one dropped at a request less per fragment, and a
discarded fragment costs a request of 6 cycles. At most 14 of the 15.1 cycles
of a fragment are used, which leaves 1.1 cycles (7 %) for bursts. With links
taken at once the walk needs no waits, and a datagram takes at most 10.5 cycles
a fragment.

Counters
^^^^^^^^

The counters are listed in the interface specification. The unit counts every
reassembly counter, and the parsers count none of them. A fragment answered
Store or Discard counts ``REASSEMBLY_FRAGMENTS`` on the port where it arrived,
and it takes the place of ``PPPOE_FRAMES``, ``L2TP_FRAMES``,
``EXCEPTION_FRAMES``, ``PFC_DROPS``, ``MALFORMED_DROPS`` and ``REFUSED`` for
that frame in the sum of frame outcomes that ``RX_FRAMES`` counts. A fragment
answered Whole counts ``EXCEPTION_FRAMES`` and ``FRAGMENTS`` like any class 6
frame. A datagram counts ``REASSEMBLED`` on the port of completion when it is
granted its tag, and neither ``L2TP_FRAMES`` nor ``EXCEPTION_FRAMES``. A refused
datagram counts ``REASSEMBLY_DROPS`` on that port and not ``REFUSED``. Every
other drop counts ``REASSEMBLY_DROPS`` once, on the port of the request or
report that caused it, or for a timer drop on the port that opened the entry.
A fragment counted in ``REASSEMBLY_EXPIRED_FRAGMENTS`` has been answered Store,
so it is part of ``REASSEMBLY_FRAGMENTS`` and the counter is not a term of that
sum.

Outcomes
^^^^^^^^

.. list-table:: Outcome of each fragment case
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two to eight fragments, in any order, on one or several ports, with or without other frames between them
     - One frame delivered, tagged at the completing fragment on its port, ``REASSEMBLED`` on that port
   * - Later fragments first, on one port or several
     - The first of them opens the entry, and the datagram is joined at its last segment report
   * - First fragments on one port and later ones on another, more datagrams ahead than a port has own entries
     - Every datagram joined while shared entries are left (up to 20 open entries for one port)
   * - A fragment when no own or shared entry is free and no dropped entry without a pending segment is left
     - Whole, class 6 (``FRAGMENTS``)
   * - A first fragment that is not session data, in any position
     - The datagram delivered whole to the exception queue as class 6, ``REASSEMBLED``
   * - An overlapping or duplicate fragment, a ninth fragment, a second last fragment with another end, a fragment beyond the known end, a payload not a multiple of 8 bytes with MF set
     - Dropped at that fragment (``REASSEMBLY_OVERLAP_DROPS``), its reported segments freed, the rest of the datagram discarded until the timer ends
   * - A datagram whose unfragmented frame would exceed ``MAX_FRAME_LENGTH``
     - Dropped at the first fragment that shows it (``REASSEMBLY_LIMIT_DROPS``)
   * - A segment cell beyond the port's ``REASSEMBLY_CELL_LIMIT``
     - The datagram of that segment dropped at its report (``REASSEMBLY_LIMIT_DROPS``)
   * - Four interleaved full-size datagrams on one port at the reset value of ``REASSEMBLY_CELL_LIMIT``
     - Four frames delivered, ``REASSEMBLED``
   * - No completion within the timeout
     - Dropped by the timer (``REASSEMBLY_TIMEOUTS``, ``REASSEMBLY_DROPS`` on the opening port). A fragment of it that arrives once the entry is free or taken opens a new entry, which times out in turn.
   * - A fragment answered Store whose entry the timer drops while the segment is stored
     - The segment freed at its report (``REASSEMBLY_EXPIRED_FRAGMENTS``)
   * - A bad or flushed fragment, or a fragment that finds no free cell
     - Dropped at its report (``REASSEMBLY_DROPS`` on its port, and ``NO_CELL_DROPS`` for no cell)
   * - A refused tag
     - The parser frees the chain (``REASSEMBLY_DROPS`` on the port of completion)
   * - A duplicate fragment after its datagram completed
     - Opens an entry of its own, which times out
   * - A PFC or malformed first fragment
     - Dropped as unfragmented. Its later fragments open an entry that times out.
   * - Receive reset of any port inside a fragment answered Store
     - That datagram dropped as a bad fragment, whatever port opened it. Every other entry goes on.
   * - Core reset
     - Every entry ends, the counters are cleared

Fragments of one datagram are joined across ports and in any order. A datagram
is lost when more than eight fragments carry it, when its unfragmented frame
would exceed ``MAX_FRAME_LENGTH``, when it does not complete within the
timeout, or when no entry is left for its first arriving fragment, in which
case that fragment and each later one that finds no entry reach the exception
queue as class 6. A port holds at most ``REASSEMBLY_CELL_LIMIT`` cells of open
reassemblies, so at the reset value four full-size datagrams of 32 cells can be
open on one port at once, and a lower limit drops the datagram whose segment
would pass it. Session data whose start offset exceeds 63 bytes reaches the host
whole as class 6. Incomplete reassemblies still expire while ``tagger_pause`` is
set, so a hash seed change that lasts longer than the timeout loses the
datagrams that are incomplete at its start.

Packet buffer budget
~~~~~~~~~~~~~~~~~~~~

The 2,048 cells of the packet buffer are held by the descriptor queues of the
worker ports, by the frames between tagging and release, and by the open
reassemblies of the access ports. The descriptor queue of a worker port holds at
most ``PORT_SHARE`` cells and the reassemblies of an access port at most
``REASSEMBLY_CELL_LIMIT`` cells.

A reassembled datagram holds the most cells. Its IP payload is at most
``MAX_FRAME_LENGTH`` less 4 FCS bytes and the header bytes, 1,600 - 4 - 34 =
1,562 bytes. Its chain holds the 8-byte tag word and, when it is not session
data, the pad and the header bytes, which with the IP payload make at most
1,596 + 7 = 1,603 bytes. Each segment starts a cell of its own. Every segment
but the last holds a multiple of 8 bytes, the tag word of the first counted, so
its last cell leaves at most 56 bytes unused, and the last segment leaves at
most 63.

.. list-table:: Cells of a full-size datagram in eight segments
   :header-rows: 1

   * - Datagram
     - Bytes with the unused ends of the cells
     - Cells
   * - Session data
     - 8 + 1,562 + 7 x 56 + 63 = 2,025
     - 31 (32 cells are 2,048 bytes)
   * - Not session data
     - 8 + 1,603 + 7 x 56 + 63 = 2,066
     - 32 (33 cells are 2,112 bytes)

The limit drop of Outer IPv4 fragments keeps every segment of an entry within
these bytes, so the reported segments of a dropped entry also hold 32 cells at
most, and every free request carries at most 32 cells.

The frames in the windows were tagged at most 30 us before, which is the window
wait bound. A frame of f bytes on the wire, FCS included, stores at most f + 11
bytes (8 tag bytes, up to 7 pad bytes of a first fragment that is not session
data, and f - 4 delivered bytes), so ``ceil((f + 11) / 64)`` cells in (f + 20) x
8 ns. A minimum-size frame is the worst case at 2 cells in 672 ns, and so is
already a minimum-size exception frame of 68 stored bytes. A 118-byte frame
takes 3 cells in 1,104 ns, and every longer frame fewer cells per wire time. A
port at line rate decides at most 45 frames in 30 us (30 / 0.672 = 44.6), so
the cells taken in any 30 us are at most

.. code-block:: none

   W = 4 ports x 45 frames x 2 cells = 360

An unfragmented frame takes its cells after its tag, so the cells of unfragmented
frames in the windows are part of W. A reassembled datagram takes its cells
before its tag, as segments that count against the limits of the ports that
stored them until its completion, and its tag follows the completion. Every
cell that a window frame or an open reassembly holds at a time t was therefore
either taken after t - 30 us, or held at t - 30 us by an open reassembly. The
windows and the open reassemblies together hold at most W + 4 x
``REASSEMBLY_CELL_LIMIT`` cells, because a datagram's cells move from the
reassembly limits to the window at its completion. A completed datagram waits
for its tag only behind the tagger's arbitration, or while ``tagger_pause`` is
set, when no frame is tagged and the windows empty, and at most one datagram a
parser waits. No frame can find the free list empty while

.. code-block:: none

   4 x PORT_SHARE + 360 + 4 x REASSEMBLY_CELL_LIMIT <= 2,048
   PORT_SHARE + REASSEMBLY_CELL_LIMIT <= 422

One access port commonly carries several LACs behind a switch. A LAC whose path
MTU is 1,500 bytes fragments every full-size L2TP frame, and the fragments of its
datagrams interleave with those of the other LACs. ``REASSEMBLY_CELL_LIMIT``
therefore resets to 128, four datagrams of 32 cells, the most that a port's own
four entries can hold. The rule then allows ``PORT_SHARE`` up to 294, its reset
value, and the budget is full at reset.

.. list-table:: Packet buffer budget at the reset values
   :header-rows: 1

   * - User
     - Cells
   * - Descriptor queues of four worker ports at ``PORT_SHARE``
     - 4 x 294 = 1,176
   * - Frames tagged in the last 30 us at line rate, minimum-size frames of 2 cells
     - 360
   * - Open reassemblies of four access ports at ``REASSEMBLY_CELL_LIMIT``
     - 4 x 128 = 512
   * - Total
     - 2,048 of 2,048

The card does not enforce the rule, so that a host can give the descriptor
queues more room where fragments are rare. When the two registers are set beyond
it, the free list can run empty and the card then drops frames, but it does not
stall and loses no cell. A frame that waits 32 cycles for a cell is cut, reported
bad and counted as ``NO_CELL_DROPS``. A fragment that finds no cell is reported
bad, which drops its datagram (``REASSEMBLY_DROPS`` and ``NO_CELL_DROPS``). No
unit waits longer than that for a cell, and every holder gives its cells back
without needing another cell: the framer when it sends or tail-drops a frame,
the window at the release, the parser when a datagram's end report is answered
stale or its tag refused, and the reassembly unit when a datagram is dropped,
at the latest at its timeout.

Free paths
~~~~~~~~~~

Every chain is freed exactly once, by its owner at that time.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Requester
     - Frees
     - Waiting requests
   * - Parser p (requester p)
     - a chain whose end report was answered Stale, a refused datagram
     - one, in the free request register
   * - Framer w (requester 4 + w)
     - a sent frame, a tail drop, a stale epoch
     - the sent frame, and tail drops in a FIFO of 512
   * - Windows (requester 8)
     - a dropped or hole release whose end report was accepted, a fence discard
     - FIFO of 2,048
   * - Reassembly unit (requester 9)
     - the reported segments of a dropped datagram, linked, each bad segment, and each segment reported for a dropped entry
     - free queue of 64

The packet buffer takes one request from each requester's slot in turn and
walks its chain one cell every second cycle. A request holds at most 32 cells,
so its walk takes at most 2 x 32 + 2 = 66 cycles, and the slot of any requester
is taken within the walk in progress and those of the nine other requesters,
10 x 66 = 660 cycles (7.3 us). The walk frees 45 M cells/s, against at most
11.9 M cells/s that the four ports can store (2 cells in 672 ns each).

The window's FIFO cannot fill, because every queued request holds at least one
of the 2,048 cells and a chain of no cells is not queued. The unit's free queue
must hold the requests of every entry dropped at once and of the segments
pending in them. Thirty-two entries that fall due in one tick give one request
each, because their reported segments are linked first, where one request a
segment would give 32 x 8 = 256. The four parsers hold at most 20 fragments
answered Store and not yet reported (Storing, limit and hand-off), and each
gives at most one request of its own at its report, bad or for a dropped entry.
That is 32 + 20 = 52 requests, which the queue of 64 holds while the packet buffer takes
none of them. A job that must push a free request waits while the queue is
full, so no request is lost. The cells of a dropped datagram leave the port
limits at the drop and wait for the walk outside the budget, as the cells of
every free path do. The walk's rate, 3.8 times the rate at which the ports can
store, keeps that wait short.

Unit interfaces
---------------

The units are connected in ``card_core`` and their ports use the types of
``steer_pkg``. A ``valid`` and ``ready`` pair transfers one item in a cycle in
which both are high. A ``valid`` without a ``ready`` is accepted in the cycle it
is high, and the receiver must always take it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Handshake
     - Notes
   * - MAC receive FIFO to parser (``word``)
     - valid, ready
     - ``flush`` is high while the read side of the receive FIFO is held by a FIFO reset (after a clock loss, a receive reset or a core reset). ``clock_lost`` pulses once per loss.
   * - Parser to tagger (``tag_request``)
     - valid, ready
     - One request outstanding per parser
   * - Tagger to parsers (``grant``)
     - valid per parser
     - Shared payload, one parser at a time
   * - Tagger to lookup (``lookup_request``)
     - valid, ready
     -
   * - Lookup to window and parsers (``verdict``)
     - valid
     - At most one per cycle, always taken
   * - Parser to window (``end_report``)
     - valid, ready
     - The answer follows later as ``end_answer_valid`` for that parser with the shared ``end_accepted``
   * - Parser to packet buffer (``write``)
     - valid, ready
     -
   * - Packet buffer to parser (``alloc_cell``)
     - valid, take
     - A parser takes a free cell by pulsing ``alloc_take`` while ``alloc_valid`` is high
   * - Parser to packet buffer (``link_cell``, ``link_next``)
     - valid
     - Records the chain link, always taken
   * - Reassembly unit to packet buffer (``link_cell``, ``link_next``)
     - valid, ready
     - Joins two segments. ``link_ready`` is high at least once in any five consecutive cycles, and a link taken is in both link tables before any read or free walk of its chain starts.
   * - Parser to reassembly unit (``fragment_request`` at the parser, ``request`` at the unit)
     - valid, ready
     - ``fragment_request_t``, registered at both ends. One request outstanding per parser.
   * - Reassembly unit to parsers (``answer`` at the unit, ``fragment_answer`` at the parser)
     - valid per parser
     - ``fragment_answer_t``, shared payload, one parser at a time
   * - Parser to reassembly unit (``segment``)
     - valid, ready
     - ``segment_report_t``, registered at both ends. One report outstanding per parser, and no further frame stored before its answer.
   * - Reassembly unit to parsers (``handoff``, ``handoff_complete``)
     - ``segment_answer_valid`` per parser
     - The answer to a segment report, shared payload. With ``handoff_complete`` set, ``handoff`` (``handoff_t``) names the completed datagram.
   * - Parser to reassembly unit (``result_valid``, ``result_refused``)
     - valid
     - One-cycle pulse per hand-off, always taken
   * - Reassembly unit to parsers (``held_cells``)
     - level
     - Cells that each port has reported into open entries
   * - Reassembly unit to statistics (``events``)
     - level
     - Seven event bits per port (``RE_*`` of ``steer_pkg``), at most one of each bit a cycle
   * - Framer to packet buffer (``read_addr``)
     - valid, ready
     - ``read_data`` and ``read_link`` return with ``read_data_valid`` for that framer, in request order
   * - Parsers, framers, windows and reassembly unit to free list (``free_request``)
     - valid, ready
     - Ten requesters, parsers 0 to 3, framers 4 to 7, windows 8, reassembly unit 9
   * - Window to framers (``descriptor``)
     - valid per port
     - Always taken. The framer tail-drops and frees what is over its share.
   * - Window to framers (``epoch_value``)
     - valid
     - Broadcast of a queue's new epoch
   * - Framer to worker MAC (``word``)
     - valid, ready
     - Transmit FIFO write side in ``core_clk``
   * - Framer and worker MAC to window (``accepted_count``, ``checked_count``, ``passed_count``, ``sent_count``)
     - level
     - 16-bit wrapping counts of descriptors taken into the framer's queue, descriptors epoch-checked, frames past the epoch check and frames fully sent, in ``core_clk``
