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
   * - ``tb/top/scenarios_host.svh``
     - Scenarios of the host functions (MDIO, scrub, hash seed, remap, map writes during traffic, context port, error injector), included by ``card_tb``
   * - ``tb/models/rgmii_phy.sv``
     - RGMII PHY, one per port, receive and transmit side
   * - ``tb/models/sram_model.sv``
     - Pipelined no-bus-latency SRAM, 512K x 36
   * - ``tb/models/qspi_host.sv``
     - QSPI host of the register bus
   * - ``tb/models/mdio_phy.sv``
     - Management side of the PHYs on ``mdc`` and ``mdio``
   * - ``tb/models/ecp5_sim.sv``
     - EHXPLLL, IDDRX1F, ODDRX1F, DELAYG, DELAYF, OFS1P3DX, OFS1P3BX, IFS1P3DX and BB, compiled only when ``SYNTHESIS`` is not defined
   * - ``tb/top/scenarios_reset.svh``
     - Reset scenarios, included by ``card_tb``, and the report of the bound reset checks
   * - ``tb/top/reset_assertions.sv``, ``tb/top/reset_check_pkg.sv``
     - Reset checks bound into the design units, and the package that collects their failures
   * - ``tb/top.mk``
     - Build and regression targets ``sim``, ``sim-release``, ``sim-times``, ``sim-icarus``, ``sim-icarus-fault``, ``sim-sweep``, ``sim-misses``, ``sim-long`` and ``reset-faults``
   * - ``tb/verilated_objects.mk``, ``tb/top/run_times.txt``, ``scripts/reuse_objects.py``
     - Compiler settings of the largest generated files, the time of each run, which sets the order of the runs, and the reuse of clean objects in the copies of planted faults
   * - ``tests/cases/directed/``
     - Directed cases and ``make_cases.py``, which writes them with the reference model
   * - ``tb/top/scenarios_traffic.svh``
     - Scenarios of PAUSE, tail drops, receive FIFO overflow, packet buffer exhaustion, hole expiry and a board reset in mid-lookup, included by ``card_tb``
   * - ``tests/cases/traffic/``
     - Cases of those scenarios and ``make_cases.py``, which writes them with the reference model and ``model.traffic``
   * - ``scripts/reset_sweep.py``
     - Runs of the board reset stepped through the lookup pipeline, and their coverage of its cycles
   * - ``tb/top/long_runs.svh``
     - Window wait assertion, full-length measurements and host context writer, included by ``card_tb``
   * - ``tests/cases/long/``
     - ``make_long.py``, which writes the full-length cases with the reference model
   * - ``tests/cases/window/``
     - Cases that fill a reorder window and ``make_cases.py``, which writes them with the reference model and ``model.traffic``
   * - ``tests/cases/lacs/``
     - Fragmented traffic of several LACs and ``make_cases.py``, which writes it with the reference model and ``model.traffic``
   * - ``tb/top/scenarios_loss.svh``
     - Scenarios of a receive clock loss with frames in the receive FIFO, of receive clocks at 25 MHz and of reassemblies beyond the packet buffer budget, included by ``card_tb`` after the other scenarios, whose signals they use
   * - ``tb/top/scenarios_l2tpv3.svh``, ``tests/cases/l2tpv3/``
     - Scenarios of register writes during L2TPv3 traffic and of a core and a receive reset in it, and the L2TPv3 cases with ``make_cases.py``, which writes them with the reference model

   * - ``tests/cases/host/``
     - Cases of the host scenarios and ``make_cases.py``, which writes them with the reference model and ``model.host``
   * - ``tb/top/scenarios_first.svh``
     - Scenarios of accesses at the end of the core and worker receive resets, the core PLL lock loss in the lookup pipeline, remaps that wrap the map epoch, the power-up clear, resets during it and the receive delay registers, included by ``card_tb``
   * - ``tests/cases/first/``
     - Cases of those scenarios and ``make_cases.py``, which writes them with the reference model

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
while it is low. The delay elements pass their input through. DELAYF also
counts its taps from LOADN, MOVE and DIRECTION, gives CFLAG from the count, and
counts every MOVE that rises during a load or DIRECTION that changes while MOVE
is high in ``ecp5_sim_control::delay_protocol_errors``. The I/O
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
next frame. The period of its clock can be changed at any time, for example to
40 ns for a PHY that has fallen back to 100 Mb/s, and each cycle then counts as
its period over 8 ns of idle, so the frames keep their place in the schedule.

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
``contexts.txt`` before the core PLL locks. With ``+sram_random=SEED`` it
starts with arbitrary words from a 64-bit xorshift generator instead of zeros,
as a part does after power-up, and the same seed gives the same words in both
simulators. ``word`` and ``context_code`` return stored words for checks.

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
that a read reporting not ready returns zero. Every write of ``QUEUE_MAP[q]``
that takes effect (its status byte accepted, or a cut write that reached rising
edge 14) is timed at its rising edge 14, and a write that comes less than 10 us
after the previous write of the same entry is reported, as the interface
specification's host rule for the queue map asks. It follows writes of
``BUS_DUMMY_CYCLES``. Ignored transfers are repeated.

MDIO PHYs
~~~~~~~~~

One model answers clause 22 frames for PHY addresses 1 to 8 and leaves every
other address to the board pull-up. Each address has 32 registers, zero after
start except register 1 (0x796D) and the identifiers in registers 2 (0x0141)
and 3 (0x0DD0 plus the address). Registers 0 to 3 ignore writes. The model
takes each bit at the rising edge of ``mdc`` and drives the turnaround zero
and the data of a read, each bit from ``valid_from`` after the rising edge
before it. From ``valid_to`` on it drives the inverted bit, so a card that
samples outside that window reads wrong data. By default the window is the
whole bit time.

The model reports a preamble bit that is not one, a start other than 01, an
operation other than 01 or 10, a write turnaround other than 10, ``mdc`` high
or low for other than 200 ns within 0.5 ns, a change of ``mdio`` driven by the
card other than 11.1 ns (within 0.5 ns) after ``mdc`` fell, a change within
10 ns of a rising edge, the card driving during the turnaround and data of a
read, the card still driving 1 ns after the last falling edge, a frame whose
first rising edge of ``mdc`` does not follow the card's drive by 200 ns, and
the card and the model driving together. It sees the card's drive through the
enable of the ``mdio`` pad (``dut.mdio_oe``), because in a two-state
simulation the pull-up and a driven one look the same.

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
counters, states. A receive clock loss leaves the counts exact, because the
frames that the receive FIFO loses count as receive discards. Only the frames
whose SFD the receiver never took count nowhere, and the check takes them off.
The testbench counts the frames whose first data byte the receiver marks
(``data_first`` of ``rgmii_rx``), the SFDs that reach the wire while the port's
receive domain is in reset and those resets, and the frames started less the
frames taken must lie between zero and the SFDs in reset plus the resets, which
allows for one frame running into the end of each reset. A frame cut by the
clock stop before its first word entered the FIFO would count nowhere as well,
and no case cuts one there (the cut offsets are 112 bytes or more). A scenario
that resets the core reads both counts at a quiet point after the reset, with no
frame on that wire for 5 us, and checks that they lie between the frames started
since the card was ready again and all frames started since the disturbance. The
exact check at the end then counts from that point. The SRAM is then
read directly. No context of the expected output may hold an uncorrectable
error that it did not hold before traffic, and its frame count must have
advanced by the number of its output frames. That is an exact comparison when
the case has no failed lookup, no dropped release and no hole release (counters
98, 99, 100, 113 and 114 expected zero), and a lower bound otherwise. Finally every error count
of the models must be zero.

The watchdog ends a run that has not finished after 8 ms plus four times the
traffic time of the case (``+timeout_us=`` overrides it), counts one failure
and prints the closing line.

Window wait
~~~~~~~~~~~

No frame may wait more than 30 us in the reorder window, and every run checks
this, in Verilator and in Icarus. The testbench follows the reserve and release
events between the tagger and the windows inside ``card_core`` by hierarchical
reference (``reserve_valid``, ``reserve_queue`` and ``reserve_seq`` of the
reservation, ``head_write`` and ``head_write_queue`` of the release, whose
``head_write_value`` is the released sequence number plus one). Each
reservation is stamped with the simulation time at the core clock edge. A
release must be of the oldest reserved entry of its queue, and its wait, from
the reservation to the release, must not exceed the limit. Every microsecond
the oldest entry of every queue is also checked, so an entry that is never
released fails too. A core reset empties the record. At the end of the run one
check passes when no entry was late and no release came out of order, and the
line ``window: N reserved, N released, longest wait ...`` gives the figures.
The limit is 30 us and can be changed with ``+window_limit_ns=``. A verdict
for the entry that its queue released last counts as after its release, and the
line ``window: N verdicts after the release of their entry`` gives their number
and the earliest of them.

The same record counts how often a queue reaches 48 reserved entries and times
the drain that follows. A drain starts at the first release from a queue that
holds at least 48 entries and ends at its 48th release. The specification
allows 2 us for a full window of 64 entries, so 48 releases may take 1.5 us
(``+drain_limit_ns=`` changes it). The drain limit is checked in full-length
runs and in cases that name an occupancy. ``case.txt`` of a window case may
name the expected largest occupancy (``window_occupancy``) and the number of
windows that reach 48 entries (``window_fills``), and both must then be met
exactly, every such window draining once. With ``access_clocks nominal`` the
four access receive clocks run at 125 MHz without offset or drift.

