RGMII MACs, Clock-Domain Crossings and Top Level
================================================

Each of the eight gigabit ports has its own MAC. An access port (``access_mac``)
receives frames in the clock of its PHY, checks and strips them and carries them
as 36-bit words through an asynchronous FIFO into ``core_clk``. It transmits idle
only. A worker port (``worker_mac``) takes output frames from its framer in
``core_clk`` through an asynchronous FIFO into ``tx_clk``, sends them with
preamble, padding and FCS, and obeys PAUSE frames that arrive on its receive
side. Both kinds of port watch their receive clock with the same monitor. The
crossing cells of ``rtl/common`` are shared with the other units.
``card_top`` holds the two PLLs, the reset sequencer, the I/O cells and the
instances of ``card_core`` and ``sram_io``.

The word and status formats are those of the specification, section Formats.
The clocks, their crossings and the reset of each domain follow the clock and
reset plan.

Access receive path
-------------------

The receive path runs in the port's ``rx_clk`` from the I/O cells to the write
side of the FIFO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Function
   * - Input register
     - ``rgmii_rx``
     - Byte ``{fall, rise}``, RX_DV from the rising-edge RX_CTL, RX_ER as the
       exclusive or of both edges
   * - Framing
     - ``rgmii_rx``
     - Preamble and SFD, FCS accumulated over every byte after the SFD, frame
       end when RX_DV falls, also after an SFD without data
   * - FCS delay
     - ``access_mac``
     - Four-byte delay line, so the FCS never reaches the FIFO
   * - Packing
     - ``access_mac``
     - Bytes packed into ``fifo_word_t``, a full word written when the next byte
       arrives, the last word at the frame end with its byte count
   * - Status
     - ``access_mac``
     - ``rx_status_t`` written in the cycle after the last data word

After reset the receiver waits for RX_DV low, so it never starts inside a frame.
The SFD is ``0xD5``. A byte whose low half is the second SFD nibble (0xD), after
preamble bytes, is a nibble-shifted SFD and starts a frame marked
``alignment_error``. Its bytes are stored as received and its FCS check fails.
Any other byte before the SFD makes the receiver wait for the next gap.

The FCS is checked by running the CRC-32 over the frame including its FCS and
comparing the register with the residue ``0xDEBB20E3``. ``length`` counts the
bytes written to the FIFO. ``too_short`` is set below 64 bytes including the
FCS. ``phy_error`` is set when RX_ER was seen with RX_DV in any byte up to the
frame end or the cut.

The frame limit and the port enable are latched at the first byte of every
frame, so a change takes effect at the next frame start. The limit is clamped to
between 64 and 1,600 bytes. The byte that would exceed it ends the frame: the
bytes in the FCS delay line are dropped, the packed bytes are written as the last
word, and the status word has ``too_long`` set and ``fcs_error`` clear. The rest
of the frame is ignored.

A frame is dropped whole, with no word and no status word, in these cases, and
each one is counted as a receive discard.

* The port is disabled at its first byte.
* The FIFO write side is held by a pair reset, or the configuration has not yet
  crossed after a receive reset, at its first byte.
* It has at most four bytes after FCS removal. Such a frame would need a single
  word with both ``start`` and ``last`` set, which is the encoding of a status
  word. An SFD followed by the end of RX_DV, with no byte at all, counts here as
  well.
* Its first word finds the FIFO without room (see below).

Each drop advances a 3-bit count in ``rx_clk``, kept in Gray code and without a
reset, so that a receive reset never moves it. The count passes a two-flop
synchronizer into ``core_clk``, where the MAC pulses ``discard`` once for each
step by which the synchronized count is ahead of the steps already pulsed.
During ``core_reset`` the pulsed steps follow the synchronized count, so nothing
is replayed after it. Drops are at least three receive cycles apart (SFD, one
byte, one idle cycle), fewer than one in two core cycles, so the difference
stays within the count's range and no drop is lost at any frame rate. A drop
whose step reaches ``core_clk`` during ``core_reset`` is not counted.

FIFO overflow
~~~~~~~~~~~~~

