Top-Level Testbench
===================

The top-level testbench ``card_tb`` drives ``card_top`` through its pins only.
Behavioural models stand in for the board: eight RGMII PHYs, the SRAM, the
QSPI host, the 25 MHz oscillator and the pull resistors of the pin and bank
plan. The ECP5 primitives that ``card_top`` instantiates are replaced by
simulation models. A run reads one test case in the file formats of the
Reference Model, configures the card over QSPI, sends the access frames and
compares every frame that leaves a worker port with the frame the model
predicts. It ends with exactly one line ``N passed, N failed``, which counts
the individual checks, and exits with a non-zero status when any check fails
or the watchdog ends the run.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``tb/top/card_tb.sv``
     - Pins, board pull-ups, oscillator, board reset, case reader, host procedures, output checker, scenarios, watchdog
   * - ``tb/models/rgmii_phy.sv``
     - RGMII PHY, one per port, receive and transmit side
   * - ``tb/models/sram_model.sv``
     - Pipelined no-bus-latency SRAM, 512K x 36
   * - ``tb/models/qspi_host.sv``
     - QSPI host of the register bus
   * - ``tb/models/ecp5_sim.sv``
     - EHXPLLL, IDDRX1F, ODDRX1F, DELAYG, DELAYF, OFS1P3DX, OFS1P3BX, IFS1P3DX and BB, compiled only when ``SYNTHESIS`` is not defined
   * - ``tb/top/scenarios_reset.svh``
     - Reset scenarios, included by ``card_tb``, and the report of the bound reset checks
   * - ``tb/top/reset_assertions.sv``, ``tb/top/reset_check_pkg.sv``
     - Reset checks bound into the design units, and the package that collects their failures
   * - ``tb/top.mk``
     - Build and regression targets ``sim``, ``sim-icarus``, ``sim-icarus-fault``, ``sim-sweep``, ``sim-misses`` and ``reset-faults``
   * - ``tests/cases/directed/``
     - Directed cases and ``make_cases.py``, which writes them with the reference model
   * - ``tb/top/scenarios_traffic.svh``
     - Scenarios of PAUSE, tail drops, receive FIFO overflow, packet buffer exhaustion, hole expiry and a board reset in mid-lookup, included by ``card_tb``
   * - ``tests/cases/traffic/``
     - Cases of those scenarios and ``make_cases.py``, which writes them with the reference model and ``model.traffic``
   * - ``scripts/reset_sweep.py``
     - Runs of the board reset stepped through the lookup pipeline, and their coverage of its cycles

``card_top`` is instantiated with ``PHY_RESET_CYCLES`` set to 250, so that the
PHY reset ends 10 us after the board reset instead of 10.5 ms. Every other
parameter keeps its default.

Models
------

ECP5 primitives
~~~~~~~~~~~~~~~

The PLL model measures the period of CLKI and derives the VCO period from
``CLKI_DIV``, ``CLKFB_DIV`` and the divider of the output named by
``FEEDBK_PATH``. Each enabled output has the period of its divider and the
phase ``(CPHASE - (DIV - 1) + FPHASE / 8)`` VCO periods, taken relative to the
feedback output, which is aligned to CLKI. Edge times are computed in
femtoseconds from one anchor, so rounding to the 1 ps simulator resolution
does not accumulate. LOCK rises after 100 reference cycles of a stable
reference. A reference period that moves by more than 0.5 %, a missing
reference edge or a request from the testbench drops LOCK, and the outputs keep
running. The testbench requests a lock loss by the end of a PLL's instance
path (``pll_core`` or ``pll_tx``, changed with ``+core_pll=`` and
``+tx_pll=``) and checks that exactly one PLL took it.

IDDRX1F returns in Q0 the bit taken at a rising edge of SCLK and in Q1 the bit
taken at the falling edge after it, both updated at the next rising edge.
ODDRX1F takes D0 and D1 at a rising edge and sends D0 while SCLK is high and D1
while it is low. The delay elements pass their input through. The I/O
registers start at their set or reset value, as after configuration. In a
four-state simulation BB counts every moment at which its pad reads back other
than its own drive.

RGMII PHY
~~~~~~~~~

The receive side sends the frames of its queue with seven preamble bytes, the
SFD and the idle gaps of the access file, asserting RX_ER where the file asks
for it. Its 125 MHz clock has an offset of up to 80 ppm, drawn per port from
the run's seed, and drifts by a further 5 to 20 ppm on a triangular profile of
50 to 200 us, within 100 ppm in all. The data changes at the PHY's internal
clock edges and RXC follows 2.0 ns later, as with the PHY's internal RXC delay.
The idle count of the next frame runs while the PHY is paused or sends fillers,
so a frame keeps its place in the schedule of the case. A filler is a PPPoE
session frame with version and type 0x12, which the parser drops without a
tag, so fillers can run through a reset without changing any output. The PHY
sends no frame while its reset pin is low, and its receive clock keeps running
then. It can stop its clock in the middle of a chosen frame for a given time.
The rest of that frame is not sent, and the stop counts as idle time of the
next frame.