The check rests on the interface between ``reorder_tagger`` and
``reorder_windows`` and on no signal inside the window's release threads.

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
     - The receive clock of access port 1 stops for 1.5 us in the middle of a frame that the case marks with RX_ER at the same byte, since both end the frame with a bad end report after its tag (R9). Fillers run on the port until 5 us after it rejoins, across the end of its receive reset. ``STATUS`` must show the port's clock missing and then present again, ``INTERRUPT_STATUS`` bit 2 and ``access_led[1]`` must be set. Every frame of both phases must come out exactly, so no frame is repeated or reordered. The port's RX_ER count is lowered by one and its clock loss count set to one, its frame, malformed drop and receive discard counts are not compared, because the fillers after the port rejoins are counted and a filler at the end of its receive reset can be discarded. The frame count check holds through the loss.
   * - ``tx_pll``
     - ``continue``
     - The transmit PLL loses lock 20 us into the first phase. Frames of the first phase may be lost or cut on the wire, but never reordered or repeated. Every frame of the second phase must come out exactly, with the sequence numbers running on. The worker frame and underrun counters are not compared.
   * - ``core_pll``
     - ``restart``
     - The core PLL loses lock 20 us into the first phase, which resets the core domain. Fillers run on all access ports from then until the card is configured again. A transfer must report the core in reset, the status bytes must report the reset as after power-up, ``SCRUB_STATUS`` must show no uncorrectable context after the second scrub (R11), and the second phase, modelled from reset, must come out exactly. No frame of the first phase may come out after the reset. Counters are those of the second phase. The fillers after the reset are received frames and malformed drops, or receive discards, so the counts of these three counters at the quiet point before the second phase are added to their expected values.
   * - ``board_reset``
     - ``restart``
     - As ``core_pll``, with ``reset_n`` low for 2 us instead of the lock loss. Both PHY resets must be low during the board reset.
   * - ``host_writes``
     - ``host_writes`` of the full-length cases
     - While the access ports send, the host writes the contexts of ``host_contexts.txt`` at the highest rate of the register bus (see Full-Length Runs). After the run every context written must hold exactly its code word in the SRAM.
   * - ``plain`` (run ``refusal``)
     - ``window/refusal``
     - Nothing beyond the run, whose window checks the case enables. The queue must reach exactly 64 entries, once, and its 48 releases from that window must take at most 1.5 us. The three refused frames are counted in ``REFUSED`` of ports 1 to 3 and leave no output, and the frames after the drain carry sequence numbers from 64 on.
   * - ``plain`` (run ``reassembly_lacs``)
     - ``lacs/interleaved``
     - Nothing beyond the run. ``registers.txt`` writes ``REASSEMBLY_CELL_LIMIT`` with 100, four datagrams of 26 cells, and every datagram must come out reassembled with ``REASSEMBLY_DROPS`` and the timeout, overlap and limit drops at zero.
   * - ``plain`` (run ``reassembly_sizes``)
     - ``lacs/sizes``
     - Nothing beyond the run. Datagrams of 500 to 1,600 bytes unfragmented, behind path MTUs of 400, 576, 1,006 and 1,500 bytes, arrive in two to five fragments, L2TPv2 on ports 0 to 2 and L2TPv3 on port 3. 41 datagrams must come out reassembled, and the one of port 0 sent without its second fragment waits for it until its timer ends (``REASSEMBLY_TIMEOUTS`` and ``REASSEMBLY_DROPS`` of port 0 one). Until release 1.2 it was an order drop at the third fragment.
   * - ``plain`` (run ``late_verdicts``)
     - ``traffic/late``
     - Nothing beyond the run. Three PPPoE frames of 26 bytes per port, each on a queue with no entry outstanding, end right after their PPP protocol, so their bad end report releases the entry as dropped before the lookup ends. ``LATE_VERDICTS`` must read 12, and the window record reports the verdicts that came after the release of their entry (the earliest 44.4 ns after it).
   * - ``plain`` (run ``l2tpv3_refusal``)
     - ``l2tpv3/refusal``
     - As ``refusal``, with the long PPPoE frame on port 1, the runts on ports 0, 2 and 3, and minimum-size L2TPv3 frames (8-byte cookie and sublayer on every port) as the refused frames and the frames after the drain, so ``REFUSED`` of port 0 counts one.
   * - ``plain`` (run ``reassembly``)
     - ``reassembly/plain``
     - Nothing beyond the run. The case holds fragment outcomes of one port each, with the counters 104 to 124: fragments in order and in reverse order, a missing fragment that times out, a duplicate, an overlap, five first fragments open at once, a last fragment after the timer, four interleaved full-size datagrams and one over the maximum frame length.
   * - ``clock_stop`` (run ``reassembly_clock_stop``)
     - ``reassembly/clock_stop``
     - As ``clock_stop``, with the clock of port 1 stopping inside the last fragment of a datagram while another reassembly of the port is open. The stop drops only that reassembly, the open one times out, and every datagram of the second phase comes out.
   * - ``core_pll`` (run ``reassembly_core_pll``)
     - ``reassembly/restart``
     - As ``core_pll``. The reset 20 us into the first phase finds a reassembly open on every port, and the second phase, modelled from reset, must come out exactly, so no reassembly state survives the reset.
   * - ``plain`` (run ``reassembly_cross_ports``)
     - ``fragments/cross_ports``
     - Nothing beyond the run. 24 datagrams of two to four fragments, each fragment on another access port, must each come out once, tagged with the port of the fragment that ends last, which counts ``REASSEMBLED``.
   * - ``plain`` (run ``reassembly_last_first``)
     - ``fragments/last_first``
     - Nothing beyond the run. 21 datagrams whose fragments come in every order, on one port and across two and three, must all come out.
   * - ``plain`` (run ``reassembly_lacs_ports``)
     - ``fragments/lacs_ports``
     - Nothing beyond the run. 16 LACs send their first fragments on one port and their last fragments on another, three interleaved rounds, and all 48 datagrams must come out.
   * - ``plain`` (run ``reassembly_l2tpv3_ports``)
     - ``fragments/l2tpv3_ports``
     - Nothing beyond the run. 16 full-size L2TPv3 datagrams, each with the cookie and sublayer of the port of its first fragment, and 16 L2TPv2 datagrams of the same LACs and identifications crossing the ports the other way, must all come out.
   * - ``plain`` (run ``reassembly_lag_burst``)
     - ``fragments/lag_burst``
     - Review case X2. Eight last fragments on port 1 (and on port 3) ahead of their first fragments on port 0 (and port 2) open eight entries each, four of them shared, and all 16 datagrams must come out.
   * - ``plain`` (run ``reassembly_shared_exhausted``)
     - ``fragments/shared_exhausted``
     - Port 1 holds 20 entries, so its 21st fragment and a fifth fragment of port 2 must come out whole as class 6 while ports 2 and 3 still join datagrams in their own entries. The two first fragments without a datagram then time out.
   * - ``plain`` (run ``reassembly_exceptions_last_first``)
     - ``fragments/exceptions_last_first``
     - Review case X1. Six datagrams whose first fragment is not session data, each last fragment first and on another port, must each come out whole as one class 6 frame on the exception queue.
   * - ``plain`` (run ``reassembly_drops``)
     - ``fragments/drops``
     - Every drop across ports is counted: six overlap drops, two limit drops (``MAX_FRAME_LENGTH`` and ``REASSEMBLY_CELL_LIMIT`` written with 60), a bad FCS, two timeouts, one of them while a segment is stored (``REASSEMBLY_EXPIRED_FRAGMENTS`` one), each ``REASSEMBLY_DROPS`` on the port that the specification names.
   * - ``plain`` (run ``padding_flags``)
     - ``fragments/padding_flags``
     - Nothing beyond the run. Port 1 sends 64-byte frames whose IPv4 total length of 28 ends with the UDP header to ``L2TP_PORT``, so that the L2TP flags lie in the Ethernet padding: zeros, an L2TPv2 data header, a control header and L2TPv3 data over UDP, and as first fragments zeros and the datagram's own data header, each followed by its later fragment. Each must be a malformed drop without a tag, so ``MALFORMED_DROPS`` of port 1 reads six and the frames of the exception queue show no gap in their sequence numbers. No first fragment sends a request, and each later fragment opens an entry that times out (``REASSEMBLY_FRAGMENTS``, ``REASSEMBLY_DROPS`` of port 1 and ``REASSEMBLY_TIMEOUTS`` two), with nothing of its datagram delivered.
   * - ``plain`` (run ``reassembly_refusal``)
     - ``window/refusal_datagram``
     - As ``refusal``, with a datagram completed on port 1 against the full window. It counts ``REASSEMBLY_DROPS`` of port 1 and not ``REFUSED``, and all 2,048 cells must be free at the end.
   * - ``clock_stop`` (run ``reassembly_stop_ports``)
     - ``fragments/clock_stop``
     - As ``clock_stop``. Port 1's clock stops inside the last fragment of a datagram whose other fragments came on ports 0 and 2, which drops it on port 1, while a datagram opened on port 3 completes on port 2.
   * - ``receive_reset`` (run ``reassembly_receive_reset_ports``)
     - ``fragments/clock_stop``
     - As ``receive_reset``, on the case of ``reassembly_stop_ports``.
   * - ``core_pll`` (run ``reassembly_resets``)
     - ``fragments/restart``
     - As ``core_pll``. The reset 20 us into the first phase finds on every port a datagram open in its own entry with a segment of another port, and the second phase must come out exactly.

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
   * - ``hole_expiry`` (run ``l2tpv3_hole``)
     - ``l2tpv3/hole``
     - As ``hole_expiry``, with short PPPoE, L2TPv2 and L2TPv3 frames and four 1,600-byte L2TPv3 frames per port, half of them with two VLAN tags and 32 bytes of IPv4 options, each port with its own cookie length and sublayer. The 16 long frames expire in mid-write (16 ``HOLE_TIMEOUTS``, four ``STALE_END_REPORTS`` on every port).
   * - ``exhaust`` (run ``l2tpv3_exhaust``)
     - ``l2tpv3/exhaust``
     - As ``exhaust``, with 24 L2TPv3 frames of 1,600 bytes per port, each port with its own cookie length and sublayer. Every missing frame is a ``NO_CELL_DROPS`` event of its port.
   * - ``overflow`` (run ``overflow_ports``)
     - ``traffic/overflow_ports``
     - As ``overflow``, on all four access ports at once, so each port's third frame is cut by its own full FIFO (``RX_OVERFLOWS`` of every port one).
   * - ``overflow_stop``
     - ``traffic/overflow_stop``
     - ``registers.txt`` pauses the tagger while access port 0 receives three 1,600-byte frames, so the first waits in the parser and the second in the full receive FIFO, and the port's receive clock stops for 1.5 us at byte 200 of the third. The tagger resumes at ``resume_ns``, after the port has rejoined. The held frames may be lost and the counts that they decide are not compared (the port's counters, 96, 112, 113, 116 and ``TX_FRAMES``), the port's clock loss count must be one, every later frame must come out exactly, and the frame count check must hold through the loss. The same run on the access MAC of release 1.1, which loses the frames of its FIFO without a count, fails that check with 9 frames taken and 8 counted.
   * - ``reassembly_exhaust``
     - ``lacs/exhaust``
     - ``registers.txt`` disables every worker port and writes ``PORT_SHARE`` 2,047 and ``REASSEMBLY_CELL_LIMIT`` 100, far beyond their budget rule, and every port sends six rounds of three interleaved full-size L2TPv2 datagrams with two 1,600-byte PPPoE frames, about 3,000 cells, so the buffer runs out with reassemblies open on every port. The scenario enables the worker ports at ``enable_ns``. Frames of the first phase may be missing. A missing PPPoE frame counts one ``NO_CELL_DROPS`` of its port and a dropped release, a missing datagram one ``NO_CELL_DROPS`` and one ``REASSEMBLY_DROPS`` of its port, one ``REASSEMBLED`` and one lookup less and no release, and at least one datagram must be missing. 200 us after the enable one more round on every port, on queues of its own, must come out exactly, and all 2,048 cells must be free at the end. Every datagram has a queue of its own, so a dropped one shifts no sequence number. ``+host_fault`` takes each missing frame for the other kind, which fails the counters.
   * - ``lookup_reset``
     - ``traffic/reset``
     - R11 at the pins. A board reset, which asserts the core reset at once, at ``+event_ns`` into the first phase, or with ``+reset_cycle=n`` in the middle of cycle n (4 or more) of the next lookup whose read of word 0 reaches the SRAM pins after that time. Each lookup in flight is logged with the cycle of its pipeline that the reset met. 2 us into the reset and after the second phase every context of the case must decode without error, with data bits 107:0 as loaded. The second phase then runs as in ``board_reset``.

   * - ``receive_reset``
     - ``clock_stop``
     - The receive clock of access port 1 stops as in ``clock_stop``, with no fillers. A filler is placed so that its first RX_DV byte is what the receiver sees in its first cycle out of the receive reset, and not in the cycle before. The receiver waits for a gap after its reset, so the filler must leave no FIFO write, and the 16 counters of the port must read the same before and after it. Every frame of both phases must come out exactly. The port's frame and RX_ER counts are lowered by one, because the cut frame leaves the MAC without a status word, and its clock loss count is set to one.
   * - ``worker_clock_stop``
     - ``smoke``
     - The receive clock of worker port 2 stops for 1.5 us in byte 10 of a PAUSE frame of 0 quanta, 15 us into traffic. The receive reset of the port must assert within 5 us, as the clock and reset plan states for every receive domain. While it is asserted ``STATUS`` bit 10 must be clear and ``INTERRUPT_STATUS`` bit 4 set, and once it has ended ``STATUS`` bit 10 must be set. A second such PAUSE frame after the port has rejoined must count as the only PAUSE frame of the port (counter 84), and counter 87 must show one clock loss. Its receive discard count is not compared.
   * - ``slow_clock``
     - ``clock_stop``
     - The frame of access port 1 that ``clock_stop`` cuts is sent whole with its RX_ER. 2 us after it, between the phases, the port's receive clock runs at 25 MHz for 60 us, as from a PHY at 100 Mb/s, and then at 125 MHz again. Once the port has rejoined, worker port 2 does the same during the second phase. For each port ``INTERRUPT_ENABLE`` holds only the clock loss bit of its kind, and ``STATUS`` must show the clock present (bit 5, bit 10) before the change, missing 5 us after it and in every read until the clock returns. ``INTERRUPT_STATUS`` bit 2 (bit 4 for the worker port) must then be set with ``host_irq_n`` low, ``access_led[1]`` must be lit for the access port, and counter 21 (``RX_CLOCK_LOSSES`` of access port 1) or 87 (``WORKER_RX_CLOCK_LOSSES`` of worker port 2) must read one. Clearing the bit must release ``host_irq_n``, and the bit must stay clear. ``STATUS`` must show the port present again 98 to 104 us after its clock returns, which is ``RESTART_CYCLES`` (RGMII MACs, section Clock-loss monitor), less up to one slow heartbeat at which the count can start and plus the 2 us between reads, and the counter must still read one. The access port must start no frame while it is held, every frame of both phases must come out exactly, the frame count check must hold, and a PAUSE frame of 0 quanta after worker port 2 has rejoined must count (counter 84). On the clock monitor of 97bd448, whose heartbeat edge comes every 8 receive cycles, neither port reads as lost at 25 MHz and the run fails 17 checks.
   * - ``counters``
     - ``smoke``
     - After the case's traffic every receive clock stops for 1.5 us, the access clocks between frames and the worker clocks in byte 10 of a PAUSE frame of 0 quanta. Once every port has rejoined, each access port receives a malformed PPPoE frame with a bad FCS and each worker port a PAUSE frame of 0 quanta, a PAUSE frame with a bad FCS and an ARP request. Each port must count one clock loss, the access ports one more received frame, FCS error and malformed drop each, and the worker ports one PAUSE frame and two receive discards each. The cut PAUSE frames count nowhere.
   * - ``qspi_front_reset``
     - ``smoke``
     - 10 us into traffic the host keeps CS_N high for 10 ns between transfers, the interface minimum, so each transfer has its first rising edge 10 ns after the end of the front end's reset. A write cut after rising edge 9 must leave ``INTERRUPT_ENABLE`` at zero, a following write and read must be carried out, and a write cut after rising edge 4 followed by a write cut right after edge 14 must leave the value of the second.
   * - ``core_reset_host``
     - ``restart``
     - The core PLL loses lock three times, first 20 us into the first phase, while fillers run on all access ports. A read handed over at the second rising edge of ``qspi_sck`` after the core reset ends must be ignored with status bit 0. A read whose first rising edge is the first after the end must be carried out with bit 4 set and return ``IDENT``. A write of ``INTERRUPT_ENABLE`` handed over at the third rising edge must be carried out with bit 4 set and read back. Each hand-over edge is counted afterwards against the measured end of the reset. The second phase then runs as in ``core_pll``.
   * - ``tx_reset_offer``
     - ``continue``
     - As ``tx_pll``. In the first core cycle after ``tx_reset`` falls at least one framer must offer a word to its transmit FIFO and every FIFO must still be not ready. Every frame whose start word a transmit FIFO takes after the transmit reset must come out good on its port, identified by queue and sequence number.

   * - ``mdio``
     - ``smoke``
     - During traffic, eleven frames through ``MDIO_COMMAND``: a write with a second command written while busy (ignored), reads of the written register and of identifiers, reads of the missing addresses 0 and 31 and a write and read of the missing address 9 (0xFFFF), and a write followed by two reads whose data the model drives valid only from 361 ns to 372 ns after the rising edge of ``mdc`` before each bit. For each frame ``MDIO_COMMAND`` must read busy after the command and not busy once the frame has ended (the last falling edge of ``mdc`` lies at most 250 ns after the start of the first read that shows it clear, and before the start of none that shows it busy), the frame must last 25.4 us from the first rising to the last falling edge of ``mdc``, carry the operation, addresses and data written, and bits 30:16 must read zero. Operations 0 and 3 must start no frame. Every report of the MDIO model fails the run.
   * - ``scrub``
     - ``smoke``
     - After traffic the counters are checked, bit 77 of a session context of the run and bits 3 and 120 of a context that no frame uses are flipped in the SRAM model, and the core PLL loses lock. After the scrub ``SCRUB_STATUS`` must report the scrub finished and the second context as the first uncorrectable one, counters 102 and 103 must read one and every other counter zero, ``INTERRUPT_STATUS`` must read 0xA, enabling bit 3 must pull ``host_irq_n`` low and clearing it must release it. The first context must hold its code word from before the flip again, and the second its planted code word.
   * - ``seed_change``
     - ``seed_change``
     - 2 us after the last frame of the first phase has started on every port, the host sets ``tagger_pause``, reads ``STATUS`` until ``windows_empty`` is set (it must not be set at the first read), writes ``HASH_SEED`` and clears the pause. No port may have started its second phase by then. The second phase must come out exactly under the new hash.
   * - ``remap``
     - ``remap``
     - 30 us into traffic the held worker port receives a PAUSE of 100 quanta (51.2 us). 28 us later, when its transmit FIFO is full and further descriptors wait in its queue, the first queue is remapped to the next port, 8 us after that the second queue to the port after it, and 60 us later the first queue returns to the held port. Frames of the two queues may be missing, and per port and queue the rest must come out in order. In order of their start on the wire, the sequence numbers of each queue must rise, and at least one frame of a remapped queue must leave the held port while its queue is mapped away. The frames missing from both queues must equal the stale epoch and fence discards of all worker ports, each port's ``TX_FRAMES`` must equal the frames it sent, and counter 112 must equal the released frames of the model less the fence discards.
   * - ``remap_fast``
     - ``remap_fast``
     - The host writes ``QUEUE_MAP`` of the case's queue at the times of ``host.txt``, every 2 us from 20 us into traffic, and reads each value back at once. Every write must end within 1 us of its time, and every read-back must return the value just written, whether the card has applied it or not. ``QUEUE_MAP_PENDING`` is read 1 us after the writes where the model gives a certain count, and must read that count, the read ending within 1 us of its time. After traffic ``QUEUE_MAP_PENDING`` must read zero and the entry its last written value. Every take of the queue by the map sequencer (``map_take`` of ``reorder_windows``) must carry the model's port and fall within its cycles, 12 ns either side, and there must be as many takes as the model gives. Every frame is listed for the port that the model gives it and must come out exactly. In order of the start on the wire the queue's sequence numbers must rise, its last frame must leave the last written port, and the stale epoch and fence discard counters must read zero. The host model's check of 10 us between writes of one entry is off in this run.
   * - ``context_write``
     - ``context_write``
     - 40 us into traffic a host read of the session's context must return the old context (frame count aside), and 40 us later the host writes the new one and reads it back at once. Afterwards the first client's frames must have passed exactly below one sequence number and the second client's exactly from it on, counters 72, 99, 112, 113 and 115 must agree with that cut, and a host read must return the new context with its frame count advanced by the lookups from the cut on. Its code word in the SRAM must be clean.
   * - ``inject``
     - ``inject``
     - Access port 0 is held by ``paused`` and sends the frames of one step at a time. Before each step the host writes the injector settings of ``host.txt`` and reads them back, and after it counters 96, 97, 98 and 101 must read the model's values. ``INTERRUPT_STATUS`` bit 0 must be set exactly after a step with an uncorrectable lookup, and then enabling it must pull ``host_irq_n`` low and clearing it must release it. After traffic every context of the case must hold the model's bits 123:0 and error syndrome in the SRAM, and the context left uncorrectable by the two-bit write is then rewritten by the host.
   * - ``inject_rate``
     - ``inject``
     - As ``inject``, and the count of corrupted accesses in the random read step must lie within the tolerance of the interface specification for ``INJECT_RATE``.