The writer compares the occupancy seen from the write side, which lags the
writes by up to three cycles, with 504 of the 512 words. A data word is written
only while the occupancy is at most 504, which leaves room for this word, a last
word and a status word. When a later word of a frame finds no room, it is
written as the last word with four bytes and ``overflow`` is set. The rest of the
frame is counted against the limit but not stored, and the status word follows
at the frame end or at the cut. The status word therefore always has room. A
frame whose first word finds no room is dropped whole.

Core side
~~~~~~~~~

``word`` is the FIFO output register. After a pair reset, and after
``core_reset``, the reader discards words until one with ``start`` set and
``last`` clear, so the parser only sees whole frames, each followed by its
status word. ``flush`` is ``read_held`` of the FIFO one cycle later. It is high
while the read side is held by a pair reset, which includes every receive reset
and a clock loss, and for a few cycles after ``core_reset`` while the pair reset
completes.

A receive reset empties the FIFO, and every frame whose first word was in it is
counted as a receive discard. The write side counts the first words that enter
the FIFO, in an 8-bit count kept in Gray code without a reset, which passes a
two-flop synchronizer into ``core_clk``. The core side counts the first words
that the parser takes. While ``read_held`` is high nothing is taken, and the
core side steps its count towards the synchronized one, pulsing ``discard`` for
each step. It steps at most every other cycle and never in a cycle in which a
drop is pulsed, so the two sources of ``discard`` never meet. During
``core_reset`` the core side takes up the synchronized count instead, so frames
lost to a core reset are not counted.

The FIFO holds at most 170 first words, because every frame in it takes a first
word, a last word and a status word, so the difference stays within the 8-bit
range, and 340 cycles of stepping fit well within the hold after a clock loss
(``RESTART_CYCLES``). A frame that starts after the reset cannot be counted by
mistake. Its first byte must arrive after the write side's hold has ended,
because a frame that starts earlier is dropped whole, and its first word enters
the FIFO nine receive cycles later (72 ns). The read side's hold ends at most
four ``core_clk`` cycles (44 ns) after the write side's busy flag falls, which
is before the write side's hold ends, and the count needs two more cycles to
cross. A frame cut before its first word entered the FIFO
leaves nothing in ``core_clk`` and is not counted.

Clock-loss monitor
~~~~~~~~~~~~~~~~~~

``clock_monitor`` runs in ``core_clk``. Bit 5 of a six-bit counter that runs
freely in ``rx_clk`` is the heartbeat, with an edge every 32 receive cycles, and
it passes a two-flop synchronizer. The monitor counts ``core_clk`` cycles since
the last heartbeat edge.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - CHECK
     - ``core_reset``
     - Goes to RUN at the first heartbeat edge, or to HELD without a loss after
       ``LOSS_CYCLES`` without one, so a port without a PHY clock holds its
       receive side without counting a loss
   * - RUN
     - from CHECK or HELD
     - ``LOSS_CYCLES`` without an edge pulse ``clock_lost`` once and go to HELD
   * - HELD
     - loss
     - The receive domain is held in reset through its reset synchronizer. After
       ``RESTART_CYCLES`` with no gap of ``LOSS_CYCLES`` the hold is released

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``LOSS_CYCLES``
     - 90
     - 1 us of ``core_clk`` without a heartbeat edge is a loss
   * - ``RESTART_CYCLES``
     - 9000
     - 100 us of running clock before the port rejoins

The receive reset makes the FIFO reset as a pair, so the core side raises
``flush``, discards what it holds, and stays held until the receive clock has run
again and the pair reset has been acknowledged.

A receive clock reads as lost when its 32 cycles between heartbeat edges last
longer than ``LOSS_CYCLES``, 1 us, which is below 32 MHz. The synchronizer
places each edge only to within a couple of core cycles (22 ns), so a clock
between about 31 MHz and 33 MHz can read either way. At 125 MHz the edges are
256 ns (23 core cycles) apart, 67 core cycles inside the limit. At 25 MHz
(100 Mb/s RGMII) they are 1.28 us apart and at 2.5 MHz (10 Mb/s) 12.8 us, so
both read as lost. Such a clock keeps the port held, because every gap restarts
``RESTART_CYCLES``, and the loss is counted once. The port rejoins
``RESTART_CYCLES`` after the clock has returned to 125 MHz. A clock that is
already slow when the monitor leaves reset holds the port as well. The loss is
counted when a heartbeat edge arrives within the first ``LOSS_CYCLES`` and puts
the monitor in RUN, and not counted otherwise.

