Worker-Port Framer
==================

Each worker port has its own ``framer`` in ``core_clk``. It takes the
descriptors that the reorder windows release to its port, holds them in a queue
within the port's ``PORT_SHARE``, checks each against the map epoch of its
queue, reads the stored chain through the read port of the packet buffer and
writes the output frame as 32-bit words into the transmit FIFO of its worker
MAC. It then frees the chain. The framer implements the specification, sections
Packet buffer word and cell chain, Output frame, Window entry and descriptor,
Ordering and ownership and Queue remap.

Descriptor queue and share
--------------------------

A descriptor is registered as it arrives and decided in the next cycle. It is
taken into the descriptor queue (512 entries) when the queue has room and the
cells that the port holds plus the descriptor's ``chain_cells`` do not exceed
``PORT_SHARE``. Otherwise it is tail-dropped. Its chain then goes to a FIFO of
free requests (512 entries), and ``TAIL_DROPS`` counts it. The held count grows by
``chain_cells`` at every take and falls by the same count when the framer's own
free request for that chain is taken, after the frame has been sent or
discarded for a stale epoch. A reassembled chain therefore counts every cell it
holds, not the cells of its length. ``PORT_SHARE`` is sampled as the descriptor
arrives, one cycle before the decision, because the share left for the chain
(``PORT_SHARE`` less ``chain_cells``) is registered with the descriptor so that
the decision is a single compare.

The framer keeps its own copy of the 256 map epochs, written by every epoch
broadcast and cleared entry by entry in the 256 cycles after ``core_reset``.
It starts a frame only when the copy is clear, ``enable`` is high and its own
free request has been taken. At the start (state ``CHECK``) the head
descriptor's epoch is compared with the copy. A stale descriptor is counted
(``STALE_EPOCH``), its chain is freed and nothing is sent.

Chain read
----------

The stored frame is read as a stream of 64-bit words. The stream begins with
word 0 of the first cell (the tag) and goes on from word 1, cell after cell
along the links. After a word with the segment end bit (bit 68) that is not the
frame end, the stream continues at word 0 of the cell that the link of that
word's cell names. The stream holds ``ceil((start_offset + length) / 8)`` words
and its last word carries the frame end bit (bit 64).

The tag word is staged as it returns. The next ``start_offset / 8`` words hold
only bytes ahead of the packet and are read and dropped. Every later word is
rotated by ``r = start_offset mod 8``. A staged packet word is bytes ``r`` to 7
of the word held from the return before, followed by bytes 0 to ``r - 1`` of
the word just returned. When the last bytes of the packet lie in the last
stream word alone, that word is staged once more on its own after the last
return. Exactly ``ceil(length / 8)`` words are staged. With ``r`` equal to 0
every word is staged as it returns, and a frame with start offset 0 and no
segment end is read, sent and freed in the same cycles as in release 1.2.

Reads are issued while fewer than 14 words are outstanding or staged, into a
staging memory of 16 words. The link of a cell is taken from the return of its
word 0 and used for the read after its word 7. A segment end is seen only when
its word returns. The reads issued after it by then are counted, dropped as
they return, and the next read is word 0 of the linked cell. A segment that
ends in word 7 of its cell needs neither, because the walk goes to the link at
that word anyway. The chain is freed only when every read of the frame has
returned, dropped reads included.

Output and frees
----------------

The output frame (specification, section Output frame) takes
``(length + 17) / 4`` words, rounded down. The first three hold the worker
destination and source addresses, sampled at ``CHECK``. Each later word is two
bytes carried from the word before (the steering EtherType in the first)
followed by two staged bytes, with the corrected flag of the descriptor in bit 0
of tag byte 0. The last word carries ``last`` and its byte count. A word is
offered in every cycle in which it is ready and ``tx_ready`` is high.

The framer is free requester ``4 + w`` of worker port ``w``. Every request is
the chain's first cell and its ``chain_cells``. A tail drop waiting in the FIFO
goes ahead of the framer's own request, and a request once offered is held
until it is taken. Fence discards are made by the window, not by the framer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir.
     - Use
   * - ``enable``
     - in
     - Worker port enable. A low value starts no new frame.
   * - ``port_share``
     - in
     - ``PORT_SHARE``, sampled with each arriving descriptor
   * - ``steer_ethertype``, ``destination``, ``source``
     - in
     - Register values, sampled at the start of each frame
   * - ``descriptor``, ``descriptor_valid``
     - in
     - Always taken
   * - ``epoch_write_valid``, ``epoch_queue``, ``epoch_value``
     - in
     - Epoch broadcast of the windows
   * - ``read_addr``, ``read_valid``, ``read_ready``
     - out, in
     - Read request to the packet buffer
   * - ``read_data``, ``read_link``, ``read_data_valid``
     - in
     - Word with its sideband bits and the link of its cell, in request order
   * - ``free_request``, ``free_valid``, ``free_ready``
     - out, in
     - Chain free
   * - ``tx_word``, ``tx_valid``, ``tx_ready``
     - out, in
     - Transmit FIFO write side
   * - ``accepted_count``, ``checked_count``, ``passed_count``
     - out
     - 16-bit wrapping counts of descriptors taken, epoch-checked and passed
   * - ``idle``
     - out
     - No frame in progress, both queues empty, no descriptor arriving and no free request waiting
   * - ``events``
     - out
     - Registered one-cycle pulses at the worker counter offsets (bit 1 ``STALE_EPOCH``, bit 2 ``TAIL_DROPS``)