The scenarios of ``scenarios_first.svh`` follow. ``late`` is the ``smoke``
case with the first frame of every port 400 us later, so that the host can
work on the card before traffic.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Scenario
     - Case
     - What is checked in addition to the run above
   * - ``first_host``
     - ``restart``
     - The core PLL loses lock twice, first 20 us into the first phase, while fillers run on all access ports. After the first relock a read of ``IDENT``, and after the second a write of ``INTERRUPT_ENABLE``, is placed so that its hand-over edge is the third rising edge of ``qspi_sck`` after ``core_reset`` falls, the first of these edges 0.5 ns after the fall. The request toggle must reach the first synchronizer flop of ``register_file`` at core edge 4 after the fall and be captured at edge 6, and any other edge fails. The read must return ``IDENT`` and the write must read back, both with status bit 4 set. The second phase then runs as in ``core_pll``.
   * - ``worker_first_cycle``
     - ``smoke``
     - As ``worker_clock_stop`` up to the end of the receive reset of worker port 2. A PAUSE frame of 65,535 quanta is then placed so that its first RX_DV byte is what the receiver sees in its first cycle out of the receive reset, and not in the cycle before. The receiver waits for a gap after its reset, so the frame must change none of the port's counters except ``TX_FRAMES``, and the port must start a frame within 100 us unless no frame is outstanding. A PAUSE frame of 0 quanta after it must count as the only PAUSE frame of the port.
   * - ``remap_wrap``
     - ``first/remap_wrap``
     - Worker port 1 receives a PAUSE of 400 quanta (204.8 us) 30 us into traffic. 28 us later, with its transmit FIFO full and descriptors waiting unchecked in its queue, queue 181 is remapped sixteen times, 10.1 us apart as the host rule for one map entry allows, so the last remap comes before the PAUSE ends, first to port 2 and then alternately to ports 3 and 2, so that it ends on port 3 with the epoch that the waiting descriptors carry. Every remap after the first meets the live fence of the first. Descriptors must wait unchecked at port 1 when the remaps begin, the sixteen epoch broadcasts of the queue must end on the epoch before the first, at least one frame of the queue must leave port 1 after the last remap, and the checks of ``remap`` follow: rising sequence numbers in order of the start on the wire, missing frames equal to the stale epoch and fence discards, ``TX_FRAMES`` of every port and counter 112. The run waits for the PAUSE to end before its quiet time starts. ``+map_burst`` writes the remaps back to back, which the host model reports fifteen times.
   * - ``power_up``
     - ``first/late``
     - Run with ``+power_up_clear`` and ``+sram_random=7``, so the card starts as after configuration with arbitrary SRAM contents. After the pass that follows the power-up reset, ``SCRUB_STATUS`` must read 0x5 (done, clear), ``SCRUB_PROGRESS`` 65,536, ``INTERRUPT_STATUS`` 0x2 and counters 100 to 103 zero, and every one of the 65,536 contexts must be zero in the SRAM. The host then writes the contexts of the case through ``CTX_COMMAND``, each must hold the case's code word in the SRAM, and no frame may have started by then. After traffic the counters are checked, and as in ``scrub`` a single-bit error is planted in a session context and a double-bit error in a cleared context before PLL A loses lock. The pass after the relock must be a scrub: ``SCRUB_STATUS`` reads the second context with bits 1 and 0 set and bit 2 clear, ``SCRUB_PROGRESS`` 65,536, ``INTERRUPT_STATUS`` 0xA, counters 102 and 103 one, the first context is corrected, the second untouched, and every loaded context keeps its data bits 107:0 and decodes clean.
   * - ``clear_resets``
     - ``first/late``
     - Run with ``+power_up_clear`` and ``+sram_random=7``, as ``power_up``. 20 us after the end of the power-up reset, with the clear running, ``reset_n`` is held low for 3.5 us, and 20 us after the end of the core reset that follows, PLL A loses lock. No frame is sent and no host transfer is made from the start of each reset until the core reset has ended. At every rising edge of ``sram_clk`` from the one after core edge 8 of each core reset until its end, ``sram_ce_n`` must be high, and there must be at least 100 such edges. The commands that the allowance of seven edges takes are those of the write group that the lookup unit may load at the second core edge after ``core_reset`` rises, ahead of its own reset synchronizer. Its four words leave the unit's command registers at the next four edges and the output registers of ``sram_io`` one edge later, by edge 7. 15 us into each clear and again after each reset, ``SCRUB_STATUS`` must read 0x4 (clear, not done) and ``SCRUB_PROGRESS`` lie between 1 and one context for every four core cycles since the core reset ended, so the clear starts again from context 0. The checks of ``power_up`` on the finished clear and the host's load of the case's contexts follow, and the traffic, counters and frame counts are then checked as in every run. On the lookup unit of 97bd448 the SRAM takes a write to address 0, 1, 2 or 3 at every edge of both resets (4,013 and 4,126 commands), and the run fails these two checks.
   * - ``map_hold``
     - ``window/map_hold``
     - ``registers.txt`` sets ``HOLE_TIMEOUT`` to its largest value, 126 ticks. The testbench removes the verdicts named in ``host.txt`` (30 frames, 24 of them within 20 us on as many queues) on their way to the windows, so their entries wait as holes until the hole timer releases them. From the start of traffic until the stimulus is sent the host writes ``QUEUE_MAP`` of 27 of those queues with the value each holds, in rounds that start 10.1 us apart and fill the register bus, so each entry is written at the fastest rate that the host rule allows. Every other frame must come out exactly, every chosen verdict must have been removed, the 30 entries must count as ``HOLE_TIMEOUTS``, the map must read its values back, and the window wait check must hold. With ``+window_limit_ns=20000`` the wait check fails.
   * - ``rx_delay``
     - ``first/late``
     - Before traffic every ``RX_DELAY[n]`` must read the build value of 39 taps with bits 8, 9, 10 and 15 clear. Each port is stepped up, down twice, written with neither load nor step, and written with load and step together, and each read-back must show the taps, ``at_limit``, ``decrease`` and ``cell_flag`` equal to ``at_limit`` that the interface specification gives, the port before it still at 39. Port 1 is then stepped from 39 to 127 and from 127 to 0 one tap at a time, with one more step at each end reading back ``at_limit``, and loaded. Every port must read 39 before traffic, no frame may have started, and the traffic must come out exactly.

Each check of these scenarios fails on a bad input. ``+first_shift_ns=20``
moves the transfers of ``first_host`` one ``qspi_sck`` period later, and both
transfers then report core edges 6 and 8. A copy of ``register_file`` that
sets ``units_ready`` a cycle late reports edges 4 and 7 for both transfers.
``+probe_shift_ns=8`` moves the PAUSE frame of ``worker_first_cycle`` one
receive cycle later, which fails the placement, and the frame is then obeyed
and counted, which the counter, hold and final counter checks report.
``remap_wrap`` with ``+host_fault`` fails its epoch and discard checks.
``rx_delay`` fails every read-back on a card without the receive delay
registers, and ``power_up`` without ``+power_up_clear`` starts with a scrub of
the arbitrary SRAM contents and fails its clear checks.

The disturbance time is changed with ``+event_ns=``, the drift and offsets of
the receive clocks with ``+seed=``. Every run uses drifting receive clocks.

L2TPv3 runs
~~~~~~~~~~~

The runs of L2TPv3 over IP use the cases of ``tests/cases/l2tpv3/``, whose
``registers.txt`` sets the session prefix 0x0B5E and the ``L2TPV3_CONTROL`` of
each port. Every run compares each output frame byte for byte with the
reference model and ends with the checks of every run: 2,048 free cells and
empty windows, the counters of the case, and the frame count balance of every
access port, in which an L2TPv3 session frame counts in ``L2TP_FRAMES`` (review
finding L2). Three scenarios of ``tb/top/scenarios_l2tpv3.svh`` act during
traffic. The L2TPv3 runs ``l2tpv3_refusal``, ``l2tpv3_hole`` and
``l2tpv3_exhaust`` use the scenarios of the refusal, hole expiry and exhaust runs
and stand in those tables. The runs other than ``l2tpv3_mixed`` start traffic with
``+no_scrub_wait``, and their cases hold no context with an error.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Run
     - Scenario
     - Traffic and what is checked
   * - ``l2tpv3_mixed``
     - ``stalls``
     - PPPoE, L2TPv2 and L2TPv3 frames of 64 to 320 bytes (1,024 and 1,518 now and then) on all four ports, each port with its own cookie length and sublayer (none, 4 bytes with the sublayer, 8 bytes, 8 bytes with the sublayer), with and without 0xFF 0x03 and IPv4 options, one two-fragment L2TPv3 datagram per port, every exception class, the L2TPv3 control message and pseudowires, MAC errors, the L2TPv3 PFC and malformed drops, a frame shorter than its total length and LAC and uncorrectable lookup failures, with the PAUSE stalls of ``stalls`` on the worker ports.
   * - ``l2tpv3_keys``
     - ``plain``
     - L2TPv3 frames whose cookie (either half of an 8-byte cookie) or LAC address differs from the context in one bit, frames for a context of another encapsulation or of another port, and for a missing and an invalid context, between good frames of the same sessions. Ports 0 and 2 use 4-byte and ports 1 and 3 8-byte cookies, and a quarter of the sessions are any-port among ports of one cookie length. Every failed lookup must be counted in ``KEY_MISMATCHES`` or ``INVALID_CONTEXTS`` and leave no output.
   * - ``l2tpv3_exceptions``
     - ``plain``
     - Ethernet pseudowires carrying broadcast, multicast and unicast frames and HDLC pseudowires (unicast, broadcast, SLARP) outside the prefix must arrive whole on the exception queue (0x41) as class 5 (review finding L1), control messages with session ID 0 as class 3, and first fragments of control messages, of sessions outside the prefix and of datagrams too short for the header, and later fragments without a reassembly, as class 6. L2TPv3-over-UDP control and data frames must arrive as class 3 and class 5 (finding L3). Access port 0 leaves L2TPv3 disabled and its protocol 115 frames must be class 5.
   * - ``l2tpv3_reassembly``
     - ``plain``
     - On every port two rounds of full-size L2TPv3 datagrams of three LACs, each in two fragments of 1,518 and 120 bytes on the wire, and an L2TPv2 datagram of the same LAC with the same IP identification beside each, so that three datagrams are open at once and only the protocol in the reassembly key keeps the pairs apart. Each port has its own cookie length and sublayer. All 48 datagrams must come out with ``REASSEMBLED``, and no reassembly drop.
   * - ``l2tpv3_header_only``
     - ``plain``
     - One round of the datagrams of ``l2tpv3_reassembly``, then on every port an L2TPv2 datagram whose first fragment is 16 bytes of IP payload, UDP, L2TP and a 2-byte PPP protocol, and on ports 1 to 3 an L2TPv3 datagram whose first fragment is session ID, cookie, sublayer, 0xFF 0x03 and the protocol (8 or 16 bytes), so that neither first fragment stores a packet byte. All 31 datagrams must come out. The parser of commit 40c7bd6 dropped the seven datagrams of the last pairs as bad fragments (28 checks failed); the parser of commit 2cce04a passes it.
   * - ``l2tpv3_registers``
     - ``l2tpv3_registers``
     - The host writes ``timed_writes.txt`` during traffic, each write at its time after the start of traffic, and reads each back. A write that ends more than 1 us after its time fails. Port 0 changes its cookie from 4 to 8 bytes, port 1 drops the sublayer, port 3 is written with cookie length 3 (read back as 8 bytes) while a 1,600-byte frame of its own is on the wire and a datagram is open, port 2 is disabled with a datagram open and enabled again, and the prefix is written with 0xABCD1234 (read back 0x1234). No frame of a port starts from 1 us before to 3 us after a write that changes its settings. After each change one frame is sent with the old setting, and its outcome must show the new one, the frame in progress and the open datagram of port 3 keep the old settings, the last fragment of port 2 is class 5 and its reassembly times out (``REASSEMBLY_TIMEOUTS``), and PPPoE frames run throughout.
   * - ``l2tpv3_decision``
     - ``l2tpv3_decision``
     - Every port receives a 1,600-byte L2TPv3 frame with two VLAN tags and 32 bytes of IPv4 options, and ``frame_writes.txt`` names a write for it: port 0's cookie from 8 to 4 bytes, port 1's sublayer off, port 2's L2TPv3 off, and the session prefix during the frame of port 3. The write is issued when the port's parser has taken the frame's start word (``begin_frame``), and the testbench checks that the core's settings change after that start and before the frame's start record (``start_push``), which lies 680 to 790 ns after the start. The interface specification states the outcome: the frame keeps the settings it started with, so the long frame comes out whole, and a frame built for the old settings after it shows the new ones. ``+host_fault`` issues each write at the start of the frame before, which fails the four placements and the outputs.
   * - ``l2tpv3_resets``
     - ``l2tpv3_resets``
     - The core PLL loses lock 20 us into the first phase of L2TPv3 traffic, with datagrams open, and the run goes on as ``core_pll`` without the scrub wait. In the second phase, modelled from reset, the receive clock of access port 2 stops inside an L2TPv3 frame and the checks of ``receive_reset`` follow: the probe filler in the first receive cycle after the receive reset, no FIFO write and no count from it. Every frame of the second phase and of the mix sent again 20,000 byte times later must come out exactly, and no frame of the first phase may come out after the reset. ``SCRUB_STATUS`` is read after the reconfiguration and at the end, and must show a scrub, not a clear, without an uncorrectable context, with ``SCRUB_PROGRESS`` advancing. In ``l2tpv3_resets_scrub`` (``+scrub_end``) the run then waits for ``scrub_done`` and the scrub must end with no uncorrectable context and ``SCRUB_PROGRESS`` at 65,536.