A worker MAC has a monitor of its own with the same parameters. Its hold resets
the PAUSE receiver and the station address crossing through the receive reset
synchronizer, so a PAUSE frame cut by the loss takes no effect, while the PAUSE
timer in ``tx_clk`` keeps running. ``clock_held`` is the hold, in ``core_clk``,
for the status register, and ``clock_lost`` is counter event 7.

Worker MAC
----------

Transmit
~~~~~~~~

The framer writes ``fifo_word_t`` words, without a status word, into the FIFO
through ``word``, ``word_valid`` and ``word_ready``. The FIFO counts the words with
``last`` set on both sides. Its read side has a fixed latency (``FIXED_LATENCY``
set, see the crossing cells below). ``rgmii_tx`` takes one word at a time into a
word register of its own, whenever that register is empty and no word is on its
way. The word comes straight from the output register of the block RAM two
cycles after it is taken, and the register loads it on ``read_data_valid``, a
flop, so no logic lies between the RAM and the transmitter wherever the RAM is
placed. The RAM is also held near the port's transmit pins (Floorplan, section
Placement constraints). The next word arrives three cycles after the last one
was used, against the four cycles that a word lasts on the wire. The transmitter starts a frame
only when the first word is in that register and at least one whole frame is in
the FIFO, so it never runs empty in a frame. The longest output frame, 1,622
bytes or 406 words, fits the 512-word FIFO.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - Preamble and SFD
     - seven ``0x55``, one ``0xD5``
   * - Frame
     - the framer's bytes, padded with zero bytes to 60
   * - FCS
     - four, least significant byte first
   * - Gap
     - twelve cycles with TX_EN low

A new frame starts only while the PAUSE timer is zero, so a PAUSE frame takes
effect at the next frame boundary. If the FIFO read side is held by a pair reset
during a frame, the transmitter sends one byte with TX_ER and ends the frame
(``TX_UNDERRUNS``). A transmit reset cuts the frame on the wire without TX_ER.
Words without ``start`` at the head of the FIFO outside a frame are the tail of a
frame cut by a pair reset and are discarded.

``sent_count`` counts, modulo 2\ :sup:`16`, the frames that have left the FIFO.
A frame leaves when its FCS has been sent, when its tail is discarded, or when a
pair reset empties the FIFO under it. While the write side is held by a pair
reset, ``sent_count`` is loaded with the number of frames taken from the framer
since ``core_reset``. Otherwise it advances by the transmit domain's count, which
crosses as a Gray code. In steady state it equals the framer's passed count minus
the frames still in the FIFO, so a remap fence never waits for a frame that a
reset has lost.

PAUSE receive
~~~~~~~~~~~~~

The receive side uses the same ``rgmii_rx`` and checks each frame field by field
as it arrives.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Required
   * - 0 to 5
     - ``01-80-C2-00-00-01`` or ``station_address`` (byte 0 in bits 47:40)
   * - 12, 13
     - ``0x8808``
   * - 14, 15
     - ``0x0001``
   * - 16, 17
     - quanta, most significant byte first

A frame is a PAUSE frame when, in addition, its FCS is good, it is at least 64
bytes long and it has neither RX_ER nor an alignment error. Its quanta cross into
``tx_clk`` and load the PAUSE timer with quanta times 64 cycles (512 bit times
each). Quanta zero ends a pause. Every other frame that started with an SFD is a
receive discard.

Counter events
~~~~~~~~~~~~~~