The transmit side samples TX_CTL and TXD on both edges of TXC, reassembles each
frame and checks the preamble and SFD, TX_ER, the minimum length of 64 bytes
and the FCS. A frame with a defect is handed to the checker marked bad. The
model reports as errors an inter-frame gap below 12 bytes, TX_ER without TX_EN,
a TXC period more than 1 % off 8 ns, an unknown TX_CTL or TXD while TX_EN is
high, and any frame on an access port, which sends idle only.

SRAM
~~~~

The SRAM takes address and control at the rising edge of ``sram_clk``, drives
read data from one edge after a read command and takes write data two edges
after a write command. Its output timing follows the assumptions of the
interface timing budgets: low impedance 1.0 ns, data valid 3.2 ns and hold
1.0 ns after the clock, high impedance 3.0 ns after the clock, with unknown
data in between. It reports a setup time below 1.4 ns or a hold time below
0.4 ns on address, control and write data, found by comparing the inputs at the
clock edge with copies delayed by the setup time and with the inputs one hold
time later, so that a change in the same time step as the edge is caught in
either order of evaluation, a burst cycle (ADV/LD high), unknown
control or address while selected, a read in the cycle after a write (the
interface timing budgets require a deselect cycle between them), write data
taken while its own output is on, and a bus that reads back other than its own
output while it drives. The memory is cleared and then loaded from
``contexts.txt`` before the core PLL locks. ``word`` and ``context_code``
return stored words for checks.

QSPI host
~~~~~~~~~

The host follows the register bus of the Interface Specification in SPI mode 0
at 50 MHz. It drives CS_N low 10 ns before the first rising edge, changes its
nibbles after falling edges, samples on rising edges and keeps CS_N high for
20 ns between transfers. A full transfer raises CS_N 15 ns after the last
rising edge. A cut write raises it a chosen time after rising edge 14 (or an
earlier edge) and skips the status byte. The host checks that the bus reads
its own drive while it drives, that the bus is undriven (all ones through the
pull-ups) during turnaround and dummy cycles and after CS_N rises, that the
card's nibbles are known, that every status byte carries the marker 01 and
that a read reporting not ready returns zero. It follows writes of
``BUS_DUMMY_CYCLES``. Ignored transfers are repeated.

Run
---

A run loads the case, holds the board reset for 2 us and then reads ``IDENT``
back to back. Every transfer that is ignored must say why in its status byte.
The first status byte after the end of the core reset must have the reset-seen
bit set. From the pins that byte is the one of the first transfer carried out,
or the one before it when that transfer was ignored while the reset ended, so
one of the two must show the bit. ``IDENT`` must read 0x46424E47. The testbench then polls ``STATUS``
until both PLLs are locked and ``scrub_done`` is set, writes ``registers.txt``
and reads every written register back against its documented read-back value.
Before traffic ``STATUS`` must show 2,048 free cells and empty windows, and
``SCRUB_STATUS`` must show the scrub finished and report an uncorrectable
context exactly when the case expects one. All four access PHYs then start
together.

Every frame that a worker PHY takes apart goes to the checker as it ends. The
checker finds the frame's queue in tag byte 1 and compares the frame byte for
byte with the next expected frame of that worker port and queue, so every tag
byte, the addresses, the EtherType, the packet, the padding and the FCS are
compared. A frame of a pair without expected frames, a frame beyond the last
expected one, a frame that matches no expected frame and a bad frame on the
wire each fail. When a frame matches a later entry of its list, each entry it
passed fails as missing. The run waits until the stimulus is sent and every
expected frame has come, or until no frame has come for 60 us, and then for
40 us more. Every expected frame that has not come fails.

After traffic ``STATUS`` must again show 2,048 free cells and empty windows,
and every counter in ``counters.txt`` must read its value. Each access PHY
counts the frames it starts with an SFD, fillers included, and for every port
the frame count check requires that number to equal ``RX_FRAMES`` plus
``RX_DISCARDS``, and ``RX_FRAMES`` to equal the sum of the outcome counters with
``REASSEMBLY_FRAGMENTS``, as the interface specification, section Statistics
counters, states. A scenario that resets a receive domain or the core reads
both counts at a quiet point after the reset, with no frame on that wire for
5 us, and checks that they lie between the frames started since the card was
ready again and all frames started since the disturbance (for a clock stop,
since time zero, and at least the frames up to the cut one). The exact check at
the end then counts from that point. The SRAM is then
read directly. No context of the expected output may hold an uncorrectable
error that it did not hold before traffic, and its frame count must have
advanced by the number of its output frames. That is an exact comparison when
the case has no failed lookup, no dropped release and no hole release (counters
98, 99, 100, 113 and 114 expected zero), and a lower bound otherwise. Finally every error count
of the models must be zero.

