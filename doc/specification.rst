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
   * - Cells in flight for 30 us at line rate
     - 5.95 Mpps x 30 us x 1 cell, or 500 MB/s x 30 us / 64 bytes
     - 179 to 235 (340 with partly filled cells)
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
     - Frame ended on half a byte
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
``{cell[10:0], word[2:0]}``. Bits 63:0 hold eight bytes, first byte in 7:0. The
eight sideband bits carry the frame end (bit 64, set on the last word of the
frame) and the valid byte count less one of that word (bits 67:65). Bits 71:68
are zero. The link of each cell to the next cell of its chain is kept in the
link table of the packet buffer unit, written by the parser when it appends a
cell and read back with every read of the cell's words.

A stored frame starts in word 0 of its first cell with the 8-byte steering tag,
followed by the inner packet. Its stored length is 8 plus the packet length and
its chain has ``ceil(length / 64)`` cells. Every chain is freed exactly once, as
a request of first cell and cell count.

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
     - outer IPv4 fragment of a UDP or L2TPv3 datagram that is not reassembled
     - tag and whole frame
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
encapsulation, session index and protocol code are zero.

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

A window entry holds first cell (11 bits), stored length (11 bits), dropped and
corrected flags, the 8-bit tagging time in ticks of 16 core cycles and the state
of its verdict and end report. The window unit documents its exact layout. A
descriptor (``descriptor_t``) carries sequence number, queue, first cell,
stored length, corrected flag and the 4-bit map epoch of its release.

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
   code 0x00. The length field counts the PPP protocol and payload. A protocol
   field whose first byte is odd is compressed and the frame is dropped without a
   tag (PFC drop). The stored packet is the ``length - 2`` bytes after the
   protocol. Ethernet padding beyond it is discarded.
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
   and the offset size and that many pad bytes if O. T set is class 3, whatever
   the version, so an L2TPv3 control message over UDP (flags 0xC803) is class 3.
   With T clear, a version other than 2 is class 5, L2TPv3 data over UDP among
   them. The L2TP length field is not used.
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
without a tag. Exception frames are stored with every delivered byte, VLAN tags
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
   PFC drop, and a header that ends beyond the IPv4 total length is a malformed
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
(class 5), so disabling L2TPv3 leaves the port's open L2TPv3 reassemblies to
their timer.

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

PPPoE still gives the longest stored frame, so the cells of a stored frame, the
reassembly cell limit and the packet buffer budget are unchanged. At minimum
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
     - queue, 16-bit sequence number, first cell, stored length, bad
   * - Accepted or Stale
     - window to parser
     - answer to the end report

The rules are these.

#. The parser writes no cell of a frame that is not taken by a reassembly before
   its grant. On Refuse it discards the frame. A reassembled datagram is stored
   before its grant (see Outer IPv4 fragments), and on Refuse the parser frees its
   chain.
#. An entry is ready when a good verdict and a good end report have both
   arrived. It is dropped when either is bad.
#. Accepted passes ownership of the cell chain to the window. Stale, which is
   the answer when the entry was already released or its slot holds another
   sequence number, leaves the chain with the parser, which frees it.
#. A ready head entry is released to the descriptor queue of its worker port, and
   the framer owns the chain from then on. It frees the chain after reading it,
   or when it discards the descriptor for a stale epoch or for its port's share.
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
L2TP and PPP headers. Each parser reassembles such datagrams itself, so that every frame
of a subscriber reaches the subscriber's queue. A reassembled datagram takes its
tag only when its last fragment has been stored, so it is ordered with the
port's other frames by that time, and its window wait does not include the wire
time of the frames between its fragments.

.. list-table:: Reassembly limits, per access port
   :header-rows: 1

   * - Quantity
     - Value
   * - Open reassemblies
     - 4
   * - Cells held by open reassemblies
     - ``REASSEMBLY_CELL_LIMIT``, 0 to 100, reset value 100 (four datagrams of 25 cells)
   * - Reassembly timeout, from the decision on the first fragment
     - 36 ticks of 256 core cycles, so it expires 99.6 to 102.4 us after the first fragment
   * - Longest reassembled datagram
     - the frame it would have been unfragmented may not exceed ``MAX_FRAME_LENGTH``