In the test command at commit 3691b25, on the parser of commit 40c7bd6, the
six runs passed with the rest of the regression (51 of 51 runs,
``runs/l2tpv3-2026-12-22.md``), and ``l2tpv3_header_only``, run on its own,
failed 28 of its checks, because the parser dropped the seven datagrams of the
last pairs. From commit 2cce04a the parser opens a reassembly at a first
fragment that ends with its PPP protocol; ``l2tpv3_header_only`` passed 199 of
199 checks on its own at commit 0d4f3b0 and has been a run of the regression
since, and ``MISSES`` is empty.

``+host_fault`` sends every write of ``l2tpv3_registers`` 2 us late, which
fails its lateness check six times. The other checks of these runs are those of
the runs above, each shown failing before.

Lookup pipeline cycles
~~~~~~~~~~~~~~~~~~~~~~

The pipeline table of the session lookup reference puts the read command of
word 0 on the unit's outputs in cycle 2, so the ``sram_io`` registers put it on
the pins in cycle 3 and the SRAM takes it 2.50 ns (``SRAM_PHASE`` 9) after the
``core_clk`` edge that starts cycle 3. A reset at time t therefore meets a lookup
whose word 0 read the SRAM takes at time r in cycle
``floor((t - r + 2.50 ns) / 11.111 ns) + 3``. Only contexts of the case are
traced. Their indices are 8,192 or more, which the scrub does not reach during
a run, so every traced read belongs to a lookup.

``make -f tb/top.mk sim-sweep`` runs two sweeps, one run for each point, three
at a time. The traffic up to the reset is the same in every run, so a read
logged before the reset of one run places that lookup in all of them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Sweep
     - Scenario
     - Points and pass condition
   * - ``board``
     - ``lookup_reset``
     - ``+event_ns`` from 15,000 ns in 81 steps of half a core cycle (40 cycles in all). Every run passes and at least one lookup met the reset in each of its cycles 0 to 16, from the burst start to the word 3 write data, in a passing run.
   * - ``lock_loss``
     - ``lookup_lock_loss``
     - ``+event_ns`` from 15,000 ns in 81 steps of 40 ns. Every run passes and each of the cycles 0 to 16 was met by at least one lookup in a passing run.

``lookup_lock_loss`` requests the core PLL lock loss at ``+event_ns`` instead of
the board reset, and takes the rise of ``core_reset`` as the reset time. The
PLL drops LOCK at its next reference edge and the reset sequencer raises the
core reset on an ``osc_clk`` edge, so the reset moves by one 40 ns step, 3.6
core cycles, from point to point, and one lookup meets it in about five of its
cycles. Its cycles are therefore covered over all lookups of the stretch.
Every fifth ``osc_clk`` edge coincides with a ``core_clk`` edge, and a reset
on such an edge is counted in the cycle that starts there. The checks of each
run are those of ``lookup_reset``, and the second phase runs as in
``core_pll``. ``SWEEP_RESETS`` selects the sweeps and ``SWEEP_STEPS`` the
number of points. The CI runs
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
   * - ``worker_first_cycle``
     - ``running`` and ``hold`` of the worker port's clock monitor, ``rx_reset`` of the worker MAC, ``in_dv`` of its ``rgmii_rx``
     - As ``receive_reset``, with the PAUSE frame queued at the worker PHY model with no idle time instead of a filler.
   * - ``core_reset_host``
     - ``core_settle`` and ``core_locked_seen`` of the reset sequencer, ``core_clk``, ``core_reset``
     - ``core_hold`` falls one ``osc_clk`` edge after the settle count reaches 1,024 and ``core_reset`` two core edges later. The hand-over edge is aimed 10 ns after the start of its window, or 4.5 ns when a core edge falls on the ``osc_clk`` edge and the first synchronizer flop may take either value.
   * - ``first_host``
     - As ``core_reset_host``, and ``request_meta`` and ``capture`` of ``register_file``
     - As ``core_reset_host``, with the third edge after the end aimed 0.5 ns after the start of its window. When a core edge falls on the ``osc_clk`` edge that ends ``core_hold``, the lock loss is repeated 40 ns later, up to four times, so the end is never ambiguous. The predicted end must equal the measured one.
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
     - ``toggle_sync`` (16)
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

These are 64 bound instances, four toggle synchronizers in each worker MAC
and none in an access MAC. The receive discards of every port cross into
``core_clk`` as a 3-bit Gray count through ``sync_bit``, which carries no check
of its own, because a toggle cannot carry discards closer than three core
cycles. Their event reaches the statistics block only through
``count_events``. ``card_top`` has no valid or ready port between
its own units. The SRAM command port has none either. Its behaviour in reset,
in which issued writes complete before the chip is deselected, has no bound
check. The run ``clear_resets`` checks it at the SRAM pins.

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
target passes when the run without a fault reports no check, each fault run
reports its own check and no other, and every run reports exactly 64 bound
checks. The counter event of ``count_events`` is planted after the statement
that clears the event vector during ``core_reset``, because an event planted
ahead of it is cleared and never reaches the check. The same clear keeps a
pulse planted in a ``toggle_sync`` into ``core_clk`` from the statistics block,
so ``toggle_pulse`` is reported alone.

Each fault edit names the statement that it changes, and the statement is found
with any spacing and line breaks, wherever it stands in its file. A statement
that is not found exactly once stops the target before the build. The unit
test ``tests/unit/test_reset_faults.py`` plants every fault on the checkout in
CI, so a change that moves a fault off its statement fails there first. A fault
follows its statement when the statement is renamed, moved or rewritten, and
leaves the table only when its logic is deleted.

The same build carries six faults for the reset scenarios, each of which must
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
     - ``tx_reset_offer``, no framer offers a word in the first core cycle after the transmit reset
   * - ``transmit_open_early``
     - ``write_ready`` of every asynchronous FIFO ignores the hold once neither side is in reset
     - ``tx_reset_offer``, transmit FIFOs ready in the first core cycle after the transmit reset
   * - ``count_kept_when_cut``
     - CS_N high does not clear the bit counter of a transfer cut before its end
     - ``qspi_front_reset``, read after a write cut at edge 9

A FIFO whose write side ignores the hold keeps its write pointer at zero and
drops every word that the framers offer during the transmit reset, so the
framers have no word left to offer when it ends. ``transmit_ready_held`` is
therefore caught by the missing offer and by the ``fifo_write`` check during
the reset, and ``transmit_open_early``, which opens the write side only once
both resets have ended, shows the check of the first cycle failing.

The target runs outside CI. At fab25f6 its 35 runs went as expected, the run
without a fault clean and 34 planted faults caught, in 8 min 27 s with the
build, three runs at a time on a shared machine
(``runs/resets-2026-12-22.md``).

The card clears the context table after configuration (interface
specification, context table clear and scrub), which would wipe the contexts
that a run loads into the SRAM model before it starts. Unless ``+power_up_clear``
is given, ``tb/top/scenarios_counters.svh`` therefore sets the clear flag of the
lookup unit (``dut.core.lookup.table_cleared``) at time zero, and the run starts
as a board reset of a card whose host loaded the case's contexts after an
earlier clear, with the scrub after it as before. A run with
``+power_up_clear`` starts from the configuration, and the clear takes the
2.9 ms that the scrub takes.

The runs ``mdio``, ``seed_change``, ``remap``, ``remap_fast``, ``remap_wrap`` and
``context_write`` pass ``+no_scrub_wait``, so their traffic starts once the windows have finished
their initialisation and runs while the scrub reads the contexts, and
``SCRUB_STATUS`` is not checked before traffic. Their cases hold no context
with an error, so the scrub changes nothing, and the runs save the 2.9 ms of
simulated scrub time. The injector runs wait for the scrub, which would
otherwise correct the errors that the write injection leaves in the SRAM.

``+host_fault`` plants one wrong expectation in each host scenario, so that its
checks can be seen to fail. The MDIO read data window moves to 100 ns to 300 ns,
the scrub expects the next context index in ``SCRUB_STATUS``, the seed
scenario writes the seed with bit 0 inverted, the remap scenario expects one
more discard, the fast remap scenario sends every map write 2 us late, the epoch wrap scenario one more epoch broadcast and one more
discard, the context scenario writes the old context again, and the
injector scenarios leave the seed of the random read step unwritten.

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
as in ``restart``. ``overflow_ports`` holds the frames of ``overflow`` on every
port, each port 200 byte times behind the one before. ``late`` holds 24 frames
per port, every eighth from the sixth a 26-byte PPPoE frame on a queue of its
own, and ``overflow_stop`` three 1,600-byte frames of port 0 with the cut line
``cut 0 2 200`` in ``phases.txt``, and six frames on every port after the
tagger resumes. Each access port of ``overflow``, ``overflow_ports``,
``overflow_stop``, ``late`` and ``exhaust`` uses queues of its own, so their
tagging order across ports is free.

The host cases are written with

.. code-block:: sh

   python3 tests/cases/host/make_cases.py

which runs the reference model through ``model.host``. It applies register
writes before a chosen frame of the tagging order, injects into write data and
in the random mode as the session lookup unit does, and writes back word 3,
a corrected word and the words of chosen write bits, not the whole context.
Each case has a ``host.txt`` that the scenario reads.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Content
   * - ``seed_change``
     - The ``smoke`` mix at 20 frames per port twice, 4,000 byte times apart. Each port ends its first phase with a 1,200-byte PPPoE frame. The second phase is modelled with hash seed 0xC3A5, which moves every session to another queue. ``host.txt`` gives the seed.
   * - ``context_write``
     - 160 PPPoE frames of one session on access port 0, from two clients in turn, and the ``smoke`` mix at 24 frames per port on the other ports, none of them on the session's queue. The session's list holds the frames of the first client as modelled with the old context and those of the second client as modelled with the new context, whose key is the second client's and whose frame count is 0x4000. ``host.txt`` gives the index, queue and port, both contexts, each frame's sequence number and client, and for counters 72, 99, 112, 113 and 115 the value without the session's frames.
   * - ``remap``
     - Twelve sessions, 60 frames per port with idle gaps of 40 to 150 byte times. Two queues of one worker port carry 30 frames each. Both are listed for the old port and again, with the new port's addresses, for the port each is moved to. The counters of ``TX_FRAMES``, stale epoch and fence discards and counter 112 are left out of ``counters.txt``.
   * - ``remap_fast``
     - Twelve sessions on access ports 1 to 3, 40 frames per port with idle gaps of 300 to 600 byte times, and the PPPoE frames of one more session on access port 0, alone on its queue. ``host.txt`` gives the queue with its first and last port, 50 writes of its map entry 2 us apart from 20 us, the ``QUEUE_MAP_PENDING`` reads with their counts, and the 11 takes with their ports and earliest and latest times. Of the writes between two takes the earlier ones write a port that the later ones replace, and the takes move the queue ten times and once write the port in use. The model places each frame of the queue clear of every move, as ``model.host`` requires.
   * - ``inject``
     - 350 PPPoE frames of eight sessions on access port 0 alone, so that the tagging order is the wire order, in eleven steps: no injection, one-shots of bit 77 and of bits 5 and 100 into read data, one-shots of bit 10 and of bits 40 and 80 into write data (the session is looked up again behind them), bit 130 continuously into read data, bit 140 continuously into write data, 256 frames at ``INJECT_RATE`` 0x00E38E39 into read data, 64 frames at that rate into write data, a random one-shot at the highest rate, and off. ``host.txt`` gives each step's writes, counters and interrupt, and the contexts after the run.

The reassembly cases are written with

.. code-block:: sh

   python3 tests/cases/reassembly/make_cases.py

from the same modules and the sessions of the ``smoke`` mix. Each access port
closes with an ARP frame 14,000 byte times (112 us) after its last fragment, so
that every reassembly timer has run out before the counters are read. In
``plain`` port 0 sends datagrams of two and three fragments back to back (an
8-byte middle fragment, a 5-byte last fragment). Port 1 sends three datagrams
whose fragments have 0, 1 and 2 full-size frames of other subscribers between
them, so that the last fragment ends 13.0, 25.3 and 37.6 us after the first
starts (review case C2). Port 2 sends a
datagram in reverse order, which is joined, a datagram without its middle
fragment, which times out, a duplicate and an overlapping fragment, five first
fragments, which the port's own and the shared entries hold until they time
out, and a datagram whose last fragment comes after the timer and opens an
entry of its own. Until release 1.2 the reverse order and the last two first
fragments were class 6. Port 3 sends the first, middle and last fragments of
four datagrams of 1,600 bytes unfragmented in turn, in segments of 24, 2 and 1
cells, 108 of the 128 cells of the reset value of the cell limit, which all
complete, and a datagram whose unfragmented frame would be 1,718 bytes. Its
closing frame follows 400 byte times later than those of the other ports. A queue is used
by one access port only, so the tagging order of every queue is certain.

