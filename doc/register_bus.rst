Register Bus Unit
=================

The register bus unit (``register_bus``) connects the host's QSPI bus to the
core. It holds the configuration registers, the queue map shadow, the context
access registers, the error injector settings, the statistics counters, the
interrupt logic and the MDIO master. What the host sees at the pins and in the
registers is given in the interface specification. This page describes the
structure behind it and what the neighbouring units must provide.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Content
   * - ``qspi_front``
     - ``qspi_sck``
     - Transfer decoder, held request, status byte, read shift register, next value of the ``qspi_io`` I/O registers
   * - ``register_file``
     - ``core_clk``
     - Request capture, registers, queue map shadow, context sequencing, interrupt
   * - ``statistics``
     - ``core_clk``
     - 128 counters in block RAM with LFSR pre-counters
   * - ``mdio_master``
     - ``core_clk``
     - Clause 22 frames, ``mdc`` at ``core_clk`` / 36

The front end has three groups of state. The bit counter and the command
decoder are reset by ``qspi_cs_n`` high. The request toggle, the held address,
data and direction and the synchronizers towards the core are reset only by the
core reset, bridged into ``qspi_sck`` (asserted at once, released on the second
rising edge), so a write handed over at edge 14 survives ``qspi_cs_n`` rising
right after it. The read shift register is cleared by ``qspi_cs_n`` high as
well.

The inputs are sampled by fabric flops on the rising edge, which keeps the
hand-over of a write at edge 14. The outputs leave the output and tristate
registers of the four ``qspi_io`` I/O cells (OFS1P3DX and OFS1P3BX in
``card_top``), clocked on the rising edge of ``qspi_sck``. ``qspi_front``
therefore gives, on ``qspi_io_out`` and ``qspi_io_oe``, the nibble and the drive
for the next rising edge: the status nibbles at counts 14 and 15 of a write and
5 + D and 6 + D of a read, then the read shift register, and the drive from the
first of these counts until the count of the last nibble. The I/O registers
share one set/reset line per cell, which ``qspi_cs_n`` drives, so chip select
high turns the drive off without a clock edge and the registers hold no state
from one transfer to the next.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
     - Bound
   * - ``core_reset``
     - core, bus
     - Reset bridge, two flops
     - none needed
   * - ``request_toggle``
     - bus, core
     - Two-flop toggle synchronizer, cleared at both ends by the core reset
     - none needed
   * - ``request_addr``, ``request_data``, ``request_write``
     - bus, core
     - Held from the toggle edge until answered, captured when the synchronized toggle changes
     - below one ``core_clk`` period
   * - ``done_toggle``
     - core, bus
     - Two-flop toggle synchronizer
     - none needed
   * - ``read_data``
     - core, bus
     - Held until the next request, loaded into the read shift register at rising edge 7 + D, after the synchronized toggle has arrived
     - below one ``qspi_sck`` period
   * - ``dummy_cycles``, ``host_irq``
     - core, bus
     - Two-flop synchronizers of quasi-static levels
     - none needed
   * - ``pll_core_locked``, ``pll_tx_locked``, ``mdio_in``
     - pins or PLL, core
     - Two-flop synchronizers
     - none needed

Request pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registers
     - Counters
   * - C
     - Request captured
     - Counter selected, the scan skips this slot
   * - C + 1
     - Address decoded, written values clamped, group index copies loaded
     - First mux level, RAM read
   * - C + 2
     - Write applied, first read level: one register per group
     - Second mux level
   * - C + 3
     - Second read level: groups merged, queue map second level
     - Position from the LFSR state
   * - C + 4
     - Third read level
     - Events since the stored position
   * - C + 5
     - Answer and done toggle
     - New count
   * - C + 6
     -
     - Answer and done toggle

Cycle C follows the second synchronizer edge. Reads have no side effect.
Requests are handled one at a time, because the bus side hands over the next
one only after the done toggle has arrived.