A fragment is an IPv4 frame with the MF flag set or a non-zero fragment offset.
Fragments of protocol 17, and of protocol 115 on a port whose L2TPv3 enable bit is
set when the fragment starts, take part in reassembly. An open reassembly is
keyed by the outer source address, destination address, identification and
protocol of such fragments. The protocol is held as one bit, 17 or 115, so an
L2TPv2 and an L2TPv3 datagram of one LAC with equal identification stay apart.
A fragment of any other protocol never matches a reassembly and is class 5.
The parser decides on a fragment with a non-zero offset once its IP header and
options have arrived, and on a first fragment at the decision point that the
frame would have unfragmented.

#. A first fragment (offset 0, MF set) of UDP to the L2TP port, or of L2TPv3
   inside the session prefix, whose L2TP and PPP headers parse as a session data
   or control frame (class 0 or 1) opens a
   reassembly when one of the port's four entries is free, or else in place of the
   lowest-numbered entry of a dropped reassembly. The parser keeps the tag request
   fields of the first fragment (session index, key, class, protocol code), writes
   no tag, and stores the packet from word 1 of a new chain's first cell, leaving
   word 0 for the tag. The packet is the bytes after the PPP protocol, as for an
   unfragmented frame. The first fragment is checked by rule 4 as a later fragment
   is.
#. A later fragment whose key matches an open reassembly and whose offset times
   8 equals the IP payload bytes received so far is appended. Exactly its total
   length less IHL x 4 bytes are appended, so its Ethernet and IP headers, options
   and Ethernet padding are not stored. The bytes of a partly filled 64-bit word
   at the end of a fragment are kept with the reassembly and written again, whole,
   with the first bytes of the next fragment.
#. When a fragment with MF clear completes the datagram, the parser requests the
   tag with the fields of the first fragment. On the grant it writes the tag into
   word 0 of the first cell and, once the packet buffer has taken that write,
   sends the end report with the first cell and the stored length of the whole
   datagram (8 plus the packet bytes up to the end of the last fragment's IP total
   length). From then on the datagram is an ordinary frame of the window. A
   refusal frees the chain.
#. An open reassembly is dropped, its cells freed by the parser and counted once,
   when its timer expires before the last fragment (``REASSEMBLY_TIMEOUTS``); when
   a matching fragment has another offset (a gap, an overlap, a duplicate or
   reverse order) or a fragment other than the last carries a payload that is not
   a multiple of 8 bytes (``REASSEMBLY_ORDER_DROPS``); when its next cell would
   pass the port's cell limit, or when the frame it would have been unfragmented
   (the first fragment's Ethernet, VLAN and IP headers, the whole IP payload and 4
   FCS bytes) would exceed ``MAX_FRAME_LENGTH`` as it is at the fragment's decision
   (``REASSEMBLY_LIMIT_DROPS``); when a fragment is bad (a MAC error in its status
   word, shorter than its IP total length, aborted by a flush or a start word
   inside it); when a fragment finds no free cell (``NO_CELL_DROPS`` as well); and
   when the datagram's tag is refused. Every drop counts ``REASSEMBLY_DROPS``.
#. A dropped reassembly keeps its entry, without cells, until a matching
   fragment with MF clear or its timer ends it, or a new first fragment takes its
   entry. Matching fragments in between are taken and discarded, so the rest of a
   dropped datagram never reaches the exception queue. A fragment with MF clear
   that causes an order drop ends the entry at once. The timer of a dropped entry
   counts nothing.