The cases of fragments across access ports are written with

.. code-block:: sh

   python3 tests/cases/fragments/make_cases.py [NAME ...] [--out DIRECTORY]

and ``tests/unit/test_model_reassembly.py`` checks that the command reproduces
them byte for byte and replays the single-phase ones from their files. Each
datagram has an any-port L2TPv2 or L2TPv3 session of a queue of its own, because
it is tagged on the port of its completion. The fragments of a datagram on
different ports are placed so that the model's runs with each port 1 us early
or late agree, which puts the fragment that completes a datagram at least 400
byte times after the end of every other fragment of it. The cases whose
datagrams time out close each port with an ARP frame 14,000 byte times after
the last fragment, 400 byte times apart, so that every timer has run out and
every cell is free when the counters are read. ``clock_stop`` holds the first
phase with the cut fragment as the last frame of port 1, and a second phase
20,000 byte times later in which every port pair joins datagrams. ``restart``
holds its traffic twice, the second phase modelled from reset.
``padding_flags`` holds the 64-byte frames of port 1 whose L2TP flags lie in
the Ethernet padding, each followed by frames of the exception queue and of two
sessions of port 1, while ports 0, 2 and 3 send session frames of their own
sessions.

The window cases are written with

.. code-block:: sh

   python3 tests/cases/window/make_cases.py [NAME ...] [--out DIRECTORY]

and a unit test checks that the command reproduces them byte for byte. In
``refusal`` access port 0 sends a 1,600-byte PPPoE frame of one queue. While it
is on the wire, ports 1 to 3 send 21 runts each of the same queue, 40 bytes
with a complete PPPoE header, so each is tagged and its end report is bad, and
their tags are 20 byte times (160 ns) apart in turn. 64 entries then wait
behind the long frame. A minimum-size frame of the queue follows on each of
ports 1 to 3, at least 2 us before the long frame ends, and the model refuses
it: it counts in ``RX_FRAMES`` and ``REFUSED``, takes no sequence number and is
not looked up. 4.8 us after the long frame has ended each port sends three
minimum-size frames of the queue. Minimum-size frames cannot fill a window,
because three ports send at most 57 of them in the 12.8 us of a 1,600-byte
frame.

``refusal_datagram`` is ``refusal`` with the frame that port 1 offers to the
full window replaced by the last fragment of a datagram whose first fragment
came on port 2 before the runts, placed 10 byte times off the runts' tags, and
the frame of port 3 placed 40 byte times later, so that every tag is at least
20 byte times from any other.

``map_hold`` holds 300 PPPoE and L2TPv2 frames per port of up to 1,518 bytes,
1,200 in 654 us, over 163 queues, with ``HOLE_TIMEOUT`` written to 126. Its
``host.txt`` names each removed verdict by queue and sequence number
(``lose 129 0``) and each map entry with its value (``map 4 0``). The model
counts the removed frames as hole releases.

The cases of fragmented traffic from several LACs are written with

.. code-block:: sh

   python3 tests/cases/lacs/make_cases.py [NAME ...] [--out DIRECTORY]

by ``model.traffic.LacGenerator``, and a unit test checks that the command
reproduces them byte for byte. Each LAC is an L2TPv2 session with an outer
source address of its own and a queue that no other port uses. A datagram is
1,600 bytes unfragmented and leaves a LAC with a 1,500-byte path MTU as two
fragments, 1,518 and 120 bytes on the wire, stored as segments of 24 and 2
cells. In each round a port sends the first fragment of every LAC's
datagram back to back and then the last fragments, in an order that turns by
one LAC every round. In ``interleaved`` ports 0 and 2 carry three LACs and
ports 1 and 3 four, over three rounds, so up to 74 or 98 cells are open at once
on every port, within the 100 that the case writes. 42 datagrams are reassembled. At the former limit of 40 cells
every round would drop all but one datagram of each port, which the generator
refuses.

``sizes`` is written by ``model.traffic.SizedLacGenerator``. Each LAC of a port
has a path MTU of its own and takes its datagram sizes in turn, and a round sends
the first fragment of every LAC's datagram, then the second fragments and so on.
``exhaust`` gives every datagram a session and a queue of its own, places the
second phase 200 us after the worker ports are enabled, and writes
``phases.txt`` with the first-phase entries of each list and ``traffic.txt``
with ``enable_ns``.

The L2TPv3 cases are written with

.. code-block:: sh

   python3 tests/cases/l2tpv3/make_cases.py [NAME ...] [--out DIRECTORY]

and ``tests/unit/test_model_l2tpv3.py`` checks that the command reproduces them
byte for byte, replays the single-phase ones from their files and checks what
each is for. ``mixed``, ``keys`` and ``exceptions`` come from the stimulus
generator with profiles of their own. ``reassembly`` comes from
``model.traffic.PairedLacGenerator``, which gives each LAC an L2TPv3 and an
L2TPv2 session of its own queue, both with the LAC's outer addresses, and turns
the three LACs of a port by one every round. ``registers`` places its frames
on a time line around the writes of ``timed_writes.txt`` and builds each frame
for the settings at its start. ``resets`` is the L2TPv3 mix twice over as in
``restart``, with the clock stop of ``clock_stop`` in the second phase and
20,000 byte times after it the mix once more. ``refusal``, ``hole`` and
``exhaust`` follow the window and traffic cases of those names with L2TPv3
frames. ``decision`` places the long frame of port p at 2,500 x (p + 1) byte
times and keeps every frame of another port out of the window around the prefix
write that the model refuses, and writes ``frame_writes.txt``. The generator keeps a packet byte
in the first fragment of every L2TPv3 datagram it cuts, as it does for L2TPv2,
so only ``header_only`` has first fragments that end right after the PPP
protocol.

How to run
----------

.. code-block:: sh

   make sim           # builds card_tb with Verilator and runs the regression, one process per run
   make sim-release   # the regression with the runs kept for a release
   make sim-icarus    # four-state run of the first three frames per port of the smoke case
   make reset-faults  # planted faults of the reset checks, outside CI
   make -f tb/top.mk BUILD=build/tb sim-sweep   # board reset and lock loss sweeps, outside CI
   make -f tb/top.mk BUILD=build/tb sim-misses  # runs that fail on the current design

``make -f tb/top.mk BUILD=build/tb sim`` does the same into a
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

   make -f tb/top.mk BUILD=build/tb sim-icarus-fault

runs the same on a copy of ``card_top`` in which ``host_irq_n`` is X while
the core is in reset and ``worker_led[0]`` is X while it is lit. The target
passes only when the run fails with exactly these two outputs reported.

The same sources run in both simulators. Icarus 13 mishandles four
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
   * - A queue declared inside a task
     - ``vvp`` crashes when it loads the design, whether or not the task is called

Test Command
------------

``make test``, which CI runs, starts its checks side by side. Each check
writes its own log, which is printed with the check's result, time and
processor time when the check ends, and the command fails when any check
fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Start
   * - ``sim-build``, ``synth``, ``unit``, ``sim-icarus``, ``sim-icarus-fault``, ``lint``, ``pins-check``
     - At once
   * - ``sim``, ``faults``
     - When ``sim-build`` has ended
   * - ``pack``
     - When ``synth`` has ended

The regression runs 12 simulations at a time (``SIM_JOBS``) and each copy
of a planted fault 3 (``FAULT_JOBS``).

Verilator writes one C++ file for each part of a class (``--output-groups
0``). Generated files above 4 MB are compiled at ``-O0`` and without the
precompiled header, which ``tb/verilated_objects.mk`` sets. The only such file
holds the initial process of ``card_tb`` as one coroutine, on which ``-Os``
took more than ten minutes at 5c72f85, and the runs took the same time with
either setting (``runs/ci-2026-12-21.md``). Every other file keeps
Verilator's ``-Os``.

The regression starts the runs in the order of their times in
``tb/top/run_times.txt``, longest first, so that no long run starts last. A
run that the table does not name counts as the longest. The table is written
from a passing regression with

.. code-block:: sh

   make -f tb/top.mk BUILD=build/sim sim-times

Each planted fault runs its check in a copy of the checkout that holds the
clean simulator. Make builds the simulator again only when the fault is in one
of its inputs, so a fault in the constraints or the flow settings runs on the
clean simulator. For a fault in the RTL, ``scripts/reuse_objects.py`` takes
over the objects of the clean build (``SIM_OBJECTS``) whose C++ file is the
same, as long as every generated header and makefile and the compiler settings
are the same. A fault that changes a header, for example by removing a variable,
compiles every file. The check runs with ``FAIL_FAST`` set. Runs then start
shortest first, the first ``FAIL`` line ends a run, and the first failing run
stops the other runs of that copy. A fault is judged when the clean regression
and the clean pin check have ended, and it counts as caught only where that
clean check passed.

Runs in CI and at a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run of ``RUNS`` is in CI. A run may leave CI only for ``RELEASE_RUNS``,
which ``make sim-release`` runs together with ``RUNS``. It holds
``l2tpv3_resets_scrub``, the run ``l2tpv3_resets`` that also waits for the scrub
after its core reset to end, about 2.5 ms of simulated time more.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Runs
     - Where
   * - ``make sim``, part of ``make test``
     - ``RUNS``
     - CI and release
   * - ``make sim-release``
     - ``RUNS`` and ``RELEASE_RUNS``
     - Release
   * - ``make sim-long``
     - Thirteen full-length runs
     - Release
   * - ``make -f tb/top.mk sim-sweep``
     - 81 runs of the reset sweep
     - Outside CI
   * - ``make reset-faults``
     - One run for each planted reset fault
     - Outside CI
   * - ``make -f tb/top.mk sim-misses``
     - ``MISSES``, runs that fail on the current design (empty)
     - Outside CI

Counter coverage
----------------

At its end every run prints one line ``counter compared N VALUE`` for each
counter of its last comparison, with the value it expected, so the expectations
and exclusions that the scenarios set on top of ``counters.txt`` are reported
as they ran. ``scripts/counter_coverage.py --logs`` reads these lines from the
logs of the runs of ``tb/top.mk`` at the end of ``make sim``. It fails when a
counter of the register map is compared with a value other than zero in no run,
unless ``tb/top/uncovered_counters.txt`` names it with the reason why no
top-level run can move it, and when that list names a counter that a run
compares with a value other than zero. A missing log, a failed run, a log
without its closing line and a passed run that reports no counter make the
check fail as well. ``make unit`` runs the script without logs, which only
checks that the register map, the runs and the list can be read and that every
listed counter is in the map.

At 1880073 the regression compared 112 counters above zero and the list held 13:
the stale epoch and fence discards of each worker port, which ``remap`` compares
only as a sum, the transmit underruns, and ``REASSEMBLY_EXPIRED_FRAGMENTS``. The
run ``reassembly_drops`` compares ``REASSEMBLY_EXPIRED_FRAGMENTS`` with one, a
segment whose datagram's timer ends while it is stored, so the list now holds
12.
``REFUSED`` of port 0 is compared by ``l2tpv3_refusal``, ``RX_OVERFLOWS`` of
ports 1 to 3 by ``overflow_ports``, ``LATE_VERDICTS`` by ``late_verdicts`` and
``REASSEMBLY_DROPS`` of port 0 by ``reassembly_sizes``.

Line Coverage
-------------

``make coverage`` measures the line coverage of ``rtl/`` over the top-level
regression, outside CI. ``tb/coverage.mk`` includes ``tb/top.mk``, builds a
second copy of ``card_tb`` with Verilator's ``--coverage-line`` into
``build/coverage/verilator-line`` and repeats every run of ``RUNS`` on it, three
at a time, so the measurement follows the regression as runs are added. Each
run writes its points to ``build/coverage/line-runs/NAME.dat``.
``scripts/coverage_report.py`` then merges the points of all runs and prints the
figure of every file, of every unit folder under ``rtl/`` and of the whole. It
writes the merged ``coverage.dat``, the sources annotated by
``verilator_coverage`` (``annotated/``), the list of uncovered lines
(``uncovered.txt``) and the printed report (``summary.txt``) into
``build/coverage``.

Verilator places a line point on every statement block and on every arm of an
``if``, a ``case`` and a conditional operator, in every instance of a module.
Each point lists the source lines of its statements. The figure counts source
lines, not points. A source line of ``rtl/`` counts once, however many
instances its module has, when at least one point spans it, and it is covered
when one of those points was reached in any run and any instance. The line of
an ``if`` belongs to its first arm. An arm without statements of its own, such
as the missing ``else`` of an ``if``, spans no line and appears only in the
second figure of the report, the share of points reached.

.. list-table:: Parts left out of the figure
   :header-rows: 1
   :widths: 35 65

   * - Part
     - Reason
   * - ``tb/top``, ``tb/models``
     - Testbench and models, not part of the design
   * - ``steer_pkg.sv``, ``hsiao_pkg.sv``, ``mac_pkg.sv``
     - Verilator places no points in packages, so their functions are not measured. The SECDED functions are checked exhaustively by ``secded_tb``.
   * - Continuous assignments and module instances
     - Verilator places no line points on them. ``sram_io.sv`` and ``reorder.sv`` hold nothing else.
   * - Branches that hold an immediate assertion with ``$error``
     - Verilator places no point in such a branch, so the other statements of the branch are not measured either. The RTL has 16 such assertions in 9 files, for example the allocation and free branches of ``packet_buffer.sv``.

The check fails when a run fails or writes no coverage file, when a line of a
coverage file cannot be parsed, when a file with procedural code has no points
(it is missing from the runs), when a unit folder has none, when the data names
a file that is not in the source tree, and when the whole is below 90 %.
``tb/coverage_unreachable.tsv`` lists the lines that no run can reach, by file
and text of the line, with the reason. Listed lines stay in the figure as
uncovered, and ``uncovered.txt`` carries the reason beside them. The script's
unit tests are in ``tests/unit/test_coverage_report.py``. With the 36 runs of
commit 5c72f85 the figure was 97.86 % (3,574 of 3,652 lines), and the target
took 59 min at two runs at a time on the shared machine. The run
``registers`` of commit ad4001d took it to 98.27 % (3,589 lines), every unit
at 96.2 % or more (``runs/coverage-2026-12-21.md``).