The watchdog ends a run that has not finished after 8 ms plus four times the
traffic time of the case (``+timeout_us=`` overrides it), counts one failure
and prints the closing line.

Scenarios
---------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Scenario
     - Case
     - What is checked in addition to the run above
   * - ``plain``
     - ``smoke``, ``errors``, ``minimum``, ``long_drops``, ``discards``
     - Nothing. ``discards`` has frames of 1 to 8 bytes on every port and access port 3 disabled, all receive discards. ``errors`` covers every MAC error, parser drop and lookup failure, four contexts corrected by the scrub and a one-shot single-bit error injected into the first lookup, which is corrected and counted (R5). ``long_drops`` has lookup failures on frames of 1,400 bytes and more, so the drop verdict arrives while the frame is stored, and the free cell count after the run checks that every chain was freed once (R4). ``minimum`` runs 64-byte frames back to back on all ports.
   * - ``stalls``
     - ``smoke``
     - 15 us into traffic worker port 0 receives a PAUSE of 100 quanta, worker port 2 one of 300 quanta that a PAUSE of 0 quanta ends 20 us later, worker port 1 an ARP request and worker port 3 a PAUSE with a bad FCS. No frame may start on a held port from 14 us after the PAUSE (time for a frame in progress) until its pause ends, and each held port must start a frame within 3.6 us after it ends. The PAUSE and receive discard counters of the four ports are checked.
   * - ``qspi_cut``
     - ``mixed``
     - Every register write of the case raises CS_N 10 ns after rising edge 14 and skips the status byte, and each is read back. A write cut after rising edge 13 must leave its register unchanged. The output then shows that the changed hash seed, exception queue, EtherType, worker addresses, queue map and the continuous single-bit injection took effect.
   * - ``interrupt``
     - ``double_bit``
     - A one-shot double-bit error injected into the first lookup is dropped as uncorrectable and counted (R5). ``INTERRUPT_STATUS`` bit 0 must be set with ``host_irq_n`` high, enabling it must pull ``host_irq_n`` low and set bit 3 of the status byte, and clearing it must release ``host_irq_n``.
   * - ``clock_stop``
     - ``clock_stop``
     - The receive clock of access port 1 stops for 1.5 us in the middle of a frame that the case marks with RX_ER at the same byte, since both end the frame with a bad end report after its tag (R9). Fillers run on the port until 5 us after it rejoins, across the end of its receive reset. ``STATUS`` must show the port's clock missing and then present again, ``INTERRUPT_STATUS`` bit 2 and ``access_led[1]`` must be set. Every frame of both phases must come out exactly, so no frame is repeated or reordered. The port's RX_ER count is lowered by one and its clock loss count set to one, its frame, malformed drop and receive discard counts are not compared, because the fillers after the port rejoins are counted and a filler at the end of its receive reset can be discarded.
   * - ``tx_pll``
     - ``continue``
     - The transmit PLL loses lock 20 us into the first phase. Frames of the first phase may be lost or cut on the wire, but never reordered or repeated. Every frame of the second phase must come out exactly, with the sequence numbers running on. The worker frame and underrun counters are not compared.
   * - ``core_pll``
     - ``restart``
     - The core PLL loses lock 20 us into the first phase, which resets the core domain. Fillers run on all access ports from then until the card is configured again. A transfer must report the core in reset, the status bytes must report the reset as after power-up, ``SCRUB_STATUS`` must show no uncorrectable context after the second scrub (R11), and the second phase, modelled from reset, must come out exactly. No frame of the first phase may come out after the reset. Counters are those of the second phase. The fillers after the reset are received frames and malformed drops, or receive discards, so the counts of these three counters at the quiet point before the second phase are added to their expected values.
   * - ``board_reset``
     - ``restart``
     - As ``core_pll``, with ``reset_n`` low for 2 us instead of the lock loss. Both PHY resets must be low during the board reset.

