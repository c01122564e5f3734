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
     - Transfer decoder, held request, status byte, output shift register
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
right after it. The output register changes on the falling edge and is cleared
by ``qspi_cs_n`` high.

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
     - Two-flop toggle synchronizer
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
     - Held until the next request, loaded on the falling edge after the synchronized toggle has arrived
     - below one ``qspi_sck`` period
   * - ``dummy_cycles``, ``host_irq``
     - core, bus
     - Two-flop synchronizers of quasi-static levels
     - none needed
   * - ``pll_core_locked``, ``pll_tx_locked``, ``mdio_in``
     - pins or PLL, core
     - Two-flop synchronizers
     - none needed

After its reset the core side loads the edge detector and the done toggle from
the synchronized request for three cycles, so a stale synchronizer value is
neither replayed nor left without an answer. The bus side hands over nothing
earlier than three ``qspi_sck`` edges after the core reset has ended.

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
     - Address decoded, written values clamped
     - First mux level, RAM read
   * - C + 2
     - Write applied, first read mux level
     - Second mux level
   * - C + 3
     - Second read mux level
     - Position from the LFSR state
   * - C + 4
     - Answer and done toggle
     - Events since the stored position
   * - C + 5
     -
     - New count
   * - C + 6
     -
     - Answer and done toggle

Cycle C follows the second synchronizer edge. Reads have no side effect.
Requests are handled one at a time, because the bus side hands over the next
one only after the done toggle has arrived.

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
     - 1,854
     - 45
     - 1,616
     - 0
   * - ``statistics``
     - 1,084
     - 33
     - 1,551
     - 3
   * - ``qspi_front``
     - 130
     - 8
     - 174
     - 0
   * - ``mdio_master``
     - 70
     - 6
     - 114
     - 0
   * - ``register_bus``
     - 3,088
     - 92
     - 3,454
     - 3

The figures are from ``synth_ecp5 -nowidelut`` of each module alone. The queue
map shadow is held in flops, 512 flip-flops and about 680 LUTs, so that it
returns to its defaults with the core reset. Out-of-context placement and
routing meets 120 MHz on ``core_clk`` and 66 MHz on ``qspi_sck`` with margin on
four seeds (run record of 21 December 2026). The routed timing of the QSPI pins
belongs to the interface timing budget and was not part of that run.

Verification
------------

The unit testbench (``tb/unit/register_bus_tb.sv``) drives the pins with a QSPI
host at 50 MHz against a 90 MHz core clock, a context port model, a clause 22
PHY model and event pulses. It reads and writes every register, checks the
clamps, the reset values and the outputs towards the core, runs counters under
random and full-rate events, cuts writes 5 ns and 10 ns after edge 14, sends
transfers during a core reset, in the first cycle after a reset and around
resets in mid-traffic, and uses too few dummy cycles. It is built and run with
these commands.

.. code-block:: sh

   verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module register_bus_tb -Mdir obj_dir/regbus rtl/common/steer_pkg.sv \
     rtl/regbus/*.sv tb/unit/register_bus_tb.sv
   obj_dir/regbus/Vregister_bus_tb

Not covered are the wrap of a counter at 2\ :sup:`32`, the set-against-clear
collision of an interrupt bit in one cycle, and a core clock that stops during
a core reset.