The scenario ``registers`` (``tb/top/scenarios_coverage.svh``) exists for
coverage. After the traffic of the smoke case it reads ``VERSION`` (0x00010002),
reads ``L2TPV3_SESSION_PREFIX`` and the four ``L2TPV3_CONTROL`` at their reset
value of zero, and writes ``BUS_DUMMY_CYCLES``, ``MAX_FRAME_LENGTH``,
``L2TP_PORT``, ``HOLE_TIMEOUT``, ``L2TPV3_SESSION_PREFIX`` and
``L2TPV3_CONTROL[1]`` and ``[3]`` outside and inside their ranges, reads each
value back against the clamps of the register map and restores the old value
before the checks at the end of the run. ``BUS_DUMMY_CYCLES`` is taken only above its reset value, because the
card leaves reads unanswered with a single dummy cycle at 50 MHz.

Netlist Simulation
------------------

``make sim-netlist`` runs the smoke case on the netlist that ``synth_ecp5``
writes for the whole design. yosys reads ``build/synth/card_top.json``, renames
its top to ``card_top_netlist`` and writes ``build/netlist/card_top_netlist.v``.
Verilator compiles it with the ECP5 cell library of the yosys installation
(``cells_sim.v`` in the ``ecp5`` folder of ``yosys-config --datdir``, read in
place, with ``NO_INCLUDES`` defined, which leaves out the Diamond primitives
that the library includes twice and the netlist does not use) and with
``card_tb`` compiled with ``NETLIST`` defined. ``tb/models/netlist_top.sv``
stands in for ``card_top`` around the netlist, and reports that the parameter
overrides of the testbench cannot reach a netlist built with the defaults. The
run is

.. code-block:: sh

   build/netlist/verilator/Vcard_tb +case=tests/cases/smoke +scenario=plain +no_scrub_wait

which compares every frame of the case with the reference model and checks the
counters, the frame counts and the session contexts as in the regression. The
scrub of 2.9 ms is not waited for, so the lookups of the case run while it is
still in progress.

The card clears the context table after configuration, which would wipe the
case's contexts. As in the RTL runs, ``tb/top/netlist.svh`` therefore sets the
flop of ``table_cleared`` (``\core.lookup.table_cleared_TRELLIS_FF_Q`` in the
netlist) to one unless ``+power_up_clear`` is given. It does so 1 ps into the
run, after the library's initial load of the flop. A netlist that names the
flop otherwise does not build, and the run fails when ``table_cleared`` does
not read one after the flop is set. The clear itself is not run on the netlist.

Verilator was chosen over Icarus for the time. Icarus 13 took 31 min to
compile the netlist on the shared machine and its run had written nothing to
its log after 57 min, when it was stopped. Verilator turns the netlist into about 150 MB of
C++, which is compiled without optimisation (``-O0``) to keep the compile to
minutes.

.. list-table:: Cells without a model in the library
   :header-rows: 1
   :widths: 16 28 56

   * - Cell
     - Model
     - Left out
   * - ``EHXPLLL``
     - PLL of ``tb/models/ecp5_sim.sv``
     - Jitter, the lock time of the device, dynamic phase steps, standby and the internal feedback path's own delay
   * - ``IDDRX1F``, ``ODDRX1F``
     - ``tb/models/ecp5_sim.sv``
     - Clock-to-output and setup times of the I/O cells, the global set and reset
   * - ``DELAYF``
     - ``tb/models/ecp5_sim.sv``, input passed through
     - The delay value, so the RGMII receive delay is not simulated
   * - ``DP16KD``
     - ``tb/models/ecp5_netlist.sv``, the library declares ports and parameters only
     - Output registers (``REGMODE`` other than ``NOREG``), chip-select decoding, the global set and reset, and the result of a read and a write of one address on the two ports in the same cycle. Widths 1, 2 and 4 sharing a block with widths 9 and 18 follow the ``INITVAL`` layout that yosys writes, not a checked device layout.
   * - ``PDPW16KD``
     - ``tb/models/ecp5_netlist.sv``, the library declares ports and parameters only
     - Widths other than 36, chip-select decoding other than ``0b000``, initial contents, the global set and reset, and the result of a read and a write of one address in the same cycle. Each ``DO`` bit returns the ``DI`` bit of the same index, as the primitive is documented, which no device run confirms.
   * - ``TRELLIS_IO``
     - ``tb/models/ecp5_netlist.sv``, replacing the library's model, whose compare of T with z Verilator rejects
     - A pad whose T is undriven

The run leaves out everything that follows internal signals of the RTL, which
the flattened netlist does not keep: the window wait from tagging to release,
the bound reset checks, the full-length measurements and the probes of the
reset scenarios. Only the scenario ``plain`` is built. The netlist keeps the
default parameters of ``card_top``, among them a PHY reset hold of 10.5 ms, so
the PHY models do not wait for their reset pins. The simulation is two-state
and zero-delay, so it checks the function of the synthesized logic and neither
unknowns nor timing.

``make sim-netlist-fault`` copies ``rtl/`` into ``build/netlist/fault``, swaps
the two bytes of the steering EtherType in the framers of the copy,
synthesizes it with ``flow/synth.sh`` and runs the same case on its netlist.
It passes when that run builds, ends with its closing line and reports frames
that match no expected frame. On the netlist of commit acb6644 with the
testbench of commit 3065b42 the smoke run passed 456 checks with none failed,
and ``make sim-netlist`` took 710 s with synthesis up to date, of which the run
took 191 s (``runs/netlist-2026-12-21.md``).

Full-Length Runs
----------------

.. code-block:: sh

   make sim-long

writes thirteen cases with ``tests/cases/long/make_long.py`` into the build folder
and runs them with ``+long``, three at a time. The cases are 8 to 9 MB each,
so they are generated from the committed generator and the seed
(``LONG_SEED``, default 1) and never committed. Every case holds about 5 ms
of traffic, at least 2 ms, which the generator checks, and every one is
balanced, so that no worker link is asked for more than its line rate on
average. The generator keeps frames of one queue from different ports 3 us
apart, as in every case of the Reference Model, so windows stay shallow at
minimum size.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - Case
     - Traffic on all four access ports
     - Frames
     - Traffic with seed 1
   * - ``spread``
     - 64-byte PPPoE and L2TPv2 frames back to back (1.488 Mpps a port), 4,096 sessions over all 256 queues
     - 30,000
     - 5.045 ms
   * - ``single_session``
     - 64-byte PPPoE frames back to back, every frame of a port in one session, the four sessions on four worker ports
     - 30,000
     - 5.045 ms
   * - ``hot_queues``
     - 64-byte frames back to back, three quarters of the 1,024 sessions in a quarter of the queues (every queue with q mod 16 below 4, 16 per worker port), so that about three quarters of the frames go to these 64 queues
     - 30,000
     - 5.045 ms
   * - ``mixed_rate``
     - PPPoE and L2TPv2 frames of 64 to 1,600 bytes back to back, 1,024 sessions of which 30 % are any-port, so that frames of one queue from different ports complete out of order, and a single-bit error injected into every lookup
     - 5,000
     - 4.979 ms
   * - ``host_writes``
     - The traffic of ``spread`` with the ``host_writes`` scenario
     - 30,000
     - 5.045 ms
   * - ``full_window``
     - 120 bursts that fill a window, about 21 us apart, between minimum-size frames back to back (see below)
     - 12,571
     - 2.551 ms
   * - ``full_window_drops``
     - The bursts of ``full_window`` with frames dropped after their tags
     - 12,571
     - 2.551 ms
   * - ``lacs``
     - Two-fragment datagrams of 1,600 bytes unfragmented from four LACs on every port back to back, as in ``lacs/interleaved`` over 47 rounds, ``REASSEMBLY_CELL_LIMIT`` written with 100
     - 1,504 fragments, 752 datagrams
     - 2.529 ms
   * - ``l2tpv3_minimum``
     - 64-byte L2TPv3 frames back to back, every port with an 8-byte cookie and the sublayer, so the header takes 54 of the 60 bytes with 0xFF 0x03, 4,096 sessions over all 256 queues
     - 30,000
     - 5.045 ms
   * - ``encapsulations``
     - 64-byte PPPoE, L2TPv2 and L2TPv3 frames in equal shares back to back, the ports with no cookie, a 4-byte cookie and the sublayer, an 8-byte cookie, and an 8-byte cookie and the sublayer, 4,096 sessions over all 256 queues
     - 30,000
     - 5.045 ms
   * - ``l2tpv3_fragments``
     - The traffic of ``lacs`` with L2TPv3 datagrams, each port with the cookie and sublayer setting of ``encapsulations``
     - 1,504 fragments, 752 datagrams
     - 2.529 ms
   * - ``reassembly_lag_hash``
     - Two-fragment L2TPv2 datagrams from 64 LACs at 90 % of the four links, spread by a link aggregation hash that takes the UDP ports for a first fragment and only addresses and protocol for a later one, so 1,048 of 1,400 datagrams arrive on two ports in either order, every one joined
     - 2,800 fragments, 1,400 datagrams
     - 5.046 ms
   * - ``reassembly_min_fragments``
     - Datagrams of two 64-byte fragments back to back on all four ports at line rate, one in four last fragment first, a fragment every 15 core cycles at the reassembly unit (review case X4), with no receive overflow
     - 12,400 fragments, 6,200 datagrams
     - 2.088 ms

The two window cases are written by ``model.traffic.WindowGenerator``. In a
burst one access port sends a 1,600-byte PPPoE frame of the burst queue, and
the other three ports send 18 minimum-size PPPoE frames each of the same
queue, their tags 28 byte times (224 ns) apart in turn, the last 0.5 us before
the long frame ends. 55 entries then wait behind the long frame, and the
window drains once it has ended, while every port goes on sending. The long
frame moves to the next access port with every burst and the worker port
with every burst and every fourth burst, so each pair of access and worker
port recurs, over 16 burst queues per worker port. Between bursts every port
sends minimum-size frames back to back on filler queues, each of which belongs
to one access port, and each filler frame goes to the worker port whose link
the generator's estimate frees first. The ports idle 2.7 % of the time to
place each burst, so the four links carry about 97 % of their line rate on
average. Tags of one queue from different ports come 224 ns apart, which only
clocks at their nominal frequency keep certain over 2.5 ms, so these cases ask
for ``access_clocks nominal``. The generator fails when two such tags come
closer than 20 byte times, when a burst would hold more than 58 entries or tag
a frame after its long frame has ended, and when the estimated worker backlog
passes 192 cells.

``full_window_drops`` cycles through four kinds of burst, four bursts each.
All frames are good, or among the minimum-size frames every seventh in turn
has an uncorrectable context planted in the SRAM and every eleventh a bad FCS,
or the same with a bad FCS on the long frame, so that a full window drains
behind a head dropped at its end report, or the long frame has an
uncorrectable context, so that its entry is dropped by its verdict while the
frame is still on the wire and its end report is answered stale. ``case.txt``
names each drop counter that the case moves with ``planned_drop``, exact where
``counters.txt`` holds it and otherwise with a bound (late verdicts, at most
the frames with a bad end report).

With ``+long`` the testbench measures from the start of traffic until the last
access frame has been sent and adds these lines and checks to the run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Line
     - Content and check
   * - ``long: access``
     - Frames sent per access port, the offered rate, ``RX_FRAMES`` and the link occupancy of the frames sent, preamble included, and the same with 12 bytes of gap per frame
   * - ``long: worker``
     - Frames received per worker port, ``TX_FRAMES``, and the link occupancy, that is the share of transmit clock cycles with TX_EN high (preamble included), and the same with 12 bytes of gap per frame
   * - ``long: worker N backlog``
     - Mean, largest value and rise of the descriptor queue (``queue_count`` of the framer), of the cells held against the port share and of the frames in the transmit FIFO (accepted less sent), each sampled every microsecond. The rise is the least-squares line through the samples after the first tenth, taken over the sampled time. A rise above 8 descriptors or 4 FIFO frames on any port fails, because the load is balanced and such a backlog would keep growing.
   * - ``long: drop counter``
     - Every drop counter (receive errors, PFC and malformed drops, refusals, no-cell drops, stale epoch, tail drops, fence discards, underruns, uncorrectable, key mismatch and invalid lookups, dropped releases, hole timeouts, verdict drops, late verdicts, reassembly timeouts, order, limit and other reassembly drops) must read zero, unless the case plans it
   * - ``long: planned drop counter``
     - A drop counter that the case plans, with its expected value or bound; a value above the bound fails
   * - ``long: access N reassembly``
     - Fragments taken, ``REASSEMBLED`` and ``REASSEMBLY_DROPS`` of a port that takes fragments
   * - ``long: window``
     - Largest number of reserved entries of one queue and the longest wait in a window
   * - ``long: full windows``
     - Windows that reached 48 entries, and the number, mean and longest time of their drains of 48 releases
   * - ``long: out of order``
     - Verdicts and end reports that arrived while an older entry of the same queue still lacked one
   * - ``long: SRAM``
     - Read and write commands of the SRAM controller, in words per second and as a share of the core cycles
   * - ``long: host context writes``
     - Contexts written, the rate and the number of ``CTX_COMMAND`` reads

The Interface Specification gives no rate for host context writes, so the
highest rate is derived from the register bus at 50 MHz. A context write is
seven register writes (``CTX_INDEX``, ``CTX_DATA0`` to ``CTX_DATA4`` and
``CTX_COMMAND``). A write takes effect at rising edge 14 and may end there.
With ``qspi_cs_n`` falling 10 ns before the first edge, rising 5 ns after edge
14 and high for 10 ns, each write takes 285 ns. Writes of ``CTX_INDEX`` and
``CTX_DATA`` are ignored while the command is busy, so the host must then read
``CTX_COMMAND`` until busy has cleared, and a read takes 24 cycles with the
default 8 dummy cycles, 485 ns. A context write therefore takes at least
2.48 us, which is 403,000 contexts or 1.61M SRAM words a second. The host
model reads with ``qspi_cs_n`` rising 15 ns after the last edge, so its best
is 2.49 us. Each further read while busy adds 495 ns. The contexts written use
indices that carry no traffic, because the reference model does not model host
writes during traffic.

The three L2TPv3 runs were run at commit b47e0c4, on the parser of commit
40c7bd6, with ``make -f tb/top.mk sim-long LONG_RUNS="l2tpv3_minimum:plain
encapsulations:plain l2tpv3_fragments:plain"`` three at a time, in 6 min 42 s.
All three passed. The other eight runs were not run again at that commit.