The scenarios of ``scenarios_traffic.svh`` follow. Their runs are started with
``+no_scrub_wait``, so traffic meets the scrub, which finds nothing in these
cases. ``traffic.txt`` of a case gives the times and values that its scenario
needs.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Scenario
     - Case
     - What is checked in addition to the run above
   * - ``pause_each``
     - ``smoke``
     - From 15 us into traffic each worker port in turn receives a PAUSE of 65,535 quanta and, 20 us later, one of 0 quanta, 30 us apart. No frame may start on a held port from 1 us after the end of the first PAUSE frame until the end of the second, and the port must start a frame within 3 us after that. Every frame comes out exactly, and each port counts two PAUSE frames and no receive discard.
   * - ``tail_drop``
     - ``traffic/share``
     - As ``pause_each``, with ``PORT_SHARE`` at 16 cells, so the held ports tail-drop. Which frames are dropped depends on timing, so the check is a rule: each list of worker port and queue must come out in order without repeats, every missing frame of worker port w is one event of its ``TAIL_DROPS`` counter and the rest are its ``TX_FRAMES``, and at least one frame must be missing.
   * - ``overflow``
     - ``traffic/overflow``
     - ``registers.txt`` pauses the tagger, so three 1,600-byte frames fill the receive ring and FIFO of access port 0 and the third is cut. The scenario resumes the tagger at ``resume_ns``, before the next frame. The model names the cut frame, which is counted in ``RX_OVERFLOWS`` and consumes its sequence number.
   * - ``overflow``
     - ``traffic/overflow_whole``
     - As above, with a fourth 1,600-byte frame and a short one arriving while the FIFO is still full. Their first words find no room, so the model counts both as receive discards, untagged, and only the third frame as an overflow.
   * - ``exhaust``
     - ``traffic/exhaust``
     - ``registers.txt`` disables every worker port and sets ``PORT_SHARE`` to 2,047, so 1,600-byte frames from all four access ports fill the packet buffer. The scenario enables the worker ports at ``enable_ns``, after the last frame. The rule is that of ``tail_drop``, with every missing frame one ``NO_CELL_DROPS`` event of the access port in its tag, a dropped release instead of a release, and ``STALE_END_REPORTS`` and ``LATE_VERDICTS`` not compared. The free cells read just before the ports are enabled must equal 2,048 less the cells of every frame that came out.
   * - ``hole_expiry``
     - ``traffic/hole``
     - R4 at the pins. No frame stays on the wire for the 15.1 us at which ``HOLE_TIMEOUT`` is clamped, so the clamped timeout inside the window unit is forced to ``hole_ticks`` (40 ticks, 7.1 us) for the whole run. Every 1,600-byte frame then expires while its parser is still writing it, about 11 of its 25 cells still to come. The model drops these frames, each counts one ``HOLE_TIMEOUTS`` and one ``STALE_END_REPORTS`` event and no dropped release, and all 2,048 cells must be free at the end.
   * - ``lookup_reset``
     - ``traffic/reset``
     - R11 at the pins. A board reset, which asserts the core reset at once, at ``+event_ns`` into the first phase, or with ``+reset_cycle=n`` in the middle of cycle n (4 or more) of the next lookup whose read of word 0 reaches the SRAM pins after that time. Each lookup in flight is logged with the cycle of its pipeline that the reset met. 2 us into the reset and after the second phase every context of the case must decode without error, with data bits 107:0 as loaded. The second phase then runs as in ``board_reset``.

   * - ``receive_reset``
     - ``clock_stop``
     - The receive clock of access port 1 stops as in ``clock_stop``, with no fillers. A filler is placed so that its first RX_DV byte is what the receiver sees in its first cycle out of the receive reset, and not in the cycle before. The receiver waits for a gap after its reset, so the filler must leave no FIFO write, and the 16 counters of the port must read the same before and after it. Every frame of both phases must come out exactly. The port's frame and RX_ER counts are lowered by one, because the cut frame leaves the MAC without a status word, and its clock loss count is set to one.
   * - ``worker_clock_stop``
     - ``smoke``
     - The receive clock of worker port 2 stops for 1.5 us in byte 10 of a PAUSE frame of 0 quanta, 15 us into traffic. The receive reset of the port must assert within 5 us, as the clock and reset plan states for every receive domain. While it is asserted ``STATUS`` bit 10 must be clear and ``INTERRUPT_STATUS`` bit 4 set, and once it has ended ``STATUS`` bit 10 must be set. A second such PAUSE frame after the port has rejoined must count as the only PAUSE frame of the port (counter 84), and counter 87 must show one clock loss. Its receive discard count is not compared.
   * - ``qspi_front_reset``
     - ``smoke``
     - 10 us into traffic the host keeps CS_N high for 10 ns between transfers, the interface minimum, so each transfer has its first rising edge 10 ns after the end of the front end's reset. A write cut after rising edge 9 must leave ``INTERRUPT_ENABLE`` at zero, a following write and read must be carried out, and a write cut after rising edge 4 followed by a write cut right after edge 14 must leave the value of the second.
   * - ``core_reset_host``
     - ``restart``
     - The core PLL loses lock three times, first 20 us into the first phase, while fillers run on all access ports. A read handed over at the second rising edge of ``qspi_sck`` after the core reset ends must be ignored with status bit 0. A read whose first rising edge is the first after the end must be carried out with bit 4 set and return ``IDENT``. A write of ``INTERRUPT_ENABLE`` handed over at the third rising edge must be carried out with bit 4 set and read back. Each hand-over edge is counted afterwards against the measured end of the reset. The second phase then runs as in ``core_pll``.
   * - ``tx_reset_offer``
     - ``continue``
     - As ``tx_pll``. In the first core cycle after ``tx_reset`` falls at least one framer must offer a word to its transmit FIFO and every FIFO must still be not ready. Every frame whose start word a transmit FIFO takes after the transmit reset must come out good on its port, identified by queue and sequence number.