Rates
-----

A framer parks one read request at a time in the packet buffer, so it reads at
most one word every two cycles, and one word every four cycles when all four
framers read. A word returns four cycles after its request with the read port
free and up to seven cycles with four framers reading. The transmitter starts a
frame only when the whole frame is in its FIFO, so a slow chain read delays a
frame but never underruns it. The port keeps line rate as long as the framer
starts frames no further apart than their time on the wire.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Quantity
     - Derivation
     - Value
   * - Read rate, four framers reading
     - 8 bytes every 4 cycles at 90 MHz
     - 180 MB/s against 125 MB/s
   * - Cost of a segment end in word 7
     - the walk goes to the link as at any cell end
     - 0 cycles
   * - Cost of any other segment end
     - its word returns at most 7 cycles after its read and the read at the link follows at most 5 cycles later, where the next read would otherwise have come 2 cycles after it
     - 4 cycles in ``framer_chain_tb`` at f571cd3, at most 10 (derived)
   * - Cost of the start offset
     - ``start_offset / 8`` words read and dropped
     - at most 7 reads
   * - Longest datagram, 1,608 bytes at offset 63 in eight segments
     - 209 words at 4 cycles, 7 segment ends at 10 cycles and about 10 cycles to start and end the frame (derived)
     - about 916 cycles against 1,185 on the wire (1,646 bytes)
   * - Minimum-size frames back to back, three other readers
     - ``framer_chain_tb`` at 4a9c1a2 on the framer of 42caa9c, against 84 bytes on the wire
     - 32.94 cycles against 60.48
   * - Longest datagram back to back, three other readers
     - ``framer_chain_tb`` at 4a9c1a2 on the framer of 42caa9c
     - 873 cycles against 1,185.1

Assertions
----------

The assertions are compiled in simulation only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assertion
     - Holds because
   * - No stream word follows the word with the frame end bit
     - The stream length from ``start_offset`` and ``length`` matches the chain
   * - A segment end is never the last stream word
     - The last fragment's last word carries the frame end instead
   * - A sent frame walks exactly ``chain_cells`` cells
     - Every cell of a chain holds at least one stream word, so the free of ``chain_cells`` frees what was read
   * - A read after word 7 uses a link returned with word 0 of the same cell
     - Word 7 is read at least 14 cycles after word 0
   * - Reads to drop never exceed reads outstanding, and words issued never exceed the stream
     - Dropped reads are counted at the segment end
   * - Every word is staged before the last output word, and the staging memory never overflows
     - Issue stops at 14 words outstanding or staged
   * - The share decision equals held cells plus ``chain_cells`` against ``PORT_SHARE``
     - The registered share left is formed from the same values
   * - No tail drop is lost and the held count never passes 2,048
     - Both queues have 512 entries

Verification
------------

``tb/unit/framer_tb.sv`` runs one framer on the packet buffer with frames of
8 to 1,597 bytes, start offset 0 and one segment, under random transmit stalls,
a stale epoch and tail drops, and checks every output byte, the counts and the
free cell count (67 checks passed at 42caa9c). Its transmit words, reads, frees, states and counts
were also traced against the release 1.2 framer on the same stimulus and were
identical in every cycle. ``tb/unit/framer_chain_tb.sv`` is a directed check of
the realignment. It stores chains the way the parsers do (tag in word 0, first
segment from word 1, later segments from word 0 of their own cells, segment end
and frame end bits) and covers every start offset from 0 to 63, segments that
end in word 0 and in word 7, segments of one word, a first segment of headers
alone, 300 random datagrams of up to eight segments with transmit stalls and
three other readers of a one-cell chain of their own, a stale epoch and tail
drops on ``chain_cells``, and the rates above (419 checks passed at 4a9c1a2 on
the framer of 42caa9c, and again at 3af6d10 with the other readers on their own
chain). It failed at f571cd3 on each of five one-line faults in the framer: no
segment jump, a rotation off by one byte, the share or the free taken from the
length, and a drop of reads past a segment end in word 7. The top-level
regression passed 62 of 62 runs with the framer of 42caa9c, but every
descriptor there has start offset 0 and the cells of its length, so it
exercises neither the rotation nor a segment end.

Resources and timing
--------------------

One framer was synthesized with ``synth_ecp5 -nowidelut`` and placed and routed
out of context at 120 MHz on placement seeds 1 to 4, at 5d7a2b6 for release 1.2
and at 42caa9c for release 1.3 (``flow/ooc_framer.sh``,
run record ``runs/ooc-framer-2026-12-23.md``). The realignment adds about 360
LUT4 and 100 flip-flops, mostly the byte rotation and the held word. The ports
are not timed out of context.

.. list-table:: One framer, ``synth_ecp5 -nowidelut`` and out-of-context placement
   :header-rows: 1

   * - Resource
     - Release 1.2
     - Release 1.3
   * - LUT4
     - 608
     - 966
   * - CCU2C
     - 146
     - 136
   * - TRELLIS_DPR16X4
     - 32
     - 32
   * - Flip-flops
     - 667
     - 771
   * - DP16KD
     - 3
     - 3
   * - Fmax, seeds 1 to 4 at 120 MHz
     - 127.31, 124.27, 130.70 and 122.82 MHz
     - 162.68, 155.13, 147.47 and 151.54 MHz