``events`` carries one-cycle pulses in ``core_clk`` at the worker counter offsets.
Bits 1, 2 and 3 are zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Counter
     - Pulse
   * - 0
     - ``TX_FRAMES``
     - A frame was sent in full
   * - 4
     - ``PAUSE_FRAMES``
     - A PAUSE frame was received
   * - 5
     - ``WORKER_RX_DISCARDS``
     - A received frame other than PAUSE was discarded
   * - 6
     - ``TX_UNDERRUNS``
     - A frame was ended with TX_ER because a pair reset emptied the FIFO
   * - 7
     - ``WORKER_RX_CLOCK_LOSSES``
     - The monitor found the receive clock stopped (``clock_lost``)

An event whose pulse arrives while ``core_reset`` is asserted is lost.

A worker port can end a frame every second receive cycle, because an SFD
without data is a frame, and such frames are discarded 16 ns apart. That is
closer than the three destination cycles that ``toggle_sync`` needs, so the
discards cross as a 3-bit Gray-coded count in the same way as the receive
discards of an access port. The count has no reset, the core side takes up the
synchronized value during ``core_reset``, and ``WORKER_RX_DISCARDS`` pulses once
a cycle while events are outstanding. Up to seven events can be outstanding.
The other worker events are at least a minimum frame apart and cross by toggle.

Crossing cells
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Crosses
     - Ports
     - Rule
   * - ``sync_bit``
     - independent bits or a Gray code
     - ``clk``, ``reset``, ``d``, ``q``; ``WIDTH``, ``STAGES`` (2), ``RESET_VALUE``
     - Each bit on its own. Tie ``reset`` low where the chain must keep tracking.
   * - ``reset_sync``
     - a reset
     - ``clk``, ``reset_in``, ``reset_out``; ``STAGES`` (2)
     - ``reset_out`` rises with ``reset_in`` and falls ``STAGES`` edges after it.
   * - ``toggle_sync``
     - a pulse
     - ``source_clk``, ``source_pulse``, ``destination_clk``,
       ``destination_reset``, ``destination_pulse``
     - Pulses must be at least three destination cycles apart. The toggle has no
       reset and the edge detector follows it during the destination reset, so
       no pulse is replayed. A pulse during the destination reset is lost.
   * - ``handshake_sync``
     - a quasi-static value
     - ``source_clk``, ``source_data``, ``destination_clk``,
       ``destination_reset``, ``destination_data``, ``destination_update``;
       ``WIDTH``, ``RESET_VALUE``
     - ``source_data`` is sampled again every round trip and held until it is
       taken. ``destination_data`` is ``RESET_VALUE`` during the destination reset
       and is loaded within two round trips after it.
   * - ``async_fifo``
     - a word stream
     - ``write_clk``, ``write_reset``, ``write_data``, ``write_valid``,
       ``write_ready``, ``write_mark``, ``write_held``, ``write_used``,
       ``read_clk``, ``read_reset``, ``read_data``, ``read_valid``,
       ``read_ready``, ``read_data_valid``, ``read_mark``, ``read_marked``,
       ``read_held``; ``WIDTH`` (36), ``ADDR_BITS`` (9), ``FIXED_LATENCY`` (0)
     - See below.

``async_fifo`` keeps ``2**ADDR_BITS`` words in one block RAM with Gray-coded
pointers that cross through three flops. With ``FIXED_LATENCY`` clear, as in the
access MACs, two fabric registers follow the RAM's read register, and the RAM is
read whenever the three stages hold at most two words. ``read_data`` and
``read_valid`` are therefore first-word fall-through from flip-flops,
``read_ready`` has no combinational path to the RAM, and one word per cycle is
sustained. ``read_data_valid`` is ``read_valid``. The contents of ``read_data``
are undefined while ``read_valid`` is low.