The disturbance time is changed with ``+event_ns=``, the drift and offsets of
the receive clocks with ``+seed=``. Every run uses drifting receive clocks.

Lookup pipeline cycles
~~~~~~~~~~~~~~~~~~~~~~

The pipeline table of the session lookup reference puts the read command of
word 0 on the unit's outputs in cycle 2, so the ``sram_io`` registers put it on
the pins in cycle 3 and the SRAM takes it 2.222 ns (``SRAM_PHASE`` 8) after the
``core_clk`` edge that starts cycle 3. A reset at time t therefore meets a lookup
whose word 0 read the SRAM takes at time r in cycle
``floor((t - r + 2.222 ns) / 11.111 ns) + 3``. Only contexts of the case are
traced. Their indices are 8,192 or more, which the scrub does not reach during
a run, so every traced read belongs to a lookup.

``make -f tb/top.mk sim-sweep`` steps ``+event_ns`` from 15,000 ns in 81 steps
of half a core cycle (40 cycles in all), one run each, three at a time. The
traffic up to the reset is the same in every run, so a read logged before the
reset of one run places that lookup in all of them. The sweep passes when every
run passes and at least one lookup met the reset in each of its cycles 0 to 16,
from the burst start to the word 3 write data, in a passing run. The CI runs
``lookup_reset_5``, ``lookup_reset_13`` and ``lookup_reset_16`` are three points
of it, placed with ``+reset_cycle``: read data returning, the word 3 write
issued, and the word 3 write data on the bus.

Frame types
~~~~~~~~~~~

The table gives for each frame type the committed case that contains it. The
unit test ``tests/unit/test_model_traffic.py`` replays each case in the
reference model and checks the table with ``model.traffic.frame_types``.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Frame type
     - Case
     - Count in that case
   * - Session frame with zero, one and two VLAN tags
     - ``smoke``
     - 118, 52, 54 of 224 session frames
   * - PPP control frame (class 1), protocol codes 3 to 7 and 63
     - ``smoke``
     - 63
   * - Classes 0 to 6 of the tag (2 to 6 go to the exception queue)
     - ``smoke``
     - 161, 63, 4, 4, 4, 16, 4
   * - Session without a valid context (no context written, valid clear)
     - ``errors``
     - 8
   * - Key, encapsulation or port mismatch
     - ``errors``
     - 12
   * - Compressed PPP protocol (PFC drop)
     - ``errors``
     - 12
   * - 1,600 bytes, delivered (session and class 5 exception, output up to 1,622 bytes)
     - ``mixed``
     - 8
   * - 1,601 bytes, cut at 1,600
     - ``errors``
     - 4
   * - Bad FCS
     - ``errors``
     - 4
   * - Runt with a complete header (tagged, bad end report) and runt ending in its header (malformed)
     - ``errors``
     - 4 and 4

Every type is in a committed case, so no case was added for frame types.

Access at a reset end
~~~~~~~~~~~~~~~~~~~~~

The pins do not show where a reset ends to the cycle, so the reset scenarios
watch the reset synchronizers and the logic behind them through hierarchical
references, and place the access at the pins from what they see. Each
placement is checked afterwards against the measured end of the reset, and a
missed placement fails.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Scenario
     - Signals watched
     - Placement
   * - ``receive_reset``
     - ``running`` and ``hold`` of the port's clock monitor, ``rx_reset`` of the MAC, ``in_dv`` of ``rgmii_rx``
     - The hold ends one core edge after ``running`` reaches 9,000. The filler is requested 1 ns before the PHY edge that drives RX_DV for the receive edge ahead of the first synchronizer edge.
   * - ``worker_clock_stop``
     - ``rx_reset`` of the worker MAC
     - None. No frame is placed at the end of the worker receive reset.
   * - ``core_reset_host``
     - ``core_settle`` and ``core_locked_seen`` of the reset sequencer, ``core_clk``, ``core_reset``
     - ``core_hold`` falls one ``osc_clk`` edge after the settle count reaches 1,024 and ``core_reset`` two core edges later. The hand-over edge is aimed 10 ns after the start of its window, or 4.5 ns when a core edge falls on the ``osc_clk`` edge and the first synchronizer flop may take either value.
   * - ``tx_reset_offer``
     - ``tx_reset``, ``tx_valid``, ``tx_ready`` and ``tx_word`` of each framer
     - Traffic runs through the transmit reset, so the framers hold frames when it ends.

Reset checks
------------