#. Every other UDP or L2TPv3 fragment is an exception frame of class 6, stored
   whole: a fragment that matches no open reassembly (a duplicate last fragment
   after the datagram completed is one), a first fragment when all four entries
   hold open reassemblies, a first fragment that is not UDP to the L2TP port or
   whose L2TP header is of class 3 or 5, a first L2TPv3 fragment of session ID 0
   or outside the session prefix, and a first L2TPv3 fragment inside the prefix
   whose IP payload (total length less IHL x 4) is shorter than its session ID,
   cookie and sublayer and four bytes of PPP header. The last test comes before
   the PPP tests. It is made on lengths alone, because the payload of every
   fragment but the last is a multiple of 8 bytes, and such a payload holds the
   header with the two-byte PPP header exactly when it holds it with the
   four-byte one. The host receives these but cannot always
   rebuild the datagram. When the last fragment arrives before the first, the last
   is class 6 and the first opens a reassembly that times out. A first fragment
   that is a PFC drop, or a malformed drop because it ends before its PPP protocol
   or its PPP frame starts with 0xFF not followed by 0x03, is dropped as an
   unfragmented frame is, and its later fragments are class 6. These rules are
   the same for L2TPv2 and L2TPv3 fragments.
#. The timer counts ticks of a free-running counter of 256 core cycles and stops
   when the last fragment has been taken, so a complete datagram waiting for its
   tag (for example while ``tagger_pause`` is set) is never dropped by the timer. A
   fragment that has been taken is always stored whole. An entry whose timer runs
   out while one of its fragments is being stored expires when that fragment has
   been stored. A fragment decided in the very cycle in which the timer ends its
   open reassembly is taken and discarded, because the reassembly's cells are
   freed first. It is counted in ``REASSEMBLY_EXPIRED_FRAGMENTS`` (counter 124).
   The same fragment decided one cycle earlier is stored, and one cycle later it
   is class 6.
#. A core reset ends every reassembly without a count. Cells are not freed one by
   one, because the free list is set up again. A receive clock loss drops only the
   reassembly of a fragment in progress, which is aborted by the flush. The others
   end by their own rules.

Cells of a reassembly are owned by the parser from the first write until the
end report of the datagram is answered, and they count against the port's
``REASSEMBLY_CELL_LIMIT`` until then. The limit is checked at every cell that a
reassembly takes, so a new value applies from the next take, and cells already
held stay. A limit of 0 drops every reassembly at its first cell. The store side
of the parser handles a datagram's tag request, tag word and end report as it
handles any frame, while the receive side goes on up to four frames ahead.
Incomplete reassemblies still expire while ``tagger_pause`` is set, so a hash
seed change that lasts longer than the timeout loses the datagrams that are
incomplete at its start.

The counters are listed in the interface specification. ``REASSEMBLY_FRAGMENTS``
counts every fragment taken by an open or dropped reassembly, and it takes the
place of ``PPPOE_FRAMES``, ``L2TP_FRAMES``, ``EXCEPTION_FRAMES`` (of which
``FRAGMENTS`` is a part), ``PFC_DROPS``, ``MALFORMED_DROPS`` and ``REFUSED`` for
those frames in the sum of frame outcomes that ``RX_FRAMES`` counts. A
reassembled datagram counts ``REASSEMBLED`` and not ``L2TP_FRAMES``. A refused
datagram counts ``REASSEMBLY_DROPS`` and not ``REFUSED``. A fragment counted in
``REASSEMBLY_EXPIRED_FRAGMENTS`` has been taken, so it is part of
``REASSEMBLY_FRAGMENTS`` as ``FRAGMENTS`` is part of ``EXCEPTION_FRAMES``, and the
counter is not a term of that sum.