.. list-table::
   :header-rows: 1
   :widths: 19 17 16 14 14 20

   * - Run
     - Offered per access port
     - Drops
     - Longest window wait
     - SRAM
     - Checks
   * - ``l2tpv3_minimum``
     - 1.4866 Mpps, 7,500 frames, all in ``RX_FRAMES``
     - 0 in every cause
     - 0.311 us of 30 us
     - 29.73 M words/s
     - 34,120 passed, 0 failed
   * - ``encapsulations``
     - 1.4866 Mpps, 7,500 frames, all in ``RX_FRAMES``
     - 0 in every cause
     - 0.500 us of 30 us
     - 29.73 M words/s
     - 33,977 passed, 0 failed
   * - ``l2tpv3_fragments``
     - 0.1487 M fragments/s, 376 fragments, 98.38 % of the link
     - 0 in every cause, 188 datagrams reassembled per port
     - 0.256 us of 30 us
     - 1.49 M words/s
     - 920 passed, 0 failed

Every worker port carried 85.6 % of its link (99.9 % with gaps) in the two
minimum-size runs and 92.0 % in ``l2tpv3_fragments``, and no backlog rose.

``make -f tb/top.mk BUILD=DIR sim-long`` runs the same into a chosen folder.
Each run writes ``long/NAME.log`` and the target prints each run's result and
its ``long:`` and ``window:`` lines, then ``N passed, N failed`` over the runs.
``+backlog_fault`` sends a PAUSE of 2 quanta to worker port 0 every 20 us,
which takes 5.1 % of its link, to show the backlog check failing. The
measurements use queues as function arguments, which Icarus does not support,
so they are built only for Verilator, and ``+long`` fails in Icarus.

Not covered
-----------

The testbench does not cover a remap while its own queue's fence is live, MDIO
frames cut by a core reset, host context commands written while busy, a
fragment without a free cell named in advance (``reassembly_exhaust`` checks a
counting rule on fragments of one port), the datagram whose fragments on two
ports reach the reassembly unit in the same cycle (the model refuses outcomes
within 1 us across ports, so no case decides a count between them), a fragment
decided in the cycle in which its reassembly expires,
host context writes to contexts that carry traffic in the full-length runs, a
full window of good minimum-size frames (``refusal`` fills it with runts), a
hole from a lost end report at a timeout within the clamp (``hole_expiry``
forces the window's internal timeout below it, and ``map_hold`` loses verdicts,
not end reports), one lookup met by a PLL lock loss in each of its
cycles (the lock loss reaches the core on the 40 ns grid of ``osc_clk``, so its
sweep covers the cycles over many lookups), a tail drop or no-cell drop whose exact frame
is named in advance (those runs check a counting rule), the R6 wakeup case cycle by
cycle (the testbench cannot place a completion in each cycle of the read-back
from the pins), the counterexamples of the Murphi models, a map write of one
queue that breaks the 10 us rule during traffic (the host model reports it, and
no run writes one), and stale epoch and fence discards compared per worker port.
Setup and hold
are checked only at the SRAM pins, where the clock phases of the PLL model
decide them. RGMII and QSPI timing is zero-delay apart from the PHY's RXC
delay. In two-state simulation a bus conflict in which every differing bit is
driven high by the SRAM and low by the card is seen only through the SRAM's
read-after-write rule. The PHY models keep their receive clocks running while
in reset.

Of L2TPv3 over IP the runs leave out the session ID 0 under prefix 0. ``l2tpv3_decision`` places one write inside
a frame of each port, not one in every cycle between the frame's start and its
decision, which ``parser_tb`` covers. ``l2tpv3_resets`` checks ``SCRUB_STATUS``
while the scrub after its core reset is under way, and only the release run
``l2tpv3_resets_scrub`` waits for its end. The full-length L2TPv3 runs keep the
windows as shallow as ``spread`` does.

Neither a lookup nor a host register access can reach the core in the first
core cycle after a core reset, so none is placed there. After the reset the
access ports are disabled until the host configures them, and the windows
initialise for 256 cycles, so no frame reaches the lookup unit from the pins
near the end of the reset. The bus hands nothing over before the third rising
edge of ``qspi_sck`` after the reset ends, which at 50 MHz lies at least 40 ns,
3.6 core cycles, after the end, and the request then passes two synchronizer
flops. ``first_host`` therefore places a read and a write at the earliest
crossing, core edge 4, and ``core_reset_host`` tests the hand-over at the third
edge and the one before it. ``register_file`` holds a request that reaches it
before cycle 5 after the reset. No transfer from the pins gets there, so the
unit testbench ``register_reset_tb`` places requests in cycles 0 to 10 at the
register file's bus-side port instead (Register Bus Unit, Verification). The
lookup ports at the end of the reset are covered only by the bound checks
``lookup_request`` and ``lookup_request_open``.

The host context read and write of ``context_write`` both meet traffic of their
own session, 40 us and 80 us into 160 frames at about one frame in 1.8 us, but
the run does not require that a lookup of that index be in the SRAM pipeline
when the command is issued, and it reads and writes once each.

``REASSEMBLY_CELL_LIMIT`` is not read back after the host writes it, and the
LAC cases write 100, the reset value of release 1.2. Their fragments come in
order on one port, apart from the one missing fragment of ``reassembly_sizes``,
and no queue of theirs is shared between access ports. ``reassembly_exhaust``
checks the no-cell drops by a counting rule, so which fragment found no cell is
not named. The cases of fragments across ports give every datagram a queue of
its own and an any-port session, so neither the order of a datagram against
frames of its queue on other ports nor the lookup of a port-bound session
completed on another port is compared.

The window cases run the access receive clocks without offset or drift, so
full windows are not combined with drifting clocks, and the tagging order of
frames of one queue from different ports less than 3 us apart is shown only
under that condition.

The four-state run covers only the ``plain`` scenario on the first three
frames per port of the ``smoke`` case, without the scrub, the counters and the
session contexts. Its control outputs are not checked during the board reset
and the first 1 us after it, since the registers of ``card_top`` start
unknown in simulation, where the device starts them at their initial value.
Icarus 13 makes the ``always_comb`` blocks with constant part selects
sensitive to the whole vector and warns about it, which costs time but not
correctness.

Unit Testbenches
----------------

The unit testbenches under ``tb/unit`` drive one unit through its ports and
check it against a model written in the testbench from the specification.
``tb/unit/unit.mk`` builds each with Verilator and runs it, and ``make unit``
runs them all. A testbench prints one line per case or per check and ends with
``N passed, N failed``. It exits with a non-zero status when any check fails.

Reassembly unit
~~~~~~~~~~~~~~~

``reassembly_tb`` drives ``reassembly_unit`` with four parser models, a model
of the packet buffer's link port and free port, and a model of the unit's
rules (Outer IPv4 fragments). The timer runs at its full 36 ticks of 256
cycles. Each parser model sends its fragment requests with one outstanding,
sends no request while five of its segments are answered Store and not yet
reported, stores each Store segment in cells taken at random from a cell pool,
checks ``held_cells`` against ``REASSEMBLY_CELL_LIMIT`` at every cell, reports
the segment, and after a hand-off sends the datagram result. The link port
takes a link at least once in any five cycles. It is always ready, ready at
random, or ready once in five cycles, depending on the case. The free port is
ready at random with occasional stalls of 100 to 600 cycles, or always ready in
the rate cases, and walks each request over the link table.

The model follows the unit's jobs in the order of its answers. It opens,
joins, drops and completes entries by the rules of the specification, so two
requests of one new datagram in one cycle may be served in either order, and
a dropped entry whose timer may or may not have ended is allowed either way.
A timer drop is taken from the ``RE_TIMEOUT`` event, and when several open
entries are due, from the first link or free request of its walk.

.. list-table:: Checks of ``reassembly_tb``
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Answers
     - Every answer names the port of an outstanding request and is Store of the entry, Whole or Discard that the model gives, one answer a cycle
   * - Answer latency
     - At most 375 cycles from the first cycle of the request
   * - Links
     - Every link of the unit joins the last cell of a segment that the unit holds to the first cell of the next segment of the same entry in offset order, and skips no reported segment
   * - Hand-off
     - First cell, stored length, start offset, chain cells, session flag and tag request fields as the model gives. The chain in the link table is the segments' cells in offset order, and every link was taken in a cycle before the hand-off.
   * - Free requests
     - 1 to 32 cells, walked over the link table through cells that the unit holds. A dropped datagram is freed with one request of its reported segments, the segment of a bad report with them or alone, and a segment reported for a dropped entry with one request of its own
   * - Cell ownership
     - Every cell is held by exactly one of the pool, a parser storing it, the unit and the parser of a hand-off. At the end of every case all 2,048 cells are in the pool.
   * - ``held_cells``
     - In the cycle after every segment answer for the answered port, and for every port at the end of a case, the cells that the port reported into open entries
   * - Counter events
     - Per port and card-wide (bits ORed over the ports), compared with the model at the end of a case. The event of a datagram result comes one or two cycles after it.
   * - Timer
     - A timer drop of an entry comes 8,950 to 9,216 + 265 cycles after its opening, and no open entry stays open beyond that (9,216 + 2,000 in ``random``, 9,216 + 7,000 in ``rate_sustained``)
   * - Reset
     - No ready or output valid from the third cycle of a core reset on, and no event of an entry opened before it

.. list-table:: Cases of ``reassembly_tb`` and their results at unit commit 62c5757
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - Stimulus
     - Result
   * - ``in_order``
     - Three fragments on port 0 in order, then a datagram of 25 cells
     - Passed
   * - ``last_first``, ``middle_first``
     - The last fragment first on one port, and the middle one first with the last on another port
     - Passed
   * - ``same_cycle_opening``
     - The first and the middle fragment of a new datagram on ports 0 and 1 in one cycle
     - Passed, one entry
   * - ``same_cycle_first_copies``
     - Two copies of a first fragment on ports 0 and 1 in one cycle
     - Passed, one Store and one overlap drop
   * - ``four_ports``
     - Six datagrams of eight fragments spread over the four ports in random order
     - Passed
   * - ``non_session_last``
     - A first fragment that is not session data, arriving last on a third port
     - Passed
   * - ``overlap``, ``duplicate``, ``ninth``
     - An overlapping fragment, a duplicate later fragment, a ninth fragment
     - Passed
   * - ``length_mismatch``, ``odd_length``
     - A second last fragment with another end, a fragment beyond the known end, a last fragment ending before a segment, MF set with 30 and 60 bytes
     - Passed
   * - ``length_limit``
     - Unfragmented lengths of 1,602 and 1,600 bytes before the first fragment, 1,604 with the first known and with the first last, 1,600 with 52 header bytes, 1,002 against a ``MAX_FRAME_LENGTH`` of 1,000
     - Failed, see below
   * - ``timeout``, ``timeout_pending``
     - An entry with one and with two reported segments, and one with a segment still pending at its timer
     - Passed
   * - ``dropped_report``
     - A segment reported after an overlap dropped its entry
     - Passed
   * - ``bad_report``
     - A bad report with cells after a good segment, a bad report without cells that opens, a bad report for a dropped entry
     - Failed, see below
   * - ``cell_limit``
     - A limit of 3 reached at the third cell of a segment, and a limit of 0
     - Failed, see below
   * - ``entry_order``
     - Twenty datagrams opened by port 0, then Whole, two overlap drops, openings of the dropped own and shared entries, Whole again, and port 1's own entry
     - Passed
   * - ``ahead_of_first``
     - Eight later fragments on port 1, then their first fragments on port 0
     - Passed, eight hand-offs on port 0
   * - ``refusal``, ``timer_stop``
     - A refused datagram, and a datagram whose result comes 12,216 cycles after its hand-off
     - Passed
   * - ``timer_phase``
     - Eight entries opened alone at 32-cycle steps of the tick
     - Passed, drops 8,990 to 9,214 cycles after the opening
   * - ``core_reset``
     - A core reset of 12 cycles with entries open, segments pending and a hand-off waiting, ready checked with requests and reports held up, and a request in the first cycle after the reset
     - Passed
   * - ``rate_burst_at_once``, ``rate_burst_worst``
     - 24 datagrams of eight minimum-size fragments queued at once on the four ports, links taken at once and once in five cycles
     - Passed, 10.14 cycles a fragment against 10.5, and 13.15 against 13.625
   * - ``rate_sustained``
     - 480 datagrams of minimum-size fragments, one fragment every 15 cycles over the four ports (60.5 cycles apart on one port), one datagram in eight missing a fragment, links once in five cycles
     - Failed, see below. Longest answer 124 cycles against 375, longest delay of a request 65 cycles
   * - ``random``
     - 400 datagrams of 2 to 8 fragments on random ports in random order, with missing, duplicate and overlapping fragments, bad reports, refusals and late reports
     - Failed, see below

The failures at unit commit 62c5757 are these.

* ``length_limit``. A later fragment ending at byte 1,564, before the first
  fragment is known, is answered Store, where 1,564 + 34 + 4 = 1,602 exceeds
  ``MAX_FRAME_LENGTH`` and the answer is Discard with a limit drop. The same
  holds for 964 + 34 + 4 = 1,002 against 1,000. The unit makes the check only
  once the first fragment's header bytes and the total are both known.
* ``bad_report``, ``cell_limit`` and ``random``. In the cycle after the
  segment answer of a bad report, ``held_cells`` of that port still holds the
  cells of the dropped datagram and of the bad segment (2 instead of 0, 3
  instead of 0). The answer precedes the walk of the drop, and the count is
  right 1 to 7 cycles later.
* ``rate_sustained`` and ``random``. When a drop's walk waits for
  ``link_ready``, the free request of the drop is offered before the last link
  is taken. The free walk then ends after 6 of 7 cells, and the link is
  taken in the next cycle, after the cells were freed.
* ``rate_sustained`` and ``random`` on other seeds. An entry dropped by its
  timer with no pending segment stays dropped until a further timer job, so an
  opening in between takes a shared entry where the entry dropped by the
  timer is free.

Each check was seen to fail on a copy of the unit with one planted fault,
built without the unit's assertions. ``make unit`` repeats the hand-off fault
as the target ``reassembly_early_handoff``, which passes only when
``in_order`` fails on a link taken in the cycle of the hand-off.

