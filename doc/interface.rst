Interface Specification
=======================

The card is seen from outside through its pins, through the registers that the
host reads and writes over the QSPI register bus, and through the frames on its
eight gigabit ports. This document gives what can be observed at the pins and in
the registers, and the outcome wherever two requests meet on one address or
resource. Frame formats and the ordering rules of the data path are in the
specification. Pin numbers, banks and the I/O cell settings are in the pin and
bank plan. Setup and hold figures of each external interface are in the
interface timing budgets.

Top-level ports
---------------

Port ``n`` of a bus that carries one group per port uses bits ``4n+3`` to
``4n``. Every output is LVCMOS with the drive of the pin and bank plan. The 2.5 V
banks serve the PHYs, MDIO, the board reset and the LEDs, and the 3.3 V banks
serve the SRAM and the host.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 16 10 42

   * - Port
     - Direction
     - Width
     - Clock
     - Standard
     - Meaning
   * - ``osc_clk``
     - in
     - 1
     - own, 25 MHz
     - LVCMOS25
     - Board oscillator, reference of both PLLs and clock of the reset sequencer
   * - ``reset_n``
     - in
     - 1
     - asynchronous
     - LVCMOS25
     - Board reset, low resets every clock domain. The PLLs run on from the oscillator, which the board reset does not stop, and need not lock again. The lock settle count restarts at every board reset, so the core and transmit domains leave reset 1,029 ``osc_clk`` cycles and two cycles of their own clock (41.2 us) after ``reset_n`` rises
   * - ``access_rxc``
     - in
     - 4
     - own, 125 MHz
     - LVCMOS25
     - RGMII receive clock of access port n, delayed inside the PHY
   * - ``access_rx_ctl``
     - in
     - 4
     - ``access_rxc[n]``, both edges
     - LVCMOS25
     - RGMII RX_CTL of access port n
   * - ``access_rxd``
     - in
     - 16
     - ``access_rxc[n]``, both edges
     - LVCMOS25
     - RGMII receive data of access port n
   * - ``access_txc``
     - out
     - 4
     - transmit PLL, 90 degrees
     - LVCMOS25
     - RGMII transmit clock of access port n, 125 MHz
   * - ``access_tx_ctl``
     - out
     - 4
     - transmit PLL, both edges
     - LVCMOS25
     - RGMII TX_CTL of access port n, always idle (low)
   * - ``access_txd``
     - out
     - 16
     - transmit PLL, both edges
     - LVCMOS25
     - RGMII transmit data of access port n, always zero
   * - ``worker_rxc``
     - in
     - 4
     - own, 125 MHz
     - LVCMOS25
     - RGMII receive clock of worker port n
   * - ``worker_rx_ctl``
     - in
     - 4
     - ``worker_rxc[n]``, both edges
     - LVCMOS25
     - RGMII RX_CTL of worker port n
   * - ``worker_rxd``
     - in
     - 16
     - ``worker_rxc[n]``, both edges
     - LVCMOS25
     - RGMII receive data of worker port n (PAUSE frames are obeyed, other frames are counted and discarded)
   * - ``worker_txc``
     - out
     - 4
     - transmit PLL, 90 degrees
     - LVCMOS25
     - RGMII transmit clock of worker port n, 125 MHz
   * - ``worker_tx_ctl``
     - out
     - 4
     - transmit PLL, both edges
     - LVCMOS25
     - RGMII TX_CTL of worker port n
   * - ``worker_txd``
     - out
     - 16
     - transmit PLL, both edges
     - LVCMOS25
     - RGMII transmit data of worker port n, steered frames
   * - ``mdc``
     - out
     - 1
     - ``core_clk`` / 36
     - LVCMOS25
     - MDIO management clock, 2.5 MHz, low while no frame is sent
   * - ``mdio``
     - inout
     - 1
     - ``mdc``
     - LVCMOS25
     - MDIO data, released while idle (the board pulls it up)
   * - ``access_phy_reset_n``
     - out
     - 1
     - asynchronous
     - LVCMOS25
     - Reset of the four access PHYs, low while the board reset is applied and for the hold time of the clock and reset plan after it
   * - ``worker_phy_reset_n``
     - out
     - 1
     - asynchronous
     - LVCMOS25
     - Reset of the four worker PHYs, as ``access_phy_reset_n``
   * - ``sram_clk``
     - out
     - 1
     - core PLL, build-time phase
     - LVCMOS33
     - SRAM clock, 90 MHz
   * - ``sram_ce_n``
     - out
     - 1
     - ``core_clk``
     - LVCMOS33
     - SRAM chip enable, low for a read or write cycle
   * - ``sram_we_n``
     - out
     - 1
     - ``core_clk``
     - LVCMOS33
     - SRAM write enable, low for a write cycle
   * - ``sram_adv_ld``
     - out
     - 1
     - ``core_clk``
     - LVCMOS33
     - SRAM advance or load, low when a new address is loaded
   * - ``sram_addr``
     - out
     - 19
     - ``core_clk``
     - LVCMOS33
     - SRAM word address ``{2'b00, index, word}``
   * - ``sram_dq``
     - inout
     - 36
     - ``core_clk``
     - LVCMOS33
     - SRAM data, driven by the card two clock edges after a write command
   * - ``qspi_sck``
     - in
     - 1
     - own, up to 50 MHz
     - LVCMOS33
     - Host bus clock, low from its last falling edge of a transfer until the first rising edge of the next
   * - ``qspi_cs_n``
     - in
     - 1
     - ``qspi_sck``
     - LVCMOS33
     - Host bus chip select, low for the length of one transfer
   * - ``qspi_io``
     - inout
     - 4
     - ``qspi_sck``
     - LVCMOS33
     - Host bus data, bit 3 carries the most significant bit of each nibble
   * - ``host_irq_n``
     - out
     - 1
     - ``core_clk``, asynchronous to the host
     - LVCMOS33
     - Interrupt, low while an enabled interrupt status bit is set
   * - ``access_led``
     - out
     - 2
     - asynchronous
     - LVCMOS25
     - Bit 0 lights for about 47 ms after access receive activity, bit 1 for about 47 ms after an uncorrectable context or a receive clock loss
   * - ``worker_led``
     - out
     - 2
     - asynchronous
     - LVCMOS25
     - Bit 0 lights for about 47 ms after worker transmit activity, bit 1 while both PLLs are locked

Host register bus
-----------------

The host reaches the registers through a QSPI target on ``qspi_sck``,
``qspi_cs_n`` and ``qspi_io``. Registers are 32 bits wide and each 16-bit
address names one register. The bus uses SPI mode 0. ``qspi_sck`` is low when
``qspi_cs_n`` falls, and both sides sample ``qspi_io`` on the rising edge of
``qspi_sck``. The host changes ``qspi_io`` after the falling edge. The card
changes it after the rising edge at which the host samples the previous nibble,
so each nibble of the card is valid for a whole clock period before the edge
that samples it and is held past that edge by the card's clock-to-output delay.
A host that is set to sample half a cycle late reads the following nibble
instead, so such an option must stay off. Every phase uses all four lines, so
one clock cycle carries one nibble. Bytes, the address and the data
word are sent most significant nibble first, and ``qspi_io[3]`` carries the
most significant bit of each nibble.

Transfers
~~~~~~~~~

A transfer starts when ``qspi_cs_n`` falls and ends when it rises. The first
byte is the command. The host drives the command and the address, and the card
drives the status byte and the read data. The tables count rising edges of
``qspi_sck`` from 1 at the first edge after ``qspi_cs_n`` falls.

.. list-table:: Write, command 0x02
   :header-rows: 1

   * - Rising edges
     - Driven by
     - Content
   * - 1, 2
     - host
     - Command 0x02
   * - 3 to 6
     - host
     - Address 15:0
   * - 7 to 14
     - host
     - Write data 31:0
   * - 15
     - nobody
     - Turnaround, the host releases ``qspi_io`` after edge 14
   * - 16, 17
     - card
     - Status byte

.. list-table:: Read, command 0x0B
   :header-rows: 1

   * - Rising edges
     - Driven by
     - Content
   * - 1, 2
     - host
     - Command 0x0B
   * - 3 to 6
     - host
     - Address 15:0
   * - 7 to 6 + D
     - nobody
     - D dummy cycles, the host releases ``qspi_io`` after edge 6
   * - 7 + D, 8 + D
     - card
     - Status byte
   * - 9 + D to 16 + D
     - card
     - Read data 31:0

D is the dummy cycle count of the ``BUS_DUMMY_CYCLES`` register, 8 after reset.
A write therefore takes 17 cycles of ``qspi_sck`` and a read 16 + D cycles. The
card drives ``qspi_io`` from the rising edge before its first nibble (edge 15 of
a write, 6 + D of a read) to the rising edge of its last nibble (edge 17 or
16 + D) and never while ``qspi_cs_n`` is high. ``qspi_cs_n`` rising turns the
drive off at once. Any
command byte other than 0x02 and 0x0B is ignored, and the card then leaves
``qspi_io`` undriven until ``qspi_cs_n`` rises. Edges after the last nibble of a
transfer are ignored.

A write is handed to the core at rising edge 14, when its last data nibble is
sampled. From then on it takes effect even if ``qspi_cs_n`` rises at once, and
the status byte that follows may be skipped. A write that ends before edge 14
has no effect. A read is handed to the core at rising edge 6. Reads have no side
effects, so a read may be cut short at any point.

``qspi_cs_n`` must fall at least 10 ns before the first rising edge and may rise
5 ns after the last rising edge of ``qspi_sck``, while ``qspi_sck`` is still
high. The card changes state only on rising edges of ``qspi_sck``, and
``qspi_cs_n`` high resets the transfer state at its level, so the falling edge
of ``qspi_sck`` that follows has no effect. ``qspi_cs_n`` must stay high for at
least 10 ns between transfers.

Status byte
~~~~~~~~~~~

Every write and every read returns a status byte. A read returns valid data
exactly when bits 2 to 0 are all zero. A write has been handed to the core
exactly when bits 1 and 0 are zero, and it then takes effect unless a core reset
follows at once, which bit 4 of the next status byte shows.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 7:6
     - marker
     - Always 01, so a bus without a card is recognised
   * - 5
     - reserved
     - Zero
   * - 4
     - reset seen
     - The core is in reset or has been reset since the previous status byte, so every register holds its reset value. Set in every status byte while the core is in reset and in the first one after it, which still has bit 0 set when the reset ends between the transfer's hand-over and its status byte.
   * - 3
     - interrupt
     - An enabled interrupt status bit is set (``host_irq_n`` is low)
   * - 2
     - not ready
     - Read only. The read data of this transfer is not valid and is sent as zero. Set when the core had not answered by the status byte (too few dummy cycles) and whenever bit 1 or 0 is set.
   * - 1
     - busy
     - The previous transfer was still being carried out by the core when this one was handed over, so this transfer was ignored
   * - 0
     - in reset
     - The core was in reset when this transfer was handed over, so this transfer was ignored

A transfer that was ignored leaves every register unchanged, and the host
repeats it. After a core reset every register holds its reset value and the host
configures the card again.

Dummy cycles
~~~~~~~~~~~~

A read crosses from ``qspi_sck`` into ``core_clk`` and back. The answer is used
when it has arrived at the bus side before rising edge 5 + D, which is (D - 1)
clock periods after the hand-over at edge 6. It passes two synchronizer flops
at edges 5 + D and 6 + D, and at edge 7 + D the card launches the status nibble
that holds the not-ready bit and takes the read data into its shift register. A
counter read, the longest, is answered within 107.9 ns with the routed crossing
delays and within 131.1 ns at the crossing bounds of the clock plan (Register
Bus Unit, Read latency). At 50 MHz D = 7 (120 ns) is therefore enough on the
routed delays, and the reset value of 8 (140 ns) at the bounds as well. With
fewer dummy cycles, or a faster ``qspi_sck``, the status byte can report not
ready, and the read is then repeated. A read that reported not ready is still
completed by the core, and a transfer that follows within about 110 ns can
report busy.

Resets
~~~~~~

``qspi_cs_n`` high resets only the transfer state of the bus, so a transfer that
is cut short leaves nothing behind. While the core is in reset, transfers still
return a status byte, with bit 0 set, and have no other effect. Every transfer
that begins after the core reset has ended is carried out, and the first status
byte after the reset has bit 4 set. A transfer that is in progress when the core
reset ends is carried out if its hand-over edge (edge 6 of a read, edge 14 of a
write) is the third or a later rising edge of ``qspi_sck`` after the end of the
reset, and ignored with bit 0 set otherwise. A status byte counts as one after
the reset in the same way, when the edge that drives its first nibble (edge 15
of a write, 6 + D of a read) is the third or a later rising edge after the end
of the reset. The core holds a request until every unit behind the registers
has left its reset, but a transfer handed over at the third edge at up to
50 MHz reaches the core after that, so the hold adds no latency. A write that was handed to the core shortly before a core reset is
either completed or lost to the reset, which sets every register to its reset
value in either case. The configuration image brings the card up with the core
in reset, so the first status byte has bit 4 set.

Registers
---------

Unmapped addresses read as zero and ignore writes, and so do reserved bits. RW
registers read back what was written, after any clamping. A register marked W1C
clears each bit written as one. Values are given in hexadecimal where prefixed
with 0x and in decimal otherwise.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 26 8 52

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``IDENT``
     - RO
     - 0x46424E47
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00010002, release 1.2 (major number in bits 31:16, minor in 15:0)
   * - 0x0002
     - ``CONTROL``
     - RW
     - Pause, port enables
   * - 0x0003
     - ``STATUS``
     - RO
     - Clocks, scrub, windows, free cells
   * - 0x0004
     - ``INTERRUPT_STATUS``
     - W1C
     - Interrupt causes
   * - 0x0005
     - ``INTERRUPT_ENABLE``
     - RW
     - Interrupt enables
   * - 0x0006
     - ``BUS_DUMMY_CYCLES``
     - RW
     - Dummy cycles of a read
   * - 0x0008
     - ``QUEUE_MAP_PENDING``
     - RO
     - Queues whose written map value is not yet applied
   * - 0x0010
     - ``MAX_FRAME_LENGTH``
     - RW
     - Access frame limit
   * - 0x0011
     - ``L2TP_PORT``
     - RW
     - UDP port of L2TP
   * - 0x0012
     - ``EXCEPTION_QUEUE``
     - RW
     - Queue of exception frames
   * - 0x0013
     - ``HASH_SEED``
     - RW
     - Queue hash seed
   * - 0x0014
     - ``HOLE_TIMEOUT``
     - RW
     - Hole timer
   * - 0x0015
     - ``STEER_ETHERTYPE``
     - RW
     - EtherType of output frames
   * - 0x0016
     - ``PORT_SHARE``
     - RW
     - Buffer share of each worker port
   * - 0x0017
     - ``REASSEMBLY_CELL_LIMIT``
     - RW
     - Reassembly cells of each access port
   * - 0x0018
     - ``L2TPV3_SESSION_PREFIX``
     - RW
     - Upper half of the session ID of every L2TPv3 PPP session
   * - 0x001C + p
     - ``L2TPV3_CONTROL[p]``
     - RW
     - L2TPv3 enable, cookie length and sublayer of access port p
   * - 0x0020 + 4w
     - ``WORKER_DESTINATION_HIGH[w]``
     - RW
     - Destination address bytes 0 and 1 of worker port w
   * - 0x0021 + 4w
     - ``WORKER_DESTINATION_LOW[w]``
     - RW
     - Destination address bytes 2 to 5
   * - 0x0022 + 4w
     - ``WORKER_SOURCE_HIGH[w]``
     - RW
     - Source address bytes 0 and 1
   * - 0x0023 + 4w
     - ``WORKER_SOURCE_LOW[w]``
     - RW
     - Source address bytes 2 to 5
   * - 0x0030 + n
     - ``RX_DELAY[n]``
     - W, R
     - Receive input delay of port n (access ports 0 to 3, worker ports 4 to 7)
   * - 0x0100 + q
     - ``QUEUE_MAP[q]``
     - RW
     - Worker port of queue q
   * - 0x0200
     - ``CTX_INDEX``
     - RW
     - Context index
   * - 0x0201
     - ``CTX_COMMAND``
     - W, R
     - Context command and its state
   * - 0x0204 to 0x0208
     - ``CTX_DATA0`` to ``CTX_DATA4``
     - RW
     - Context data bits 134:0
   * - 0x0300
     - ``INJECT_CONTROL``
     - RW
     - Error injector mode
   * - 0x0301
     - ``INJECT_BIT_A``
     - RW
     - First bit to flip
   * - 0x0302
     - ``INJECT_BIT_B``
     - RW
     - Second bit to flip
   * - 0x0303
     - ``INJECT_RATE``
     - RW
     - Random injection rate
   * - 0x0304
     - ``INJECT_SEED``
     - RW
     - Random injection seed
   * - 0x0310
     - ``SCRUB_STATUS``
     - RO
     - Kind and result of the pass over the context table
   * - 0x0311
     - ``SCRUB_PROGRESS``
     - RO
     - Contexts reached by the pass over the context table
   * - 0x0400
     - ``MDIO_COMMAND``
     - W, R
     - MDIO frame and its result
   * - 0x1000 + n
     - ``COUNTER[n]``
     - RO
     - Statistics counter n, n = 0 to 127

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table:: ``CONTROL`` (0x0002)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``tagger_pause``
     - 0
     - While set, the tagger grants no tag. Frames wait in the receive FIFOs. A frame cut when its FIFO fills is counted as an overflow, and a frame whose first word finds no room as a receive discard.
   * - 7:4
     - ``access_enable``
     - 0xF
     - Bit n enables access port n. A disabled port accepts no new frame.
   * - 11:8
     - ``worker_enable``
     - 0xF
     - Bit n enables worker port n. A disabled port's framer builds no new frame, and the frames already in its transmit FIFO (up to 2 KB, at least 16 us at line rate and longer under PAUSE) are still sent.

.. list-table:: ``STATUS`` (0x0003)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``pll_core_locked``
     - The core PLL is locked
   * - 1
     - ``pll_tx_locked``
     - The transmit PLL is locked
   * - 2
     - ``scrub_done``
     - The clear or scrub of the context table after the last core reset has finished (``SCRUB_STATUS`` bit 0)
   * - 3
     - ``windows_empty``
     - No reorder window holds an entry, the tagger holds no request, no chain that the windows free waits for the free list, no descriptor waits at a framer and every frame that passed a framer's epoch check has been sent
   * - 7:4
     - ``access_clock_present``
     - Bit n is set while the receive clock of access port n runs and its receive side is not held in reset after a clock loss
   * - 11:8
     - ``worker_clock_present``
     - Bit n is set while the receive clock of worker port n runs and its receive side is not held in reset after a clock loss
   * - 27:16
     - ``free_cells``
     - Free cells of the packet buffer, 0 to 2,048. A cell that a port holds ahead of its need counts as free, so an idle card reads 2,048.

Every field is sampled when the read reaches the core.

.. list-table:: ``INTERRUPT_STATUS`` (0x0004) and ``INTERRUPT_ENABLE`` (0x0005)
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - A lookup found an uncorrectable context (every event of counter 98)
   * - 1
     - The clear or scrub of the context table finished (``scrub_done`` became set)
   * - 2
     - An access port lost its receive clock (every event of counters 5, 21, 37 and 53)
   * - 3
     - The context scrub found an uncorrectable context (``SCRUB_STATUS`` bit 1 became set)
   * - 4
     - A worker port lost its receive clock (every event of counters 71, 79, 87 and 95)

Both registers reset to zero and use bits 4:0. ``host_irq_n`` is low while
``INTERRUPT_STATUS & INTERRUPT_ENABLE`` is not zero, and that condition is also
bit 3 of the status byte. A bit is set by its event whether or not it is
enabled, so enabling a bit that is already set asserts the interrupt at once.

.. list-table:: ``BUS_DUMMY_CYCLES`` (0x0006)
   :header-rows: 1

   * - Bits
     - Reset
     - Meaning
   * - 3:0
     - 8
     - Dummy cycles D of a read. A written value is clamped to 1 to 15.

A new dummy cycle count applies to reads that begin after the status byte of
the write that set it.

Data path settings
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x0010
     - ``MAX_FRAME_LENGTH``
     - 10:0
     - 1600
     - Longest access frame in bytes, FCS included. A written value above 1600 is clamped to 1600.
   * - 0x0011
     - ``L2TP_PORT``
     - 15:0
     - 1701
     - UDP destination port of L2TPv2
   * - 0x0012
     - ``EXCEPTION_QUEUE``
     - 7:0
     - 255
     - Queue of every exception frame
   * - 0x0013
     - ``HASH_SEED``
     - 15:0
     - 0
     - Seed of the queue hash, changed only by the host procedure below
   * - 0x0014
     - ``HOLE_TIMEOUT``
     - 7:0
     - 112
     - Hole timeout in ticks of 16 ``core_clk`` cycles (112 ticks are 19.9 us). A written value is clamped to 85 to 126 (15.1 us to 22.4 us).
   * - 0x0015
     - ``STEER_ETHERTYPE``
     - 15:0
     - 0x88B5
     - EtherType of every output frame
   * - 0x0016
     - ``PORT_SHARE``
     - 10:0
     - 294
     - Cells that the descriptor queue of one worker port may hold before it tail-drops, counted in chain cells
   * - 0x0017
     - ``REASSEMBLY_CELL_LIMIT``
     - 7:0
     - 128
     - Cells that the segments of one access port may hold in open reassemblies, whatever entry holds them. A written value above 128 is clamped to 128.
   * - 0x0018
     - ``L2TPV3_SESSION_PREFIX``
     - 15:0
     - 0
     - Bits 31:16 of the session ID of every L2TPv3 session that carries PPP. Sessions outside it go to the exception queue.

.. list-table:: ``L2TPV3_CONTROL[p]`` (0x001C + p, p = 0 to 3)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``enable``
     - 0
     - Access port p takes IPv4 protocol 115 as L2TPv3. While clear, such frames are class 5.
   * - 2:1
     - ``cookie_length``
     - 0
     - Cookie of every L2TPv3 session of the port, 0 none, 1 four bytes, 2 eight bytes. A written 3 is clamped to 2.
   * - 3
     - ``sublayer``
     - 0
     - Every L2TPv3 session of the port carries the 4-byte L2-specific sublayer

At reset L2TPv3 is disabled on every port, and the card treats protocol 115 as
release 1.0 did. The specification's section L2TPv3 over IP gives the parse, and
the host sets the three fields of a port to what its LACs send.

``PORT_SHARE`` and ``REASSEMBLY_CELL_LIMIT`` share the 2,048 cells of the packet
buffer with the frames in the windows. The specification's packet buffer budget
derives their reset values and the rule ``PORT_SHARE + REASSEMBLY_CELL_LIMIT <=
422``, under which no frame finds the buffer full. At the reset values the
budget is full. The card accepts values beyond the rule. Frames that then find
no free cell are cut and counted as ``NO_CELL_DROPS``, and a datagram whose
fragment finds none is dropped, but the card does not stall and loses no cell.

Clamping compares the whole 32-bit written value, so for example 0x00010000
written to ``MAX_FRAME_LENGTH`` reads back as 1600.

Worker port addresses
~~~~~~~~~~~~~~~~~~~~~

Each worker port w has a destination and a source address for its output
frames. Byte 0 of an address is its first byte on the wire.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Content
     - Reset
   * - 0x0020 + 4w
     - ``WORKER_DESTINATION_HIGH[w]``
     - 15:8, 7:0
     - bytes 0, 1
     - 0x0266
   * - 0x0021 + 4w
     - ``WORKER_DESTINATION_LOW[w]``
     - 31:24, 23:16, 15:8, 7:0
     - bytes 2, 3, 4, 5
     - 0x6200000w
   * - 0x0022 + 4w
     - ``WORKER_SOURCE_HIGH[w]``
     - 15:8, 7:0
     - bytes 0, 1
     - 0x0266
   * - 0x0023 + 4w
     - ``WORKER_SOURCE_LOW[w]``
     - 31:24, 23:16, 15:8, 7:0
     - bytes 2, 3, 4, 5
     - 0x6200010w

The reset addresses are 02:66:62:00:00:0w (destination) and 02:66:62:00:01:0w
(source). The source address is also the station address of the worker MAC.

RGMII receive delay
~~~~~~~~~~~~~~~~~~~

Every RGMII receive input (RXD and RX_CTL) passes a DELAYF delay cell before
its IDDRX1F. The five cells of one port share one setting, which ``RX_DELAY[n]``
(0x0030 + n) trims in taps of the cell. Port n is access port n for n = 0 to 3
and worker port n − 4 for n = 4 to 7. The build value ``RX_DELAY_VALUE`` is 39
taps, derived in the interface timing budgets (RGMII receive). A larger setting
delays the data against RXC, so the sampling point moves towards the start of
each data bit.

.. list-table:: ``RX_DELAY[n]`` write
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``load``
     - 1 sets the port's cells to ``RX_DELAY_VALUE``
   * - 1
     - ``step``
     - 1 moves the port's cells one tap in the direction of bit 2
   * - 2
     - ``decrease``
     - 0 for one tap more delay, 1 for one tap less
   * - 31:3
     - reserved
     - Ignored

.. list-table:: ``RX_DELAY[n]`` read
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``taps``
     - The current setting, 0 to 127
   * - 8
     - ``at_limit``
     - The setting is at the end of the range in the direction of the last
       step (127 after a step up, 0 after a step down)
   * - 9
     - ``cell_flag``
     - CFLAG of the port's RX_CTL cell, two ``core_clk`` cycles late
   * - 10
     - ``decrease``
     - Direction of the last step, zero after a load
   * - 15
     - ``busy``
     - A load or a step is being carried out
   * - 31:16, 14:11, 7
     - reserved
     - Zero

A write with bit 0 set loads, and bits 1 and 2 are then ignored. A write with
bit 0 clear and bit 1 set makes one step. A write with bits 1:0 both clear, and
every write while ``busy`` is set, changes nothing. A load drives LOADN low for
two ``core_clk`` cycles, and ``busy`` is set for three cycles from the write. A
step sets DIRECTION one cycle before it drives MOVE high for two cycles, holds
DIRECTION for two cycles after MOVE falls, and ``busy`` is set for five cycles
from the write. The cell moves at the falling edge of MOVE, and ``taps`` changes
in the same cycle. A step at the end of the range changes nothing and reads
back with ``at_limit`` set. ``taps`` is the card's own count of loads and steps.
The cell gives no read-back of its setting, and ``cell_flag`` is the only sign
of it. It is set while the cell is at 127 with DIRECTION low or at 0 with
DIRECTION high, so after a step it equals ``at_limit``, and a difference shows
that the count and the cells disagree.

A core reset loads every port, so after the reset every register reads
``RX_DELAY_VALUE`` in ``taps`` and zero in bits 8, 10 and 15. The core takes no
register access until that load has ended, so neither a read nor a write meets
it. The value that the cells hold after configuration is not used. A reset of a receive clock domain leaves the setting unchanged.

A frame that is on the wire while its port's setting changes can be received
with errors, which are counted like any other receive error.

Receive delay bring-up
~~~~~~~~~~~~~~~~~~~~~~

The build value centres the capture window on the assumed figures of the timing
budget. On a new board the host centres each port on the real eye with this
procedure, one port at a time, while the PHY's link partner sends a steady
stream of frames.

1. Write ``RX_DELAY[n]`` with bit 0 set and read it until ``busy`` is clear.
2. Read the port's counters. An access port uses ``RX_FRAMES``,
   ``RX_FCS_ERRORS``, ``RX_PHY_ERRORS`` and ``RX_DISCARDS`` (counters 16p,
   16p + 1, 16p + 4 and 16p + 15). On a worker port the link partner sends
   only PAUSE frames of quanta 0 to the station address, and the host uses
   ``PAUSE_FRAMES`` and ``WORKER_RX_DISCARDS`` (counters 64 + 8w + 4 and
   64 + 8w + 5).
3. Let the link partner send at least 10,000 frames, read the counters again
   and record, with ``taps``, whether the setting was error-free. It is when
   no error counter (``RX_FCS_ERRORS``, ``RX_PHY_ERRORS``, ``RX_DISCARDS`` or
   ``WORKER_RX_DISCARDS``) advanced and the good-frame counter (``RX_FRAMES`` or
   ``PAUSE_FRAMES``) advanced by exactly the number of frames sent, because a
   frame whose preamble or SFD is corrupted is not counted at all.
4. Write a step with bit 2 clear and repeat from step 2 until ``at_limit`` is
   set.
5. Load again and repeat steps 2 to 4 with bit 2 set, stepping down to 0.
6. Take the error-free range of ``taps`` that contains the build value, or the
   widest one if none does. Load, then step to the middle of that range.

An error-free range narrower than 16 taps, or one that ends at 0 or 127, is
reported, because the timing budget then does not hold on that board. The
setting is lost at every core reset, so the host writes the centred values again
after each one (status byte bit 4).

Queue map
~~~~~~~~~

``QUEUE_MAP[q]`` (0x0100 + q, q = 0 to 255) holds in bits 1:0 the worker port of
queue q, q mod 4 after reset. A read returns the value last written, whether the
card has applied it yet or not. ``QUEUE_MAP_PENDING`` tells the host whether
written values are still waiting.

The card does not apply a write at once. Every write of ``QUEUE_MAP[q]``,
changed or not, gives queue q a pending value. A write to a queue that already
has a pending value replaces that value and keeps its due time, so the newest
value is the one applied and an older value is never applied after a newer one.
A pending value falls due at the later of its write and 900 core cycles (10 us)
after the last application of queue q. The card applies due values one at a
time, in the order in which they fell due and at least 25 core cycles apart.
Of two values that fall due in the same cycle, the one that fell due through
its write is applied first. The host may therefore write any entry at any time
and at the full rate of the register bus. The window wait bound of the
specification holds whatever the host writes.

A value is applied in the cycle in which the card takes it from the pending
values. From the next cycle queue q alone is held for eight core cycles. No
frame of queue q is released in that time, and the other queues are released
as before. A value that differs from the port in use remaps the queue as
described in the specification's queue remap section. A value equal to the
port in use changes no setting, but it holds the queue like any other value.

A write to a queue that has no pending value and was last applied more than
10 us earlier is applied within 27 core cycles of reaching the reorder unit
when no other value is waiting. The longest time from a write to its
application is 1,829 core cycles (20.3 us) after the write reaches the reorder
unit, which it does less than 0.1 us after its hand-over. That case is a write
to a queue applied in the same cycle, so that its value falls due 10 us later,
behind values that the writes of the preceding 10 us have made due. The
register bus delivers at most one write every 25 core cycles, so no more than
38 values that have fallen due ever wait to be applied. The pending values have
room for all 256 queues, and with all of them pending a value would be applied
at most 7,303 core cycles (81.1 us) after its write. The window reference
derives both figures (Queue map writes).

.. list-table:: ``QUEUE_MAP_PENDING`` (0x0008)
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 8:0
     - ``pending_queues``
     - 0
     - Queues that hold a pending value, 0 to 256. Zero means that every
       written value has been applied.

The count falls with every application and rises with every write to a
queue that had no pending value. A core reset discards every pending value.
Writes during the 256 core cycles of initialisation after a core reset become
pending values and are applied from the end of the initialisation, 25 cycles
apart.

Context access
~~~~~~~~~~~~~~

The host reads and writes whole session contexts through these registers. The
135 data bits are the context data bits of the specification, the check bits are
computed by the card.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Meaning
   * - 0x0200
     - ``CTX_INDEX``
     - 15:0
     - Index of the context to read or write
   * - 0x0201
     - ``CTX_COMMAND`` write
     - 1:0
     - 1 reads the context into ``CTX_DATA``, 2 writes ``CTX_DATA`` to the context, other values are ignored
   * - 0x0201
     - ``CTX_COMMAND`` read
     - 0
     - busy, a command is in progress
   * - 0x0201
     - ``CTX_COMMAND`` read
     - 1
     - The last read found and corrected a single-bit error
   * - 0x0201
     - ``CTX_COMMAND`` read
     - 2
     - The last read found an uncorrectable error, ``CTX_DATA`` holds the data bits as read
   * - 0x0204 to 0x0207
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - 31:0
     - Context data bits 32k + 31 to 32k for ``CTX_DATAk``
   * - 0x0208
     - ``CTX_DATA4``
     - 6:0
     - Context data bits 134:128

All of them reset to zero. A command sets busy, and busy clears when the context
has been read into ``CTX_DATA`` or written to the SRAM. A write clears bits 1 and
2. A lookup that starts after busy has cleared sees the written context.

Error injector
~~~~~~~~~~~~~~

The injector flips bits of the 144-bit context code word, either in the words
read from the SRAM before they are decoded or in the words written to it. Bit
numbers count code word bits ``c[143:0]`` as the specification lays them out.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x0300
     - ``INJECT_CONTROL``
     - 1:0
     - 0
     - Mode, 0 off, 1 flip bit A, 2 flip bits A and B, 3 random
   * - 0x0300
     - ``INJECT_CONTROL``
     - 2
     - 0
     - Target, 0 read data of lookups, 1 write data of lookups
   * - 0x0300
     - ``INJECT_CONTROL``
     - 3
     - 0
     - Continuous, every eligible access is corrupted while set
   * - 0x0301
     - ``INJECT_BIT_A``
     - 7:0
     - 0
     - Code word bit flipped in modes 1 and 2, values above 143 flip nothing
   * - 0x0302
     - ``INJECT_BIT_B``
     - 7:0
     - 0
     - Second code word bit flipped in mode 2
   * - 0x0303
     - ``INJECT_RATE``
     - 31:0
     - 0
     - Random mode flips each code word bit of an eligible access with probability ``INJECT_RATE`` / 2\ :sup:`32`, drawn once per 36-bit word
   * - 0x0304
     - ``INJECT_SEED``
     - 31:0
     - 1
     - Seed of the random mode sequence, loaded when the register is written

Writing ``INJECT_CONTROL`` with a mode other than 0 and bit 3 clear arms one
shot, which corrupts the next eligible access and then disarms. Every corrupted
access counts once in counter 101. ``INJECT_RATE`` is a rate per bit. In
random mode each 36-bit word of an access draws once and has one bit flipped
with probability q = min(1, 36 r), where r = ``INJECT_RATE`` / 2\ :sup:`32`, so
a read access of four words is corrupted with probability
p = 1 − (1 − q)\ :sup:`4`. The number K of corrupted read accesses among N is
binomial, and the injector meets its rate when K lies within
Np ± (4 sqrt(Np (1 − p)) + 2), a band at least four standard deviations wide.
The bit positions of the random mode and its sequence are given in the session
lookup reference.

Context table clear and scrub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset the card makes one pass over the 65,536 contexts in
index order. The pass after configuration is a clear, and every later pass is a
scrub. The SRAM holds arbitrary data after power-up, so a scrub then would
report most contexts as uncorrectable, while after a later reset the contexts
that the host wrote are still in the SRAM and must be checked.

The clear writes every context with all 135 data bits zero and their check
bits, which is an invalid context with a correct code. It reports no error. It
counts in no counter and never sets ``SCRUB_STATUS`` bit 1 or
``INTERRUPT_STATUS`` bit 3. Without lookups it writes one context every four
``core_clk`` cycles, 262,144 cycles or 2.9 ms, and lookups lengthen it by the
SRAM cycles that they take.

The scrub reads every context once. A single-bit error is corrected and the
corrected word is written back, with the other words and the frame state left
as they are. An uncorrectable context is counted and left as it is. The first
uncorrectable context sets ``SCRUB_STATUS`` bit 1 and its index. Without other
SRAM traffic the scrub takes as long as the clear, plus one cycle for each
corrected word.

While the clear runs, the table is treated as already cleared:

* A lookup is taken at the usual rate and answered with a drop verdict for an
  invalid context, whatever its index holds in the SRAM. It counts in
  ``LOOKUPS`` (96) and ``INVALID_CONTEXTS`` (100) and in no error counter, no
  frame state is written back and the error injector corrupts none of these
  lookups. A one-shot armed during the clear waits for the first lookup after
  it.
* A ``CTX_COMMAND`` is taken and stays busy until the clear has ended, and is
  then carried out as usual, so a read returns zero data with bits 1 and 2
  clear. A context written by the host is therefore never overwritten by the
  clear, and the host may load its contexts as soon as the card is configured.

A lookup that starts after the clear has ended sees the cleared context or the
context that the host wrote since. During the scrub, lookups and host context
commands are served ahead of it.

.. list-table:: ``SCRUB_STATUS`` (0x0310)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - The pass after the last core reset has finished. A clear has finished
       when the write of context 65,535 has been issued, and a scrub when the
       read of context 65,535 has been checked.
   * - 1
     - ``uncorrectable``
     - The scrub found an uncorrectable context
   * - 2
     - ``clear``
     - The pass after the last core reset is the clear
   * - 31:16
     - ``first_uncorrectable``
     - Index of the first uncorrectable context, zero while bit 1 is clear

.. list-table:: ``SCRUB_PROGRESS`` (0x0311)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 16:0
     - ``contexts``
     - Contexts whose write (clear) or read (scrub) the pass has started,
       0 to 65,536

Both registers are cleared by a core reset. The end of either pass sets
``INTERRUPT_STATUS`` bit 1.

Which pass runs is decided by a flag that only the loading of the
configuration image sets to zero. It is a register without reset, and it is set
when a clear has issued its last write. A core reset leaves it alone, so a
clear that has finished never runs again until the next configuration, and a
clear that a core reset cuts short starts again from context 0 after that
reset.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Event
     - Contexts
     - Pass after it
   * - Configuration, at power-up or when the image is loaded again
     - Arbitrary
     - Clear
   * - Core reset before a clear has finished
     - Partly cleared
     - Clear, from context 0
   * - Board reset (``reset_n`` low)
     - Kept
     - Scrub
   * - PLL A loss of lock and relock
     - Kept
     - Scrub

A core reset keeps the contexts, because the SRAM controller completes the
writes that it has issued when the reset reaches it and then deselects the
SRAM, so no context is left half written. The host therefore need not load the
table again after a core reset. A loss of lock of PLL A disturbs the SRAM
clock, so its contexts are scrubbed. A board reset is scrubbed in the same way,
because the board can also hold ``reset_n`` low after a supply fault, when the
SRAM contents are no longer certain, and the scrub takes only SRAM cycles that
lookups leave free. The card cannot tell a power-up from a new load of the
image, and an earlier image may have left contexts of another layout, so every
configuration clears. The register bus has no command that resets the core. A
host that needs a core reset drives ``reset_n``, where the board gives it that
pin, with the outcome of a board reset.

MDIO
~~~~

``MDIO_COMMAND`` (0x0400) sends one clause 22 frame. A write with a valid
operation starts the frame, and a write while busy or with any other operation is
ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 15:0
     - Data of a write frame
     - Data of the last read frame
   * - 20:16
     - Register address
     - Zero
   * - 25:21
     - PHY address
     - Zero
   * - 27:26
     - Operation, 1 write, 2 read
     - Zero
   * - 31
     - Ignored
     - busy, a frame is being sent

The frame is 32 preamble ones, start 01, operation (01 write, 10 read), PHY
and register address most significant bit first, turnaround (10 on a write,
released on a read) and 16 data bits, 64 cycles of ``mdc`` in all, or 25.6 us.
``mdc`` is ``core_clk`` divided by 36, 200 ns high and 200 ns low, and runs only
during a frame. ``mdio`` changes one ``core_clk`` cycle (11.1 ns) after the
falling edge of ``mdc``, and read data is sampled 366.7 ns after the rising edge
that precedes it. The card releases ``mdio`` during the
turnaround and data of a read and between frames. Read data of a missing PHY
is 0xFFFF through the board pull-up. Busy clears after the last cycle of the
frame.

Statistics counters
~~~~~~~~~~~~~~~~~~~

``COUNTER[n]`` (0x1000 + n) counts events of one kind. Every counter is 32 bits
wide, counts each event once, wraps from 0xFFFFFFFF to zero, is cleared by a
core reset and cannot be written. Counters not listed never count and read as
zero. Access port p uses counters 16p to 16p + 15 and worker port w counters 64
+ 8w to 64 + 8w + 7.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Counter
     - Name
     - Event
   * - 16p + 0
     - ``RX_FRAMES``
     - A frame of access port p reached the parser's decision, good or bad
   * - 16p + 1
     - ``RX_FCS_ERRORS``
     - A received frame with an FCS error
   * - 16p + 2
     - ``RX_LENGTH_ERRORS``
     - A received frame that was too long (cut at ``MAX_FRAME_LENGTH``) or too short
   * - 16p + 3
     - ``RX_OVERFLOWS``
     - A received frame cut because the receive FIFO was full
   * - 16p + 4
     - ``RX_PHY_ERRORS``
     - A received frame with RX_ER during the frame, or with a nibble-shifted SFD (alignment error), which also counts in ``RX_FCS_ERRORS`` unless it is cut at ``MAX_FRAME_LENGTH``
   * - 16p + 5
     - ``RX_CLOCK_LOSSES``
     - The receive clock of the port stopped
   * - 16p + 6
     - ``PPPOE_FRAMES``
     - A PPPoE session frame was tagged
   * - 16p + 7
     - ``L2TP_FRAMES``
     - An L2TPv2 or L2TPv3 session frame was tagged
   * - 16p + 8
     - ``EXCEPTION_FRAMES``
     - A frame was tagged for the exception queue
   * - 16p + 9
     - ``FRAGMENTS``
     - An outer IPv4 fragment was tagged as an exception frame (class 6). A reassembled datagram of class 6 counts ``REASSEMBLED`` instead.
   * - 16p + 10
     - ``PFC_DROPS``
     - A session frame with a compressed PPP protocol field was dropped
   * - 16p + 11
     - ``MALFORMED_DROPS``
     - A frame with an inconsistent or short header was dropped without a tag
   * - 16p + 12
     - ``REFUSED``
     - A frame was discarded because its queue had 64 entries outstanding (a refused reassembled datagram counts 120 + p instead)
   * - 16p + 13
     - ``STALE_END_REPORTS``
     - An end report was answered stale and the port freed the chain
   * - 16p + 14
     - ``NO_CELL_DROPS``
     - A frame was cut because no free cell was available
   * - 16p + 15
     - ``RX_DISCARDS``
     - A frame of access port p was discarded whole before the parser's decision
   * - 64 + 8w + 0
     - ``TX_FRAMES``
     - A frame was sent by worker port w
   * - 64 + 8w + 1
     - ``STALE_EPOCH``
     - A descriptor was discarded because its map epoch was stale
   * - 64 + 8w + 2
     - ``TAIL_DROPS``
     - A descriptor was discarded because the port was over ``PORT_SHARE``
   * - 64 + 8w + 3
     - ``FENCE_DISCARDS``
     - A released frame was discarded by the fence of a remap
   * - 64 + 8w + 4
     - ``PAUSE_FRAMES``
     - A PAUSE frame was received
   * - 64 + 8w + 5
     - ``WORKER_RX_DISCARDS``
     - A received frame other than PAUSE was discarded
   * - 64 + 8w + 6
     - ``TX_UNDERRUNS``
     - A frame was cut because the transmit FIFO ran empty
   * - 64 + 8w + 7
     - ``WORKER_RX_CLOCK_LOSSES``
     - The receive clock of worker port w stopped
   * - 96
     - ``LOOKUPS``
     - A lookup completed, during the clear of the context table as well
   * - 97
     - ``CORRECTED``
     - A lookup corrected a single-bit error
   * - 98
     - ``UNCORRECTABLE``
     - A lookup found an uncorrectable context
   * - 99
     - ``KEY_MISMATCHES``
     - A lookup dropped the frame for a key, encapsulation or port mismatch
   * - 100
     - ``INVALID_CONTEXTS``
     - A lookup dropped the frame because the context was not valid, or because it ran during the clear of the context table
   * - 101
     - ``INJECTED``
     - The error injector corrupted an access
   * - 102
     - ``SCRUB_CORRECTED``
     - The scrub corrected a context
   * - 103
     - ``SCRUB_UNCORRECTABLE``
     - The scrub found an uncorrectable context
   * - 104 + p
     - ``REASSEMBLY_FRAGMENTS``
     - An outer fragment that arrived on access port p was answered Store or Discard by the reassembly unit
   * - 108 + p
     - ``REASSEMBLED``
     - A reassembled datagram, session data or not, whose completing fragment arrived on access port p was granted its tag
   * - 112
     - ``RELEASED``
     - A ready entry was released to a descriptor queue. A frame discarded by a remap fence is not counted.
   * - 113
     - ``DROPPED_RELEASES``
     - A dropped entry was released
   * - 114
     - ``HOLE_TIMEOUTS``
     - The hole timer released an entry
   * - 115
     - ``VERDICT_DROPS``
     - A lookup verdict was drop, for an entry not yet released
   * - 116
     - ``LATE_VERDICTS``
     - A verdict, good or drop, arrived for an entry already released, including verdicts during the initialisation after a core reset
   * - 117
     - ``REASSEMBLY_TIMEOUTS``
     - An open reassembly was dropped by its timer
   * - 118
     - ``REASSEMBLY_OVERLAP_DROPS``
     - An open reassembly was dropped at a fragment that overlaps or duplicates one already answered Store, a ninth fragment, a last fragment with another end than the one known, a fragment that ends beyond the known end or a last fragment that ends before another, a fragment with MF set whose payload is not a multiple of 8 bytes, or a fragment with a non-zero offset and no payload
   * - 119
     - ``REASSEMBLY_LIMIT_DROPS``
     - An open reassembly was dropped because a segment reached the reassembly cell limit of its port, or because its unfragmented frame would exceed ``MAX_FRAME_LENGTH``
   * - 120 + p
     - ``REASSEMBLY_DROPS``
     - An open reassembly was dropped, for any cause, counted on the port of the fragment or segment report that caused it, of the completing fragment for a refused tag, and of the fragment that opened the entry for a timeout
   * - 124
     - ``REASSEMBLY_EXPIRED_FRAGMENTS``
     - A segment was reported for an entry that its timer dropped while the segment was stored, and was freed

Every frame that starts with an SFD on the receive pins of access port p is
counted exactly once, in ``RX_FRAMES`` or in ``RX_DISCARDS``. A frame is a
receive discard when

* the port is disabled in ``CONTROL`` at its first byte (at the MAC), or when it
  starts while the parser is disabled,
* it has four bytes or fewer after FCS removal, or none after the SFD,
* its first word finds the receive FIFO without room,
* its first byte arrives while the receive FIFO is held by a reset of either
  side or before the configuration has reached the receive domain after a
  receive reset,
* its first word is in the receive FIFO, not yet taken by the parser, when a
  receive reset empties the FIFO,
* it is aborted by a flush or by a start word before its tag or drop decision,
  or its own start word aborts the frame before it.

Every received frame has exactly one outcome, so ``RX_FRAMES`` equals the sum of
``PPPOE_FRAMES``, ``L2TP_FRAMES``, ``EXCEPTION_FRAMES``, ``PFC_DROPS``,
``MALFORMED_DROPS``, ``REFUSED`` and ``REASSEMBLY_FRAGMENTS`` (counter
104 + p) of the port once no frame is in flight. ``FRAGMENTS``, the MAC error
counters, ``NO_CELL_DROPS`` and ``REASSEMBLY_EXPIRED_FRAGMENTS`` count properties
of frames already counted as received. A fragment counts on the port where it
arrived, whatever port opened its entry or completes its datagram, so the sum
holds for each port even when the fragments of one datagram arrive on several.
``REASSEMBLED`` and ``REASSEMBLY_DROPS`` count datagrams and are not terms of it.
Counters 117 to 119 and 124 are card-wide. Every dropped reassembly counts one
``REASSEMBLY_DROPS`` event and at most one of counters 117 to 119.

A reset of the port's receive domain empties its receive FIFO. Apart from
``board_reset``, which resets the core and clears the counters as well, the
receive domain is reset by a clock loss, and the port's counts go on through it.
A frame whose first word the parser has taken is ended by the flush and counted
as above. A frame whose first word is still in the receive FIFO is a receive
discard. The MAC counts these frames in ``RX_DISCARDS`` while the core side of
the FIFO is held by the pair reset, at most one every two ``core_clk`` cycles,
so every count has been made by the time the port rejoins. Two kinds of frame
are not counted, because nothing of them has reached ``core_clk``:

* the frame in progress whose first word had not entered the receive FIFO when
  the receive domain went into reset, which the reset clears (the first word
  enters the FIFO at the rising edge of RXC that carries the 14th byte after
  the SFD, and a frame whose clock stopped once 14 bytes after the SFD had been
  on the pins is counted, but not one whose clock stopped after 13),
* a frame that starts while the receive domain is held in reset, which the
  receiver does not see.

A frame that the MAC discards at its first byte (a disabled port, a held FIFO
or a configuration not yet crossed) is counted when its clock stops once 6
bytes after the SFD have been on the pins, and not when it stops after 5.

A core reset clears the counters and loses the frames then in the receive FIFO
or in the parser without a count. The rule therefore holds exactly between two
moments at which no frame is on the wire or in the card and between which no
core reset occurred, less the frames of the two kinds above. After a core reset
every frame that starts once the reset has ended and the port has been
configured is counted.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, either order can be observed and
both are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two writes back to back
     - Applied in the order of the transfers. A write is complete in the core
       before the next transfer is handed over, otherwise the later transfer
       reports busy and is ignored.
   * - Write followed by a read of the same register
     - The read returns the written value (after clamping).
   * - ``qspi_cs_n`` rises right after the last data edge of a write
     - The write takes effect.
   * - Transfer during a core reset
     - Ignored, status bit 0 set, no register changes.
   * - Write handed over shortly before a core reset
     - Completed or lost, the registers then hold their reset values either way.
   * - Counter read against an event of that counter
     - No event is lost. The read returns the count either before or after the
       event, and the next read includes it.
   * - Host write of ``INTERRUPT_STATUS`` against a new event of the same bit
     - The event wins and the bit stays set.
   * - ``CTX_COMMAND`` written while busy
     - Ignored. Writes of ``CTX_INDEX`` and ``CTX_DATA0`` to ``CTX_DATA4`` while
       busy are ignored as well.
   * - Host context write against lookups of the same index
     - The write is issued to the SRAM only when no lookup is in flight in the
       SRAM pipeline. A lookup that started earlier sees the whole old context,
       and a lookup that starts after the write sees the whole new context. No
       per-frame update built from the old context lands after the new context.
       A host context read is ordered the same way.
   * - End report against hole expiry of the same entry
     - The release wins. The entry is released as dropped, the end report is
       answered stale and the parser frees the chain (counters 16p + 13 and 114).
   * - Tag requests of two access ports in the same cycle
     - Granted one at a time by round robin among the parsers, so either order
       can be observed. Frames of one queue leave in the order of their grants,
       and a session whose frames arrive on two ports at once can therefore
       leave in either order.
   * - Frames of several queues released to one worker port
     - The order among queues is free. The order within a queue is kept.
   * - Lookups, the scrub and host context commands on the SRAM
     - Lookups are served first. A scrub burst starts only when no lookup
       waits, and a host context command waits as the row on context writes
       states. No request is lost.
   * - Error injector against the scrub, the clear and host context commands
     - Only lookups are corrupted. Scrub reads, the clear and host reads and
       writes never are.
   * - Access ports that need a cell while few are free
     - Each port holds one free cell ahead of its need. Which port takes the
       last free cell is free, and a port that finds none cuts its frame and
       counts it in ``NO_CELL_DROPS``.
   * - ``MDIO_COMMAND`` written while busy
     - Ignored.
   * - ``RX_DELAY[n]`` written while busy
     - Ignored. Writes to other ports are independent.
   * - ``RX_DELAY[n]`` load or step against traffic of port n
     - The frame on the wire while the cells change can be received with
       errors and is counted by the port's error counters. No other port is
       affected.
   * - Lookup during the clear of the context table
     - Dropped as an invalid context, whatever the SRAM holds at its index.
   * - ``CTX_COMMAND`` during the clear of the context table
     - Taken, busy until the clear has ended, then carried out. The clear never
       overwrites a context that the host has written.
   * - ``INJECT_CONTROL`` arms a one-shot while one is pending
     - One shot stays pending, and it is carried out with the settings current at
       the access it corrupts.
   * - ``MAX_FRAME_LENGTH``, ``L2TP_PORT`` against traffic
     - Take effect at the next frame start of each access port. A frame in
       progress keeps the old value. The reassembly unit compares a datagram's
       unfragmented length with ``MAX_FRAME_LENGTH`` as it is at each fragment
       request.
   * - ``L2TPV3_CONTROL[p]``, ``L2TPV3_SESSION_PREFIX`` against traffic
     - Take effect at the next frame start of each access port. A frame in
       progress keeps the values it started with, and a granted tag, its index
       and its key are kept.
   * - ``L2TPV3_CONTROL[p]``, ``L2TPV3_SESSION_PREFIX`` against an open reassembly
     - The reassembly goes on. Its first fragment was parsed with the values at
       its start, and later fragments carry no L2TPv3 header. A fragment that
       starts after ``enable`` has been cleared is class 5 and joins no
       reassembly, so a datagram whose missing fragments arrive on that port
       ends by its timer.
   * - L2TPv2 and L2TPv3 fragments of one LAC with equal identification
     - Kept apart by the protocol in the reassembly key. Each datagram is
       reassembled on its own.
   * - Fragments of one new datagram on two access ports in the same cycle
     - The reassembly unit serves one at a time, round robin among the parsers.
       The first served opens the entry and the other joins it, so either port
       can be the opener. One entry is opened.
   * - Fragment request or segment report against the timer of its entry
     - The order is free. A due timer job is served when no request or report
       waits, or after at most four of them, and acts on the entry as it then
       is. A fragment served before it joins the entry, and a report served
       before it that completes the datagram completes it. A request served
       after it finds the entry dropped (Discard) or, once the entry is free,
       opens a new one. A segment whose entry the timer drops while it is
       stored is freed at its report and counted in counter 124.
   * - Segment report against a drop of its entry by another port's fragment
     - The segment is freed at its report with a free request of its own. The
       drop is counted once, at the fragment that caused it.
   * - Completion against a refusal of the datagram's queue
     - The parser of completion frees the chain and the datagram counts
       ``REASSEMBLY_DROPS`` on that port, not ``REFUSED``.
   * - Link writes of the reassembly unit against links of the parsers
     - The parsers' links are always taken, and a link of the unit is written
       in a cycle that the turn of the parsers leaves empty, within five
       cycles. Every link of a datagram is taken before its hand-off or the
       free request of its drop, and no read or free walk of the chain starts
       before the link is written.
   * - Free requests of the ten requesters
     - Taken one at a time in turn. The order among requesters is free, and no
       request is lost.
   * - Fragments of one datagram when no entry is left
     - Each fragment that finds no entry is class 6, stored whole. A later
       fragment that finds an entry freed in between opens it, and that
       datagram then times out.
   * - ``access_enable``, ``worker_enable`` against traffic
     - ``access_enable`` takes effect at the next frame start of each access
       port, and ``worker_enable`` at the next frame that the port's framer
       builds. A frame in progress is completed, and frames already in a worker
       port's transmit FIFO leave unchanged.
   * - ``EXCEPTION_QUEUE``, ``tagger_pause`` against traffic
     - Take effect at the next tag request. A granted tag is kept.
   * - ``HOLE_TIMEOUT`` against traffic
     - Takes effect at the next comparison of a head entry, so entries already
       waiting are judged by the new value. A lowered value releases at once
       every incomplete head older than it, which counts against the hole-burst
       limit of the window wait bound.
   * - ``PORT_SHARE`` against traffic
     - Takes effect at the next descriptor of each worker port. Descriptors
       already queued stay.
   * - ``REASSEMBLY_CELL_LIMIT`` against traffic
     - Takes effect at the next cell that a segment of each access port takes.
       Cells already held stay, so a port can hold more than a lowered limit
       until the datagrams that hold them complete or are dropped.
   * - Worker addresses, ``STEER_ETHERTYPE`` against traffic
     - Take effect at the next frame that the port's framer builds. Frames
       already in its transmit FIFO leave unchanged. The two halves of an
       address are separate writes, so a frame can be built between them with
       one half new.
   * - ``QUEUE_MAP[q]`` changed against traffic of queue q
     - The queue's map epoch advances. Descriptors released before the change
       and still queued at the old port are discarded (counter 64 + 8w + 1 of the
       old port). Frames of the queue that had passed the old port's epoch check
       are still sent there, and until they have all been sent every newly
       released frame of the queue is discarded (counter 64 + 8w + 3). No frame
       of the queue leaves after a newer frame of the queue.
   * - ``QUEUE_MAP[q]`` applied against a release run of queue q
     - The run ends at its next read without releasing in it and goes on
       from the same frame after the hold, so the order of the queue is kept.
       A run of expired frames is taken up again ahead of every other expired
       queue once the hold has ended.
   * - ``QUEUE_MAP[q]`` changed while the fence of an earlier change of q is live
     - The epoch advances and the port changes, and the earlier fence stays
       with its old port and target. Released frames of the queue are discarded
       until that fence ends.
   * - ``QUEUE_MAP[q]`` written with its current value against traffic of queue q
     - Holds the queue when it is applied, as any value does. Port, epoch and
       fence stay as they are, a live fence included.
   * - ``QUEUE_MAP[q]`` written while an earlier value of q is pending
     - The new value replaces the pending one and keeps its due time. Only the
       newest value is applied, once.
   * - ``QUEUE_MAP[q]`` written within 10 us of the last application of q
     - The value waits until 10 us after that application.
   * - ``QUEUE_MAP[q]`` written in the cycle in which its pending value is applied
     - The earlier value is applied. The new value becomes pending and falls
       due 10 us after that application.
   * - A value that falls due through its write and a value of another queue
       that falls due in the same cycle through the 10 us spacing
     - The value of the write is applied first, the other one 25 cycles later
       at the earliest.
   * - ``QUEUE_MAP[q]`` read while a value of q is pending
     - Returns the pending value, the last one written.
   * - ``HASH_SEED`` against traffic
     - Allowed only by this procedure: set ``tagger_pause``, read ``STATUS``
       until ``windows_empty`` is set, write ``HASH_SEED``, clear
       ``tagger_pause``. A seed written otherwise can deliver frames of one
       session out of order.
   * - Host write against a hardware update of one register
     - Only ``INTERRUPT_STATUS``, ``CTX_DATA`` and the read halves of
       ``CTX_COMMAND`` and ``MDIO_COMMAND`` are updated by the card. The rules
       above cover each of them.

Core reset
----------

A core reset sets every register to its reset value, clears ``INTERRUPT_STATUS``,
every counter and ``QUEUE_MAP`` to its default, discards every pending map
value, ends an MDIO frame at once
(``mdc`` low, ``mdio`` released) and abandons a context command. It keeps the
contexts in the SRAM and starts the clear or the scrub of the context table
described above. A reset of the
bus clock domain alone does not exist. ``qspi_cs_n`` high only resets the state of
the transfer in progress.