With ``FIXED_LATENCY`` set, as in the worker MACs, the FIFO is one PDPW16KD of
512 x 36 with its output register (``REGMODE`` ``OUTREG``), which reads the
address of the read pointer in every cycle. ``read_valid`` is high while a word
can be taken, and a transfer (``read_valid`` and ``read_ready``) takes the head
word. The word is on ``read_data`` exactly two cycles later, for one cycle, with
``read_data_valid`` high. ``read_data`` comes from the RAM's output register
(0.72 to 0.74 ns from the clock in nextpnr's timing model, against 4.26 ns
without it) and ``read_data_valid`` from a flop, so a reader that loads
``read_data`` with ``read_data_valid`` alone has a path of one net from a
register to a register, however far from the RAM it is placed. A read of an address that is being
written, while the FIFO is empty, is never taken. ``read_mark`` counts a marked
word in every cycle in which it is high, and the reader raises it once for each
marked word after it has arrived. Simulation uses a behavioural array with the
same two-cycle latency, and synthesis the PDPW16KD (``SYNTHESIS`` defined).

``write_used`` is the occupancy seen from the write side, up to three cycles
late and never low. ``read_marked`` is high while a word written with
``write_mark`` set has not yet been read with ``read_mark`` set.
The mark count crosses a cycle behind the write pointer, so the marked word is
readable when ``read_marked`` rises. ``read_marked`` is a register and falls one
cycle after the last marked word has been read, so a reader must not act on it
in that cycle (the transmitter starts no frame in the cycle after it discards a
tail). All outputs are synchronous to their own clock.

The FIFO resets as a pair. A side whose reset input is asserted becomes busy and
holds the other side through a two-flop synchronizer. A held side zeroes its
pointers, clears ``read_valid`` or ``write_ready`` and reports ``read_held`` or
``write_held``. A fixed-latency read side drops the words in flight on the
input of its hold register, so ``read_data_valid`` is low in every cycle in
which ``read_held`` is high. After its own reset the busy side toggles a token,
which the held side echoes once it has been held for two cycles. The busy side stays busy
for four cycles after the echo returns. Because the pointers cross through
one flop more than the busy level, a pointer that has jumped to zero is never
used before the hold, and both sides have seen each other's zero pointers before
either runs. Neither side runs while the other's clock is stopped. A write
accepted, or a word read, in the two cycles before the hold reaches the other
side belongs to the contents that the pair reset discards. Tokens, echoes and
their synchronizers have no reset and power up at zero, because a reset would
read as a new request.

Clock-domain crossings of the MACs
----------------------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Cell
   * - Receive FIFO data, pointers, pair reset
     - ``rx_clk[n]`` and ``core_clk``
     - ``async_fifo``
   * - Frame limit and enable (12 bits)
     - ``core_clk`` to ``rx_clk[n]`` of an access port
     - ``handshake_sync``
   * - Station address (48 bits)
     - ``core_clk`` to ``rx_clk[n]`` of a worker port
     - ``handshake_sync``
   * - Heartbeat
     - ``rx_clk[n]`` to ``core_clk``
     - ``sync_bit`` on a divided toggle
   * - Receive discards (3 bits)
     - ``rx_clk[n]`` to ``core_clk``, access and worker ports
     - Gray code through ``sync_bit``
   * - First words written (8 bits)
     - ``rx_clk[n]`` to ``core_clk`` of an access port
     - Gray code through ``sync_bit``
   * - Clock-loss hold
     - ``core_clk`` to ``rx_clk[n]``
     - asynchronous assertion through ``reset_sync``
   * - Transmit FIFO data, pointers, marks, pair reset
     - ``core_clk`` and ``tx_clk``
     - ``async_fifo``
   * - Frames that left the FIFO (16 bits)
     - ``tx_clk`` to ``core_clk``
     - Gray code through ``sync_bit``
   * - PAUSE request and quanta
     - worker ``rx_clk[n]`` to ``tx_clk``
     - ``toggle_sync``, quanta held in ``rx_clk[n]`` until the next PAUSE frame
       ends, at least 84 cycles later
   * - Counter events (3 per worker port)
     - ``tx_clk`` or worker ``rx_clk[n]`` to ``core_clk``
     - ``toggle_sync``