.. list-table:: Outcome of each fragment case
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or three fragments in order, with or without other frames between them
     - One frame delivered, tagged at the last fragment, ``REASSEMBLED``
   * - Last fragment before the first
     - The last is class 6 and delivered to the exception queue, the first times
       out (``REASSEMBLY_TIMEOUTS``)
   * - A missing, duplicate or overlapping fragment
     - Dropped at the fragment with the wrong offset (``REASSEMBLY_ORDER_DROPS``),
       the rest of the datagram taken and discarded
   * - A first fragment while four reassemblies are open
     - Class 6
   * - A reassembly cell beyond the port's ``REASSEMBLY_CELL_LIMIT``
     - The reassembly that needs it is dropped (``REASSEMBLY_LIMIT_DROPS``)
   * - Four interleaved datagrams of full size at the reset value of ``REASSEMBLY_CELL_LIMIT``
     - Four frames delivered, ``REASSEMBLED``
   * - A fragment decided in the cycle in which its reassembly expires
     - Taken and discarded, the reassembly dropped (``REASSEMBLY_TIMEOUTS``,
       ``REASSEMBLY_EXPIRED_FRAGMENTS``)
   * - A datagram whose unfragmented frame exceeds ``MAX_FRAME_LENGTH``
     - Dropped at the fragment that passes the limit (``REASSEMBLY_LIMIT_DROPS``)
   * - No last fragment within the timeout
     - Dropped (``REASSEMBLY_TIMEOUTS``), later fragments class 6
   * - A bad or flushed fragment, no free cell, a refused tag
     - Dropped (``REASSEMBLY_DROPS`` only, and ``NO_CELL_DROPS`` for no cell)
   * - Receive clock loss inside a fragment
     - That reassembly dropped as a bad fragment, the port's others go on
   * - Core reset
     - Every reassembly ends, the counters are cleared

Two limits follow from the per-port table. Fragments of one datagram that arrive
on different access ports are not reassembled. The first fragment times out and
the others reach the exception queue as class 6, so such a datagram does not reach
the subscriber's core. A datagram of full size, 1,600 bytes unfragmented, holds
25 cells, so at the reset value of ``REASSEMBLY_CELL_LIMIT`` four of them can be
open on one port at once, as many as the table has entries, and the cell limit
drops none. A limit below 100 drops the reassembly whose next cell would pass it.

Packet buffer budget
~~~~~~~~~~~~~~~~~~~~

The 2,048 cells of the packet buffer are held by the descriptor queues of the
worker ports, by the frames between tagging and release, and by the open
reassemblies of the access ports. The descriptor queue of a worker port holds at
most ``PORT_SHARE`` cells and the reassemblies of an access port at most
``REASSEMBLY_CELL_LIMIT`` cells. The frames in the windows need at most 340 cells
(Rates and sizes). No frame can find the free list empty while

.. code-block:: none

   4 x PORT_SHARE + 340 + 4 x REASSEMBLY_CELL_LIMIT <= 2,048
   PORT_SHARE + REASSEMBLY_CELL_LIMIT <= 427

One access port commonly carries several LACs behind a switch. A LAC whose path
MTU is 1,500 bytes fragments every full-size L2TP frame, and the fragments of its
datagrams interleave with those of the other LACs. ``REASSEMBLY_CELL_LIMIT``
therefore resets to 100, four datagrams of 25 cells, the most that the four table
entries can hold. The rule then allows ``PORT_SHARE`` up to 327, and it resets to
320, which leaves 28 cells spare.

.. list-table:: Packet buffer budget at the reset values
   :header-rows: 1

   * - User
     - Cells
   * - Descriptor queues of four worker ports at ``PORT_SHARE``
     - 4 x 320 = 1,280
   * - Frames in the windows for 30 us at line rate, partly filled cells
     - 340
   * - Open reassemblies of four access ports at ``REASSEMBLY_CELL_LIMIT``
     - 4 x 100 = 400
   * - Total
     - 2,020 of 2,048

The card does not enforce the rule, so that a host can give the descriptor
queues more room where fragments are rare. When the two registers are set beyond
it, the free list can run empty and the card then drops frames, but it does not
stall and loses no cell. A frame that waits 32 cycles for a cell is cut, reported
bad and counted as ``NO_CELL_DROPS``. A fragment that finds no cell drops its
reassembly (``REASSEMBLY_DROPS`` and ``NO_CELL_DROPS``). No unit waits longer
than that for a cell, and every holder gives its cells back without needing
another cell: the framer when it sends or tail-drops a frame, the window at the
release, and the parser when a datagram's end report is answered or a reassembly
is dropped, at the latest at its timeout. Every chain is still freed exactly
once.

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
   * - Framer to packet buffer (``read_addr``)
     - valid, ready
     - ``read_data`` and ``read_link`` return with ``read_data_valid`` for that framer, in request order
   * - Parsers, framers and windows to free list (``free_request``)
     - valid, ready
     - Nine requesters, parsers 0 to 3, framers 4 to 7, windows 8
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