The first read level forms four groups side by side, each into its own
register: the plain registers as an AND-OR of their one-hot selects, the
worker addresses, the context data words and the sixteen partial queue map
multiplexers. The three indexed groups take their own copy of the low address
bits, loaded only for an address inside the group, so that synthesis does not
merge the copies and each can be placed by the registers it selects. No level
has more than a 16-to-1 multiplexer or an OR of 23 terms between two registers.

Read latency
~~~~~~~~~~~~

The host's dummy cycles must cover the longest read, which is a counter read.
Counted from the first synchronizer edge of the request toggle, a counter read
answers after 2 + 6 = 8 cycles and any other register after 2 + 5 = 7 cycles,
so the register path, with its three read levels, stays one cycle shorter than
the counter path. The toggle reaches the first synchronizer edge within its
routed delay and one cycle, which gives 9 and 8 cycles, 100.0 ns and 88.9 ns at
90 MHz, plus the two routed crossing delays. The done toggle must reach the
first bus-side synchronizer before rising edge 5 + D, (D - 1) periods of
``qspi_sck`` after the hand-over at edge 6.

.. list-table::
   :header-rows: 1

   * - Crossing delays
     - Counter read
     - D = 7 (120 ns)
     - D = 8 (140 ns)
   * - routed, commit aecc13e: 4.08 towards the core, 3.82 back
     - 107.9 ns
     - 12.1 ns to spare
     - 32.1 ns to spare
   * - clock plan bounds: 11.1 towards the core, 20 back
     - 131.1 ns
     - 11.1 ns short
     - 8.9 ns to spare

The routed figures are the worst of the out-of-context runs and the full-size
runs of commit aecc13e (the run record of the pipelined read path). The reset
value of 8 covers the bounds. A host that sets 7 relies on the routed delays.

After a core reset
------------------

The core reset clears both ends of the request crossing. Through the reset
bridge it holds the request toggle low in ``qspi_sck``, and in ``core_clk`` it
clears both synchronizer flops, the edge detector and the done toggle. No stale
toggle is left, so nothing is replayed and nothing needs to be absorbed. A
simulation assertion in ``register_file`` fails when the request toggle is high
at a core edge during the core reset.

The units behind the register file leave the core reset at different times.
Cycle 0 is the first ``core_clk`` cycle with ``core_reset`` low, and core edge n
is the n-th rising edge after ``core_reset`` fell, the one that ends cycle
n - 1.

.. list-table::
   :header-rows: 1

   * - Unit
     - After the core reset
     - Request handling
   * - Registers, queue map shadow, interrupt logic
     - Reset values from cycle 0
     - None needed
   * - ``rx_delay_control`` (8)
     - Load of ``RX_DELAY_VALUE``, ``busy`` set in cycles 0 to 3. A command that meets ``busy`` is dropped.
     - No request is taken until every controller has cleared ``busy``
   * - ``statistics``
     - Host reads served from cycle 0, stored counts taken as zero for 192 cycles
     - None needed
   * - ``session_lookup``, context port
     - ``ctx_command_ready`` low in cycles 0 and 1, a command taken during the context table clear waits for its end
     - ``ctx_command_valid`` held until ``ctx_command_ready``, ``CTX_COMMAND`` reads busy until the response
   * - ``mdio_master``
     - Idle from cycle 0
     - None needed

``units_ready`` is set in the cycle after every receive delay controller shows
``busy`` clear, which is cycle 5, and a request that reaches the edge detector
earlier is held there, neither taken nor answered. The flag follows the
controllers' own ``busy``, so a longer load holds requests longer. A request
whose toggle changes in cycle 0, 1, 2 or 3 is taken in cycle 5 and its done
toggle changes at core edge 11. One that changes in a later cycle k passes the
pipeline without waiting, and its done toggle changes at edge k + 8, or k + 9
for a counter read.

The bus side hands nothing over before the third rising edge of ``qspi_sck``
after the end of the core reset. At 50 MHz that edge lies at least 40 ns after
the end, so its request reaches the first synchronizer flop at core edge 4 and
the edge detector in cycle 5. A transfer therefore never waits for
``units_ready`` and the hold is not visible at the pins.