The held data of ``handshake_sync`` and the PAUSE quanta, like the Gray-coded
buses, need a routed delay below the smaller of the two clock periods.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Access MAC
     - Worker MAC
   * - ``rx_clk[n]`` (``board_reset`` or clock loss)
     - Receiver and FIFO write side reset. The FIFO resets as a pair, ``flush``
       rises and the frames in the FIFO are lost and counted as receive
       discards. The first frame after the reset
       is stored only if the pair reset and the configuration crossing have
       completed by its first byte.
     - PAUSE receive resets. The PAUSE timer keeps running.
   * - ``core_clk``
     - FIFO read side and monitor reset. The FIFO resets as a pair. The receiver
       is not reset, its words are lost while the FIFO is held, and the reader
       discards the tail of the frame in progress.
     - FIFO write side, ``sent_count`` and events reset. The transmitter ends its
       frame with TX_ER. ``word_ready`` is low until the pair reset completes.
   * - ``tx_clk``
     - The idle transmit outputs are constant.
     - Transmitter, PAUSE timer and FIFO read side reset. The frame on the wire
       is cut. ``word_ready`` falls within two ``core_clk`` cycles, the frames in
       the FIFO are lost and the framer's frame in progress is finished into the
       FIFO and discarded as a tail.

Top level
---------

``card_top`` has the port list of the pin and bank plan. The PLL settings are
those of the clock and reset plan, section PLL settings, including the ``BEL``
attributes. Both PLLs carry the loop filter attributes that the Trellis PLL
calculator writes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8,
``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SRAM_PHASE``
     - 9
     - Lag of ``sram_clk_pll`` behind ``core_clk`` in eighths of a PLL A VCO
       period (0.278 ns), giving ``CLKOS_CPHASE = 4 + SRAM_PHASE / 8`` and
       ``CLKOS_FPHASE = SRAM_PHASE % 8``
   * - ``RX_DELAY_VALUE``
     - 39
     - Taps of the DELAYF in front of every RGMII receive input after
       configuration and after every core reset (interface timing budgets,
       RGMII receive)
   * - ``PHY_RESET_CYCLES``
     - 262,144
     - ``osc_clk`` cycles of PHY reset after the card reset, 10.5 ms
   * - ``LOCK_SETTLE_CYCLES``
     - 1,024
     - ``osc_clk`` cycles that a PLL lock must hold, 41 us
   * - ``LED_STRETCH_BITS``
     - 22
     - Light stretch of 2\ :sup:`22` ``core_clk`` cycles, 47 ms

Each RGMII receive input passes a DELAYF and an IDDRX1F clocked by its port's
RXC. The five DELAYF cells of a port share LOADN, MOVE and DIRECTION from
``rx_delay_control`` in the register file, and the CFLAG of the RX_CTL cell
returns to it. The control runs in ``core_clk`` and drives the cells directly,
because they have no clock. It holds LOADN low through a core reset and for two
cycles after it, makes a step as a MOVE pulse of two cycles with DIRECTION set a
cycle earlier and held two cycles later, and counts the taps, which the cells
cannot report (interface specification, RGMII receive delay). ``Q0``, the rising-edge sample, is the low nibble and RX_DV. TXD and TX_CTL
leave through ODDRX1F on ``tx_clk`` with the rising-edge nibble on ``D0``, and
TXC through ODDRX1F on ``tx_clk_90`` with ``D0`` one and ``D1`` zero. The QSPI
data lines and MDIO pass BB bidirectional buffers, driven while their output
enable from ``card_core`` is high.

The reset sequencer runs in ``osc_clk``. The card reset passes ``reset_sync``,
and the two lock outputs pass a two-flop synchronizer. ``core_reset`` and
``tx_reset`` are asserted while the card reset is applied or while the lock of
their PLL has not held for ``LOCK_SETTLE_CYCLES``, and are released through
``reset_sync`` in their own clocks. The card reset clears the settle counts and
the lock synchronizer, so the count restarts at every card reset even while the
PLLs stay locked. The core and transmit domains then leave reset 1,029
``osc_clk`` cycles after ``reset_n`` rises (two in the card reset synchronizer,
two in the lock synchronizer, ``LOCK_SETTLE_CYCLES`` and one in the hold
register) and two cycles of their own clock later, 41.2 us in all.
``board_reset`` goes to ``card_core`` unsynchronized, and every MAC releases it
in its own receive clock. The PHY resets stay low for ``PHY_RESET_CYCLES`` after
the card reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
   * - ``access_led[0]``
     - Any access word transfer, stretched
   * - ``access_led[1]``
     - ``error_seen``, stretched
   * - ``worker_led[0]``
     - Any worker word transfer, stretched
   * - ``worker_led[1]``
     - Both PLL locks, as seen in ``osc_clk``
   * - ``host_irq_n``
     - ``host_irq`` inverted