.. list-table:: Planted faults of ``reassembly_tb``
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Cases that failed beyond the clean run
   * - No overlap or duplicate check (both copies of a first fragment answered Store)
     - ``same_cycle_first_copies``, ``overlap``, ``duplicate`` and 11 more
   * - Hand-off in the cycle of its last link
     - Every case whose links wait for ``link_ready``, all but ``rate_burst_at_once``
   * - No link written
     - Every case with a link
   * - Shared entries before the port's own
     - Every case
   * - Timer due at 35 ticks
     - ``timeout``, ``timer_phase`` and every case with a timer drop
   * - ``held_cells`` kept at a completion
     - Every case with a completion
   * - No ``REASSEMBLY_FRAGMENTS`` event for a Discard of a dropped entry
     - ``same_cycle_first_copies``, ``overlap``, ``duplicate``, ``odd_length``, ``dropped_report``
   * - Free request of a drop one cell short
     - Every case with a drop of reported segments
   * - No ``REASSEMBLY_EXPIRED_FRAGMENTS`` event
     - ``timeout_pending``

Not run: a free queue filled to 64 requests, reports of two ports in one cycle
for one entry, ``MAX_FRAME_LENGTH`` changed while an entry is open, and a core
reset in each cycle of a walk.

Parser fragments
~~~~~~~~~~~~~~~~

``parser_tb`` drives one parser (port 2) with its own frames and models of the
receive FIFO, the tagger, the lookup notices, the packet buffer and the window
answers (Outer-Header Parser and Stripper, section Verification). For the
fragment cases the parser is connected to the real ``reassembly_unit`` on its
port, the other three request, report and result ports idle, so the parser and
the unit are tested together. The packet buffer model takes the unit's links at
random but at least once in any five cycles, as the unit's answer latency
assumes, and walks each of its free requests through the link table. Outside
the fragment cases a responder in the testbench answers every request Whole, as
a unit with no entry left does, so the outer fragments of the random streams
stay class 6 frames. The expected answer of every fragment is written into its
case from the rules of Outer IPv4 fragments, and the testbench compares the
unit's answers with it.

.. list-table:: Fragment checks of ``parser_tb``
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Request
     - Key of source, destination, identification and protocol bit, offset, MF and IP payload length; for a first fragment the session flag, start offset and header bytes, and for session data the session index, key, class, encapsulation and protocol code
   * - Answer
     - Store, Whole or Discard as the case expects
   * - No byte before the answer
     - A cell taken or a word written outside a granted frame belongs to the oldest fragment answered Store and not yet reported, and fails when there is none
   * - Segment bytes
     - Read at the report. A session first fragment from word 1 of its first cell, its IP payload from the UDP header or session ID, word 0 never written. A non-session first fragment from word 1, its pad of zero bytes, the frame from its Ethernet destination through its IPv4 options, then its IP payload. A later fragment from word 0. Ethernet padding never stored
   * - Sideband
     - Bit 68 on the last word of an MF fragment only, frame end and count on the last word of the last fragment only, unused bytes zero. Cells are filled with a poison pattern when taken, so a word written after the report fails
   * - Segment report
     - Entry of the answer, first and last cell and count of the cells taken, bad and limit as the fragment expects
   * - Cell limit
     - At every cell of a segment, ``held_cells`` plus the segment's cells, the new one included, stays within ``REASSEMBLY_CELL_LIMIT``; a report with ``limit`` set is one cell short of passing it
   * - Hand-off
     - At the report that completes the datagram and no other
   * - Tag request
     - Only after the hand-off. Session data with the first fragment's fields, any other datagram class 6 with zero encapsulation, index, protocol and key
   * - Tag word and end report
     - Tag in word 0 of the first cell, the only word the datagram writes. First cell of the segment at offset 0, stored length, start offset and chain cells of the hand-off and of the datagram
   * - Datagram bytes
     - The chain read as the framer reads it, word 1 on, each segment end to the next linked cell, to the frame end; the bytes after the tag are the start offset followed by the packet, and the cells read are the chain cells
   * - Refusal and result
     - A refused datagram freed once with its first cell and chain cells; one result per datagram, in grant order, with its refused flag (its cycle is not checked)
   * - Counts
     - The unit's events of port 2 against those expected, per phase; no event on the idle ports; ``EXCEPTION_FRAMES`` and ``FRAGMENTS`` not pulsed for a datagram; all 2,048 cells free at the end

.. list-table:: Fragment cases of ``parser_tb``
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Expected outcome
   * - 48 L2TPv2 datagrams of two and three fragments in order, every partial word and ring offset, 0 to 2 VLAN tags, IP options, every L2TP header form
     - Each joined at its last fragment
   * - 24 datagrams of three fragments, last first, middle first or reverse; an 8-byte middle fragment with last fragments of 1 to 7 bytes, in order and reversed
     - Joined at the fragment that completes the cover
   * - Eight fragments in a shuffled order; eight fragments and a ninth
     - Joined; the ninth is Discard, an overlap drop, and the eight segments (9 cells) freed
   * - Three PPPoE frames between two fragments; a TCP fragment with the key of an open datagram
     - Joined, nothing freed; the TCP fragment is class 5 without a request
   * - A duplicate, a duplicate first fragment, an overlap, an MF payload of 203 bytes
     - Dropped at that fragment, the rest Discard, the segments stored (16 cells) freed; nothing freed for the 203-byte first fragment
   * - A missing middle fragment
     - No drop until the timer, which frees both segments (8 cells)
   * - Three dropped and 17 open datagrams, then a new one
     - The new datagram takes entry 8, the port's lowest dropped entry; the rest of a dropped datagram is Discard; the rest of the datagram whose entry was taken opens an entry that times out
   * - 20 open datagrams and the fragments of a 21st
     - The 21st is Whole twice (class 6); each of the 20 times out no earlier than 35 ticks after the answer that opened it and no later than 36 ticks and 900 cycles
   * - A last fragment 400 cycles inside the timer, and 100 cycles past it
     - Joined; the late one opens an entry that times out
   * - Cell limit 40, three first fragments of 19 cells
     - The third stops at 2 cells with ``limit`` and is freed (2 cells), the others time out
   * - Four interleaved 1,600-byte datagrams (24, 2 and 1 cells) at limits 128, 105 and 104
     - All joined in 27 cells at 128 and 105, 104 or 105 cells held at most; at 104 the first is dropped at its last fragment, one free of 26 cells
   * - A last fragment requested 8 cycles before, at and 8 cycles after the 36th tick of its entry
     - Before and at: Store, freed at its report as an expired fragment. After: the entry was freed by its timer job, so the fragment opens a new entry that times out
   * - An unfragmented length over ``MAX_FRAME_LENGTH`` (400)
     - Limit drop at the last fragment, the first segment (4 cells) freed
   * - A refused datagram, last fragment first
     - The parser frees the chain of 10 cells, ``REASSEMBLY_DROPS``
   * - A fragment with an FCS error, a fragment without a cell, a flushed last fragment
     - Dropped at the bad report, ``NO_CELL_DROPS`` for the missing cell
   * - First fragments not session data (control message, UDP to port 53, version 3 over UDP, 38 bytes of offset padding), first, last and between; 37 bytes of padding
     - Delivered whole as class 6 with the pad as start offset; the 63-byte header is session data
   * - L2TPv3: 24 datagrams in the six forms and in any order, first fragments that hold only the header, last fragments of 1 to 7 bytes, an L2TPv2 and an L2TPv3 datagram of one key but the protocol bit, settings written between fragments and in flight
     - Joined with the tag fields of the first fragment
   * - L2TPv3 first fragments too short for the header (with a valid, compressed and malformed PPP header), control messages and sessions outside the prefix
     - Stored whole, datagram delivered as class 6
   * - L2TPv3 first fragments that are PFC or malformed drops; fragments on a disabled port; the enable cleared while a datagram is open
     - No request for the drop, the later fragments open an entry that times out; class 5 without a request; the datagram times out
   * - A full-size L2TPv3 datagram, and one byte more
     - 26 chain cells; limit drop at the last fragment, 24 cells freed
   * - 64-byte frames whose IPv4 total length of 28 ends with the UDP header to ``L2TP_PORT``, with DF, with 1 or 2 VLAN tags and with IP options, the padding read as flags of zero, an L2TPv2 data header, a control header (T set), L2TPv3 data over UDP and another version, also with the first flags byte inside the total length; first fragments of 28 bytes with each padding, 0 and 2 VLAN tags, each followed by its later fragment (``+padding_only`` runs these and the cases of the next row alone)
     - Malformed drop, checked at each frame as one ``MALFORMED_DROPS``, no tag request and no fragment request; each later fragment opens an entry that times out
   * - Compressed PPP protocols at the IPv4 end. An L2TPv2 data header with an odd protocol byte, with and without 0xFF 0x03, in the padding of total length 28 (29 with the first flags byte inside), with DF, VLAN tags and IP options. L2TPv2 headers of every length, sequence and offset form and L2TPv3 headers of the five cookie and sublayer forms of 8 bytes or more, with the odd byte the last byte of the total length or the first beyond it, followed by zero padding or random bytes. An L2TPv3 header that ends beyond an IP payload of 8 bytes. First fragments of the L2TPv2 kinds, each followed by its later fragment, and L2TPv3 first fragments that end with the odd byte or right before it
     - One ``PFC_DROPS`` for an odd byte inside the total length and one ``MALFORMED_DROPS`` for one beyond it, checked at each frame with no count in the other counter, no tag request and no fragment request. Each later fragment opens an entry that times out. The L2TPv3 first fragments are shorter than their header with four PPP bytes, so each sends its request as not session data and counts no drop. It is stored whole and times out, or is Discard, an overlap drop, when its payload is not a multiple of 8 bytes

``make -f tb/unit/unit.mk parser`` at the commit that adds this page (parser of
integrate-1.3, tree of 25d7dd9) builds in 2 minutes and runs in 1.4 minutes,
and seed 1 passes 12,434 checks and fails 4. Seeds 2, 3 and 4 pass 12,437,
12,438 and 12,432 and fail the same 4, and ``+no_fragments`` passes 11,578 and
fails none. Every fragment case passes except the last fragment requested 8
cycles after the 36th tick of its entry, whose first difference is

.. code-block:: none

   ERROR fragment#6431_200+218: answer 2, expected 0

The unit's timer job drops the open entry, whose one segment is reported, and
leaves it dropped, and only a later timer job frees it. The
request served between the two jobs matches the dropped entry and is answered
Discard, where Entries frees the entry in the job that drops it and the request
opens a new entry. The two other failures follow from it: the phase counts one
``REASSEMBLY_DROPS`` and one ``REASSEMBLY_TIMEOUTS`` fewer (61 and 46 against
62 and 47), because the new entry is never opened, and the final check counts
the three.

With the padding and compressed-protocol cases, seed 1 passes 13,022 checks
and seeds 2 to 4 pass 13,023 each, none failing, on the parser of a7f5ff8. The
padding cases fail 130 checks on the parser of 97bd448, which compared the
header end with the IPv4 end only once the PPP header had parsed, with the
first difference

.. code-block:: none

   ERROR unexpected: unexpected tag request class 5 index 0000

and the compressed-protocol cases fail 48 checks on the parser of bbb2e02,
which counted an odd protocol byte beyond the IPv4 end as a PFC drop
(``runs/tests-padding-2026-12-23.md``).

.. list-table:: Planted faults of ``parser_tb`` (``make -f tb/unit/unit.mk parser_faults``)
   :header-rows: 1
   :widths: 40 60

   * - Fault in a copy of the parser
     - First failed check
   * - A first fragment stored from word 0
     - First fragment wrote word 0 of its first cell
   * - No segment end bit
     - Segment sideband of word 7 of the first segment
   * - A segment report before the last write has left the staging FIFO
     - A write to a cell after its segment was reported
   * - Header bytes 4 short in the request
     - Request fields of the first fragment
   * - A pad of ``(7 - header bytes mod 8)``
     - Request start offset of a non-session first fragment
   * - Protocol bit of the key always 0
     - Request key of the first L2TPv3 fragment
   * - The cell limit compared one cell late
     - Cell limit at the third cell of the limit case
   * - The segment report's last cell set to its first cell
     - Segment report cells
   * - End report of a datagram with start offset 0
     - Datagram end report start offset
   * - Tag word of a datagram written to word 1
     - Datagram write not to the tag word
   * - A non-session datagram tagged with its first fragment's fields
     - Tag request class 0 against 6
   * - The chain of a datagram freed with the cells of its length
     - Free request of a stale datagram, 4 cells against 5
   * - The datagram result never refused
     - Datagram result of the refused datagram

Each copy is built with ``SYNTHESIS`` defined, so the parser's own assertions
are out, and run with ``+reassembly_only +first_failure +no_expiry_cases``,
which leaves out the three expiry cases so that the unit's fault does not end
the run first. Only the first failed check of each run is recorded, so these
checks were not seen failing on a fault of their own: the answer check, a cell
or word before the Store answer, the hand-off at the wrong report, the datagram
bytes read across segment ends, the datagram's chain cells, the unit's event
counts and the poison pattern of a late write.

Not run: a fragment cut by a receive reset, a core reset with open entries,
traffic on the other three ports of the unit, ``MAX_FRAME_LENGTH`` changed
while an entry is open, and the cycle of the datagram result.

Framer chains
~~~~~~~~~~~~~

``framer_tb`` stores frames through writer 0 of ``packet_buffer`` and sends
their descriptors to framer 0. After its cases of unfragmented frames it
stores reassembled chains, each segment from word 0 of a cell of its own with
the segment end bit on its last word and the frame end bit and count on the
last word of the chain, joined by links. Every frame on the transmit side is
compared byte for byte with the Ethernet header, the tag word and the bytes
from ``start_offset`` after the tag word, the segments joined.

.. list-table:: Chain cases of ``framer_tb``
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Stimulus
   * - Start offsets
     - Start offsets 0 to 63, each with 1 to 8 segments, the last word of segment k in word (offset / 8 + 3k) mod 8 of its cell, so every word position ends a segment
   * - Random chains
     - 100 chains of random offset, segment count and word positions between 50 unfragmented frames (start offset 0, the cells of the length), with transmit stalls
   * - Share
     - ``PORT_SHARE`` 16 with the transmit side stalled: two chains of 8 cells whose lengths give 7 cells are taken, a third of 1 cell is a tail drop
   * - Frees
     - Every free of a chain carries the chain cells of its descriptor, and all 2,048 cells are free at the end

With the framer of framer commit 7424ae4 the testbench passed 286 checks. It
failed on copies of the framer that ignore the segment end bit, free the cells
of the length, count the cells of the length against ``PORT_SHARE``, rotate by
one byte too many, or do not skip the start offset's whole words.