``tb/top/reset_assertions.sv`` binds one check to each port below. At every
rising edge of the port's clock the check fails when the port transfers while
its reset is high. A transfer is valid and ready, or valid alone on a port
without ready. The checks run in every Verilator run, the first failure of
each check counts in the closing line as ``reset assertion NAME``, and a run in
which no check is bound fails. Icarus does not support ``bind``, so the four-state run carries no
reset check.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Check
     - Bound into
     - Port
     - Reset
   * - ``access_to_parser``
     - ``card_core``
     - ``rx_valid``, ``rx_ready`` (4)
     - ``core_reset``
   * - ``tag_request``
     - ``card_core``
     - ``tag_request_valid``, ``tag_request_ready`` (4)
     - ``core_reset``
   * - ``tag_grant``
     - ``card_core``
     - ``grant_valid`` (4)
     - ``core_reset``
   * - ``end_report``
     - ``card_core``
     - ``end_valid``, ``end_ready`` (4)
     - ``core_reset``
   * - ``end_answer``
     - ``card_core``
     - ``end_answer_valid`` (4)
     - ``core_reset``
   * - ``buffer_write``
     - ``card_core``
     - ``buffer_write_valid``, ``buffer_write_ready`` (4)
     - ``core_reset``
   * - ``buffer_alloc``
     - ``card_core``
     - ``alloc_valid``, ``alloc_take`` (4)
     - ``core_reset``
   * - ``buffer_link``
     - ``card_core``
     - ``link_valid`` (4)
     - ``core_reset``
   * - ``free_request``
     - ``card_core``
     - ``free_valid``, ``free_ready`` (9)
     - ``core_reset``
   * - ``lookup_request``
     - ``card_core``
     - ``lookup_valid``, ``lookup_ready``
     - ``core_reset``
   * - ``verdict``
     - ``card_core``
     - ``verdict_valid``
     - ``core_reset``
   * - ``descriptor``
     - ``card_core``
     - ``descriptor_valid`` (4)
     - ``core_reset``
   * - ``epoch_write``
     - ``card_core``
     - ``epoch_write_valid``
     - ``core_reset``
   * - ``buffer_read``
     - ``card_core``
     - ``read_valid``, ``read_ready`` (4)
     - ``core_reset``
   * - ``buffer_read_data``
     - ``card_core``
     - ``read_data_valid`` (4)
     - ``core_reset``
   * - ``framer_to_mac``
     - ``card_core``
     - ``tx_valid``, ``tx_ready`` (4)
     - ``core_reset``
   * - ``map_write``
     - ``card_core``
     - ``map_write_valid``
     - ``core_reset``
   * - ``context_command``
     - ``card_core``
     - ``ctx_command_valid``, ``ctx_command_ready``
     - ``core_reset``
   * - ``context_response``
     - ``card_core``
     - ``ctx_response_valid``
     - ``core_reset``
   * - ``injector_arm``
     - ``card_core``
     - ``injector_arm``
     - ``core_reset``
   * - ``count_events``
     - ``card_core``
     - ``count_events`` (128)
     - ``core_reset``
   * - ``lookup_request_open``
     - ``session_lookup``
     - ``request_valid``, ``request_ready`` and ``ctx_command_valid``, ``ctx_command_ready``
     - ``core_reset`` or the unit's synchronized reset, which ends two cycles later
   * - ``fifo_write``
     - ``async_fifo`` (8)
     - ``write_valid``, ``write_ready``
     - ``write_reset`` or ``write_held``
   * - ``fifo_read``
     - ``async_fifo`` (8)
     - ``read_valid``, ``read_ready``
     - ``read_reset`` or ``read_held``
   * - ``toggle_pulse``
     - ``toggle_sync`` (20)
     - ``destination_pulse``
     - ``destination_reset``
   * - ``handshake_update``
     - ``handshake_sync`` (8)
     - ``destination_update``
     - ``destination_reset``
   * - ``qspi_handover``
     - ``qspi_front``
     - ``issue``, at rising edges of ``qspi_sck``
     - ``core_reset``, the bridged ``bus_reset`` or ``qspi_cs_n`` high
   * - ``register_capture``
     - ``register_file``
     - ``capture``
     - ``core_reset``

These are 68 bound instances. ``card_top`` has no valid or ready port between
its own units. The SRAM command port has none either. Its behaviour in reset,
in which issued writes complete before the chip is deselected, has no bound
check.

Each check is shown to fail by

.. code-block:: sh

   make reset-faults

which copies the RTL, plants one fault for every check and builds the copy once
with Verilator. Each fault is enabled by ``+reset_fault=NAME`` and makes the
port transfer while its reset is high, for example a ``write_ready`` that
ignores ``write_held`` together with a writer that ignores it too, a hand-over
that ignores ``bus_reset``, or a valid and a ready driven high during
``core_reset`` at the ports of ``card_core``. Every fault run covers the first
70 us of the ``smoke`` case, whose power-up resets reach every check. The
target passes when the run without a fault reports no check, and each fault
run reports its own check and no other, except that a pulse planted in a
``toggle_sync`` into ``core_clk`` is also a counter event in reset and is
reported by ``count_events`` as well.