The lights are active high, which is an assumption about the board.

Resources and timing
--------------------

.. list-table:: ``synth_ecp5 -nowidelut`` of each unit
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flip-flops
     - EBR
   * - ``access_mac``
     - 580
     - 50
     - 555
     - 1
   * - ``worker_mac``
     - 761
     - 84
     - 799
     - 1

The figures are those of commit d549185, whose ``worker_mac`` has the
fixed-latency transmit FIFO (810 LUT4 and 870 flip-flops at e468c99). The
out-of-context runs of both units with ``rx_clk`` and ``tx_clk`` at 166 MHz and
``core_clk`` at 120 MHz meet every clock. The figures and the worst paths are
kept with the run record of the MAC out-of-context runs, and those of
``worker_mac`` at d549185 with the run record of the transmit FIFO read path.

Verification
------------

``tb/unit/async_fifo_tb.sv`` writes an increasing sequence at random rates with
either clock the faster and resets either side, both sides, and one side while
the other side's clock is stopped. It checks that values arrive in order without
duplicates, that gaps occur only across a pair reset, that nothing written before
a pair reset is read after it, that each side is held while the other is in
reset or its clock is stopped, that ``read_valid`` is low in every cycle in
which ``read_held`` is high, that the FIFO fills to 512 words and drains, and
that ``read_marked`` never claims a mark that is not there. It runs a second
time with ``FIXED_LATENCY`` set (``async_fifo_fixed``), where it checks each
word when it arrives and also that every word arrives exactly two cycles after
its transfer unless a hold falls in between, and that ``read_data_valid`` is low
while ``read_held`` is high. Copies of the FIFO that drop the words in flight a
cycle late, or deliver them a cycle late, each fail it.

``tb/unit/mac_tb.sv`` drives both MACs. Access frames of every kind (good, bad
FCS, runts, 1,600 and 1,601 bytes, RX_ER, misaligned, 8, 6, 5, 3 and 1 bytes
and an SFD without data) arrive
back to back with the receive clock 100 ppm fast and then 100 ppm slow against
``core_clk``. A parser model checks every delivered frame against the frame
sent, its status word, and order. Frames in flight during a reset, a clock loss
or an overflow may be lost but never duplicated, reordered or garbled. The bench
also changes the frame limit and the enable, stalls the core side until the FIFO
overflows, stops the receive clock in mid-frame and between frames, and resets
``core_clk``, the receive domain and ``tx_clk`` alone in mid-traffic. The first
cycle after each reset is an access (``word_ready`` high after ``core_reset``,
``word_valid`` high after it on the worker side, an RGMII frame in the first
receive cycle after the receive reset). For each section the bench compares the
access frames sent with those delivered plus the ``discard`` pulses: equal in
the sections without a reset or clock loss, at most equal in the others. The
six short frames, the two frames of a disabled port, the frames without room
for their first word during a stall, and the first frame after a receive reset,
sent without preamble so that its SFD arrives before the configuration has
crossed, must each be counted. On the worker side a transmit monitor
checks preamble, padding, FCS, order and the gap of 12, and the bench checks
``sent_count`` against the frames handed over after traffic drains, the counter
events, the hold of a PAUSE frame of quanta 100, a PAUSE to the station address
cancelled by quanta 0, and four frames that must not pause. The worker receive
clock then stops for 1.5 us in byte 10 of a PAUSE frame. The receive domain must
be in reset and ``clock_held`` high while it is stopped, the hold must end within
30,000 core cycles of its return, exactly one clock loss event must arrive, the
cut frame must neither count nor pause, and a PAUSE frame after the port rejoins
must count. Last, 20 worker frames of an SFD alone arrive back to back, ending
16 ns apart, and then 20 more with the receive clock at 250 MHz, ending 8 ns
apart, and each burst must give exactly 20 ``WORKER_RX_DISCARDS`` events. The
toggle crossing used before counted 10 of the second burst. A copy of
``rgmii_tx`` that takes a second word from the FIFO while one is on its way
fails the bench with 3,211 failed checks.