Statistics
----------

Every counter has an 8-bit maximal-length LFSR in flops, which advances on each
event pulse, so an event costs one LUT per counter and several counters can
count in the same cycle. A scan visits one counter per cycle, translates its
LFSR state into a position by a 256-entry block RAM table, and adds the
distance from the position stored at its previous visit to the 32-bit count in
block RAM. Count and position are written back together. The LFSRs are never
cleared, so a host read is served by the same pipeline without writing back,
and its value is the count at the moment the LFSR state is sampled.

No event is lost as long as the distance between two positions of one counter
stays below the LFSR period of 255. The scan visits every counter once in 128
slots. A host read takes one slot, and the core handles at most one read in nine
cycles, so two visits of one counter are at most 144 cycles apart, and a host
read uses a stored position at most 150 cycles old. One event per cycle on every
counter, the highest rate the event pulses allow, therefore stays below 255.
The simulation model asserts that no counter sees more than 200 events between
two visits. During the first 192 cycles after a core reset no LFSR can have
wrapped, so the pipeline takes zero as stored count and position, and by then
the first scan has written every entry.

Neighbouring units
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Behaviour assumed or provided
   * - ``ctx_command_valid``
     - Held with ``ctx_write``, ``ctx_index`` and ``ctx_write_data`` until ``ctx_command_ready``. Index and data stay unchanged until the response.
   * - ``ctx_response_valid``
     - Required once for every accepted command, read or write, when it is complete. Read data and flags are used for reads only.
   * - ``map_write_valid``
     - One-cycle pulse for every write of a ``QUEUE_MAP`` entry, also when the port does not change. The reorder window advances the epoch only on a change.
   * - ``injector_arm``
     - One-cycle pulse when ``INJECT_CONTROL`` is written with a mode other than off and continuous clear. ``injector`` already holds the new settings in that cycle.
   * - ``cfg.worker_destination``, ``cfg.worker_source``
     - Bits 47:40 hold byte 0 of the address, the first byte on the wire.
   * - ``access_flush``
     - Receive side of each access port held in reset after a clock loss (the MAC's ``flush``). The port has a default of zero, so until it is connected ``STATUS`` reports every access clock present.
   * - ``worker_clock_held``, ``worker_clock_lost``
     - The hold of each worker MAC's clock monitor, level in ``core_clk``, and its one-cycle loss pulse. These ports have no default.

Resources and timing
--------------------

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - Flip-flops
     - DP16KD
   * - ``register_file``
     - 1,739
     - 61
     - 1,738
     - 0
   * - ``statistics``
     - 1,084
     - 33
     - 1,551
     - 3
   * - ``qspi_front``
     - 98
     - 22
     - 166
     - 0
   * - ``mdio_master``
     - 70
     - 6
     - 114
     - 0
   * - ``register_bus``
     - 3,036
     - 123
     - 3,568
     - 3

The figures are from ``synth_ecp5 -nowidelut`` of each module alone. The queue
map shadow is held in flops, 512 flip-flops and about 680 LUTs, so that it
returns to its defaults with the core reset. The four I/O output and four
tristate registers of ``qspi_io`` are in ``card_top`` and not counted here.
Out-of-context placement and routing of commit aecc13e reaches 141.7 to
147.2 MHz on ``core_clk`` against 120 MHz and 204.0 to 215.7 MHz on
``qspi_sck`` against 66 MHz on seeds 1 to 4, with the worst ``core_clk`` path
in the statistics block on every seed (run record of the pipelined read path).
The routed timing of the QSPI pins belongs to the interface timing budget and
was not part of that run.

Verification
------------

The unit testbench (``tb/unit/register_bus_tb.sv``) drives the pins with a QSPI
host at 50 MHz against a 90 MHz core clock, a context port model, a clause 22
PHY model and event pulses. It reads and writes every register, checks the
clamps, the reset values and the outputs towards the core, runs counters under
random and full-rate events, cuts writes 5 ns and 10 ns after edge 14, sends
transfers during a core reset, in the first cycle after a reset and around
resets in mid-traffic, and uses too few dummy cycles.

``VERSION`` must read 0x00010002. ``L2TPV3_SESSION_PREFIX`` and the four
``L2TPV3_CONTROL[p]`` registers are read as zero, with their configuration
fields, after power-up, after the writes to unmapped addresses and after the
core reset in mid-traffic. The prefix is written with its reserved bits set.
Each control register is written in turn with eight values (every field alone,
a cookie length of 3, which reads back as 2, and the reserved bits set), and
after every write all four registers and the enable, cookie length and sublayer
fields of ``cfg`` are compared with the values expected for each port, so that a
write reaching another port's copy is seen. The unmapped addresses are 0x0007,
0x000F, 0x0019 to 0x001B, 0x0038, 0x00FF, 0x0202, 0x0203, 0x0209, 0x0305,
0x0312, 0x0401, 0x1080, 0x2000 and 0xFFFF. Each is written with all ones and
read back as zero, and every reset value is read again afterwards.

At commit eafe579 the testbench passes 4,774 checks with none failing. Eight
copies of that commit's ``register_file``, each with one planted fault, fail it.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Checks failed
   * - ``VERSION`` reads 0x00010000
     - 4
   * - A written cookie length of 3 is kept
     - 72
   * - The enable bit of every control write goes to port 0
     - 49
   * - The sublayer bit of every control read comes from port 0
     - 64
   * - The prefix is decoded at 0x0018 to 0x001B
     - 5
   * - The prefix resets to 1
     - 6
   * - The prefix is repeated in the reserved bits
     - 2
   * - The sublayer field of ``cfg`` follows the enable bit
     - 17

The front end's outputs pass through the same I/O registers as in
``card_top``. Their value reaches the host 4.5 ns after the rising edge in one
transfer and 7.5 ns in the next, the two ends of A13 and A14 of the interface
timing budgets. The host samples at the rising edge, and every change of the
card's output from 2.0 ns before to 1.0 ns after a rising edge is a failure.
The plusargs ``+card_delay_min`` and ``+card_delay_max`` (ps) move the two
delays. The testbench is built and run with these commands.

.. code-block:: sh

   verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module register_bus_tb -Mdir obj_dir/regbus rtl/common/steer_pkg.sv \
     rtl/regbus/*.sv tb/unit/ecp5_io_models.sv tb/unit/register_bus_tb.sv
   obj_dir/regbus/Vregister_bus_tb

The QSPI front end cannot place a request in the first cycles after a core
reset, so a second testbench (``tb/unit/register_reset_tb.sv``) drives
``register_file`` through its bus-side port, with ``statistics``,
``mdio_master``, the eight receive delay controllers and a model of the
lookup's context port, which stays closed for two cycles after the reset. Like
the front end, its bus side clears the request toggle with the core reset. After
each reset it places one read or one write of ``MAX_FRAME_LENGTH``, a counter
that counts in every cycle, ``RX_DELAY[5]``, ``CTX_COMMAND`` or
``MDIO_COMMAND`` in cycle 0 to 10, 12, 16 or 40. Every request must be answered
within 200 cycles and captured exactly once before its answer. At the answer a
write must already show at its unit (``cfg``, the controller busy or stepped,
the context command pending or taken, the MDIO frame started) and a read must
return the reset value or, for the counter, a count inside the window of the
request. A read afterwards must show the write carried out (a counter write
changes nothing), and no receive delay command may meet a busy controller. The
register file of commit 192ec36 answers every request placed in cycle 0 at core
edge 3 without capturing it and fails 23 checks. A copy of commit 842fa73 whose
controllers take three more cycles for the reset load fails 8 checks when
``units_ready`` is set at once, and passes with the flag as built.

.. code-block:: sh

   make -f tb/unit/unit.mk BUILD=$PWD/build/unit register_reset

Not covered are the wrap of a counter at 2\ :sup:`32`, the set-against-clear
collision of an interrupt bit in one cycle, and a core clock that stops during
a core reset.