The same build carries five faults for the reset scenarios, each of which must
make its scenario report the failure named in the table.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Fault
     - Change
     - Scenario and failure
   * - ``receiver_open``
     - ``rgmii_rx`` leaves reset ready for a frame, and the access MAC stores a frame regardless of the configuration crossing and the FIFO hold
     - ``receive_reset``, FIFO writes from the frame at the receive reset end
   * - ``probe_late``
     - none, the probe is moved by one receive period with ``+probe_shift_ns=8``
     - ``receive_reset``, probe not placed (late)
   * - ``bridge_short``
     - the core reset bridge of ``qspi_front`` releases at the first ``qspi_sck`` edge
     - ``core_reset_host``, read handed over at the second edge carried out
   * - ``transmit_ready_held``
     - ``write_ready`` of every asynchronous FIFO ignores the hold
     - ``tx_reset_offer``, transmit FIFOs ready in the first core cycle after the transmit reset
   * - ``count_kept_when_cut``
     - CS_N high does not clear the bit counter of a transfer cut before its end
     - ``qspi_front_reset``, read after a write cut at edge 9

The target takes about 6 minutes with three runs at a time and runs outside
CI.

Cases
-----

``smoke``, ``errors``, ``minimum`` and ``mixed`` are the generated cases of the
Reference Model. The directed cases are written with

.. code-block:: sh

   python3 tests/cases/directed/make_cases.py

which uses the reference model and its generator. ``restart``, ``continue``,
``clock_stop``, ``double_bit`` and ``discards`` build on the ``smoke`` mix
scaled to 16 frames per port. ``discards`` places six frames of 1, 3, 5 and 8
bytes in idle gaps of every port, taking their time from the gap, so the other
frames keep their start times, and disables access port 3. ``restart`` holds that traffic twice, the second phase
modelled from reset, and works only with the reset scenarios, which hold the
second phase back until the card is configured again. ``continue`` holds it
twice in one model run with a gap of 8,000 byte times, and ``clock_stop`` the
same with a gap of 20,000 byte times after the cut frame, which is the last
frame of port 1 in the first phase. Their ``phases.txt`` gives the first frame
of the second phase on each port, the number of first-phase entries of each
expected list, and the cut frame.

The traffic cases are written with

.. code-block:: sh

   python3 tests/cases/traffic/make_cases.py [NAME ...] [--out DIRECTORY]

and a unit test checks that the command reproduces them byte for byte.
``overflow`` holds the three frames of access port 0 and, from 64 us on, short
frames on every port, and ``overflow_whole`` five frames of port 0 and one short
frame on each port after the tagger resumes. ``exhaust`` holds 24 frames of
1,600 bytes per access port back to back, 2,394 cells in all. ``share`` is the
smoke mix with ``PORT_SHARE`` at 16. ``hole`` holds, per access port, 28
session frames of up to 400 bytes, three of 1,600 bytes and one class 5 frame
of 1,600 bytes. ``reset`` is the minimum mix at 48 frames per port, held twice
as in ``restart``. Each access port of ``overflow`` and ``exhaust`` uses
queues of its own, so their tagging order across ports is free.

How to run
----------

.. code-block:: sh

   make sim           # builds card_tb with Verilator and runs the regression, one process per run
   make sim-icarus    # four-state run of the first three frames per port of the smoke case
   make reset-faults  # planted faults of the reset checks, outside CI
   make -f tb/top.mk BUILD=/var/cache/fumaria/tb sim-sweep   # reset sweep, outside CI
   make -f tb/top.mk BUILD=/var/cache/fumaria/tb sim-misses  # runs that fail on the current design

``make -f tb/top.mk BUILD=/var/cache/fumaria/tb sim`` does the same into a
chosen folder. Each run writes ``runs/NAME.log`` in the build folder and the
target prints one line per run and the closing line ``N passed, N failed``
over the runs. A single run is started with

.. code-block:: sh

   BUILD/verilator/Vcard_tb +case=tests/cases/smoke +scenario=plain

``sim-icarus`` compiles the models, the RTL and ``card_tb`` with
``iverilog -g2012`` and ``FOUR_STATE`` defined, and runs the smoke case accepting any
prefix of the expected output. Instead of the scrub it waits only for the
reorder windows to finish their initialisation, which ``STATUS`` shows as
empty windows. From 1 us after the board reset ends it checks every control
output of ``card_top`` for X and Z, that is TXC and TX_CTL of all ports,
``sram_clk``, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld``, ``host_irq_n``,
``mdc``, ``mdio``, the LEDs and the PHY resets. The check therefore covers the
whole core and transmit reset as well. Data buses are checked by the models
while their valid is high. The four-state checks are compiled only with
``FOUR_STATE``, because a two-state simulator cannot show X or Z. The run
covers about 99 us of simulated time and takes about 75 s, and its watchdog is
set to 150 us. The target passes when ``vvp`` exits with zero and the log
holds the closing line with no failure.