``tb/unit/rx_delay_tb.sv`` drives the register file through its bus-side
handshake with five DELAYF models per port. The model counts taps as the cell
does, starts away from ``DEL_VALUE`` so that only a load brings it there, and
counts every break of the control protocol. The bench checks after the core
reset that every port and every cell holds 39 taps, steps two ports and checks
that the others keep their setting, steps one port to 127 and past it and to 0
and past it with ``at_limit`` and ``cell_flag``, loads, ignores writes without
load or step, and then runs 600 random loads and steps over all ports against
its own count. Cycle by cycle it checks that LOADN and MOVE are low or high for
exactly two cycles and that DIRECTION never changes within two cycles of a MOVE
pulse. A second controller, driven every cycle, shows busy for three cycles after
a load and five after a step and takes only the commands that find it idle. A
core reset in each of the six cycles of a step leaves every cell at 39 taps. The
bench clears its request toggle with the core reset, as the QSPI front end does.
Copies of the controller without the load at reset and with a MOVE pulse of one
cycle each fail it (run record of the receive delay).

The benches print one closing line with the numbers passed and failed and exit
non-zero on a failure.

.. code-block:: sh

   verilator --binary --timing -O2 -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD \
     --top-module async_fifo_tb -Mdir build/unit/async_fifo \
     rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
     tb/unit/async_fifo_tb.sv
   build/unit/async_fifo/Vasync_fifo_tb

   make -f tb/unit/unit.mk BUILD=$PWD/build/unit async_fifo_fixed

   verilator --binary --timing -O2 -Wall -Wno-fatal -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL \
     -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module mac_tb -Mdir build/unit/mac \
     rtl/common/steer_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
     rtl/common/toggle_sync.sv rtl/common/handshake_sync.sv rtl/common/async_fifo.sv \
     rtl/mac/mac_pkg.sv rtl/mac/rgmii_rx.sv rtl/mac/rgmii_tx.sv rtl/mac/clock_monitor.sv \
     rtl/mac/access_mac.sv rtl/mac/worker_mac.sv tb/unit/mac_tb.sv
   build/unit/mac/Vmac_tb

   make -f tb/unit/unit.mk BUILD=$PWD/build/unit rx_delay

Limits
------

* A frame whose first word had not entered the FIFO when the receive domain
  is reset, a frame that starts while the receive domain is held in reset, and
  a frame in the FIFO or the parser when the core is reset are not counted. A
  frame whose first word is in the FIFO when a receive reset empties it counts
  in ``RX_DISCARDS`` (interface specification, Counters).
* Only 1000BASE-T RGMII timing is supported. A receive clock of 10 or 100 Mb/s
  RGMII reads as lost (Clock-loss monitor), and one between about 33 MHz and
  125 MHz is taken as running and its data sampled as at 1000BASE-T.
* Alignment errors are detected only as a nibble-shifted SFD, and such a frame is
  stored nibble-shifted.
* The unit benches do not include ``card_top``. Its PLLs, reset sequencer and
  I/O cells are exercised only by the card-level testbench.
* The DELAYF model passes data without delay, so no bench shows a step moving
  the sampling point. The top-level testbench does not write ``RX_DELAY``.
* The routed delays of the crossings are bounded only by the clock and reset
  plan. nextpnr reports them but does not check them.
* The RTL simulations of the transmit FIFO use the behavioural array. The
  PDPW16KD with its output register runs only in the netlist smoke test, against
  a model that follows the primitive's documentation and no device.
* A fixed-latency FIFO is one 512 x 36 block RAM and moves at most one word a
  cycle. The transmitter takes one word at a time, so the transmit FIFO holds
  512 words and the transmitter's own word.