.. code-block:: sh

   make -f tb/top.mk BUILD=/var/cache/fumaria/tb sim-icarus-fault

runs the same on a copy of ``card_top`` in which ``host_irq_n`` is X while
the core is in reset and ``worker_led[0]`` is X while it is lit. The target
passes only when the run fails with exactly these two outputs reported.

The same sources run in both simulators. Icarus 13 mishandles three
constructs, which the models and ``card_tb`` therefore avoid.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Construct
     - Behaviour in Icarus 13
   * - ``$realtime`` read in a package function
     - Returned in units of the 1 ps precision instead of 1 ns, with a scope error on every call
   * - ``break`` or ``return`` out of a loop whose body declares a variable
     - The loop does not end (``break``) or the simulator crashes (``return``)
   * - ``$isunknown`` of a function result
     - Returns 1 for a known value

Counter coverage
----------------

``scripts/counter_coverage.py``, run by ``make unit``, reads the counter table
of the interface specification, the runs of ``tb/top.mk``, the
``counters.txt`` of each run's case and the counters that the scenarios of
``card_tb`` take out of the comparison. It fails when a counter of the map is
compared in no run, unless ``tb/top/uncovered_counters.txt`` names it with a
reason, when that list names a counter that a run compares, and when the
exclusions it knows differ from the ``counter_listed[...] = 1'b0`` lines of the
testbench. It prints the counters that are compared only at zero.

Not covered
-----------

The testbench does not cover MDIO frames, queue remaps during traffic (R12),
host context writes and reads during traffic, hash seed changes with traffic,
random error injection, injection into write data, L2TP fragment reassembly
(not built), refusal by a full window, hole timeouts with a timeout within the
clamp (``hole_expiry`` forces the window's internal timeout below it), the core
reset of a PLL lock loss in each cycle of the lookup pipeline (the sweep uses the
board reset, which asserts the core reset at once, while a lock loss reaches it
on the 40 ns grid of ``osc_clk``), a tail drop or no-cell drop whose exact frame
is named in advance (those runs check a counting rule), the R6 wakeup case cycle by
cycle (the testbench cannot place a completion in each cycle of the read-back
from the pins), and the counterexamples of the Murphi models. Setup and hold
are checked only at the SRAM pins, where the clock phases of the PLL model
decide them. RGMII and QSPI timing is zero-delay apart from the PHY's RXC
delay. In two-state simulation a bus conflict in which every differing bit is
driven high by the SRAM and low by the card is seen only through the SRAM's
read-after-write rule. The PHY models keep their receive clocks running while
in reset.

A lookup and a host register access are not placed in the first core cycle
after a core reset. After the reset the access ports are disabled until the
host configures them, and the windows initialise for 256 cycles, so no frame
reaches the lookup unit from the pins near the end of the reset. The bus hands
nothing over before the third rising edge of ``qspi_sck`` after the reset ends,
so ``core_reset_host`` tests that edge and the one before it instead. The
lookup ports at the end of the reset are covered only by the bound checks
``lookup_request`` and ``lookup_request_open``. ``worker_clock_stop`` places no
frame at the end of the worker receive reset, and neither does the MAC unit
testbench, so an access in the first receive cycle after a worker receive reset
is not tested.

The four-state run covers only the ``plain`` scenario on the first three
frames per port of the ``smoke`` case, without the scrub, the counters and the
session contexts. Its control outputs are not checked during the board reset
and the first 1 us after it, since the registers of ``card_top`` start
unknown in simulation, where the device starts them at their initial value.
Icarus 13 makes the ``always_comb`` blocks with constant part selects
sensitive to the whole vector and warns about it, which costs time but not
correctness.

Planned cases
-------------

These cases are part of the plan and wait for the logic they test.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected result
   * - Two-fragment and three-fragment L2TP datagrams (R1)
     - outer IPv4 fragments of one datagram, in order, interleaved with other
       sessions' full-size frames, the last fragment ending 25 us and 37 us
       after the first
     - one frame on the session's queue per datagram, in order, nothing
       released by the hole timer
   * - Lost last fragment (R1)
     - a datagram whose last fragment never arrives
     - the open reassembly ends at its own timer, its cells are freed and
       counted, and all 2,048 cells are free at the end
   * - Remap under PAUSE (R12, C5)
     - a queue remapped from a worker port held by PAUSE to an idle one, 16
       times, while its frames wait at the old port
     - no frame of the queue after a newer one, every discarded frame counted
