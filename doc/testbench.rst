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
   * - ``tb/top/long_runs.svh``
     - Window wait assertion, full-length measurements and host context writer, included by ``card_tb``
   * - ``tb/top.mk``
     - Build and regression targets ``sim``, ``sim-long``, ``sim-icarus`` and ``sim-icarus-fault``
   * - ``tests/cases/directed/``
     - Directed cases and ``make_cases.py``, which writes them with the reference model
   * - ``tests/cases/long/``
     - ``make_long.py``, which writes the full-length cases with the reference model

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
and every counter in ``counters.txt`` must read its value. The SRAM is then
read directly. No context of the expected output may hold an uncorrectable
error that it did not hold before traffic, and its frame count must have
advanced by the number of its output frames. That is an exact comparison when
the case has no failed lookup and no dropped release (counters 98, 99, 100
and 113 expected zero), and a lower bound otherwise. Finally every error count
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
The limit is 30 us and can be changed with ``+window_limit_ns=``.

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
     - ``smoke``, ``errors``, ``minimum``, ``long_drops``
     - Nothing. ``errors`` covers every MAC error, parser drop and lookup failure, four contexts corrected by the scrub and a one-shot single-bit error injected into the first lookup, which is corrected and counted (R5). ``long_drops`` has lookup failures on frames of 1,400 bytes and more, so the drop verdict arrives while the frame is stored, and the free cell count after the run checks that every chain was freed once (R4). ``minimum`` runs 64-byte frames back to back on all ports.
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
     - The receive clock of access port 1 stops for 1.5 us in the middle of a frame that the case marks with RX_ER at the same byte, since both end the frame with a bad end report after its tag (R9). Fillers run on the port until 5 us after it rejoins, across the end of its receive reset. ``STATUS`` must show the port's clock missing and then present again, ``INTERRUPT_STATUS`` bit 2 and ``access_led[1]`` must be set. Every frame of both phases must come out exactly, so no frame is repeated or reordered. The port's RX_ER count is lowered by one and its clock loss count set to one, its frame and malformed drop counts are not compared.
   * - ``tx_pll``
     - ``continue``
     - The transmit PLL loses lock 20 us into the first phase. Frames of the first phase may be lost or cut on the wire, but never reordered or repeated. Every frame of the second phase must come out exactly, with the sequence numbers running on. The worker frame and underrun counters are not compared.
   * - ``core_pll``
     - ``restart``
     - The core PLL loses lock 20 us into the first phase, which resets the core domain. Fillers run on all access ports from then until the card is configured again. A transfer must report the core in reset, the status bytes must report the reset as after power-up, ``SCRUB_STATUS`` must show no uncorrectable context after the second scrub (R11), and the second phase, modelled from reset, must come out exactly. No frame of the first phase may come out after the reset. Counters are those of the second phase, without the access frame and malformed drop counts.
   * - ``board_reset``
     - ``restart``
     - As ``core_pll``, with ``reset_n`` low for 2 us instead of the lock loss. Both PHY resets must be low during the board reset.
   * - ``host_writes``
     - ``host_writes`` of the full-length cases
     - While the access ports send, the host writes the contexts of ``host_contexts.txt`` at the highest rate of the register bus (see Full-Length Runs). After the run every context written must hold exactly its code word in the SRAM.

The disturbance time is changed with ``+event_ns=``, the drift and offsets of
the receive clocks with ``+seed=``. Every run uses drifting receive clocks.

Cases
-----

``smoke``, ``errors``, ``minimum`` and ``mixed`` are the generated cases of the
Reference Model. The directed cases are written with

.. code-block:: sh

   python3 tests/cases/directed/make_cases.py

which uses the reference model and its generator. ``restart``, ``continue``,
``clock_stop`` and ``double_bit`` build on the ``smoke`` mix scaled to 16
frames per port. ``restart`` holds that traffic twice, the second phase
modelled from reset, and works only with the reset scenarios, which hold the
second phase back until the card is configured again. ``continue`` holds it
twice in one model run with a gap of 8,000 byte times, and ``clock_stop`` the
same with a gap of 20,000 byte times after the cut frame, which is the last
frame of port 1 in the first phase. Their ``phases.txt`` gives the first frame
of the second phase on each port, the number of first-phase entries of each
expected list, and the cut frame.

How to run
----------

.. code-block:: sh

   make sim          # builds card_tb with Verilator and runs the regression, one process per run
   make sim-icarus   # four-state run of the first three frames per port of the smoke case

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

Full-Length Runs
----------------

.. code-block:: sh

   make sim-long

writes five cases with ``tests/cases/long/make_long.py`` into the build folder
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

With ``+long`` the testbench measures from the start of traffic until the last
access frame has been sent and adds these lines and checks to the run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Line
     - Content and check
   * - ``long: access``
     - Frames sent per access port, the offered rate and ``RX_FRAMES``
   * - ``long: worker``
     - Frames received per worker port, ``TX_FRAMES``, and the link occupancy, that is the share of transmit clock cycles with TX_EN high (preamble included), and the same with 12 bytes of gap per frame
   * - ``long: worker N backlog``
     - Mean, largest value and rise of the descriptor queue (``queue_count`` of the framer), of the cells held against the port share and of the frames in the transmit FIFO (accepted less sent), each sampled every microsecond. The rise is the least-squares line through the samples after the first tenth, taken over the sampled time. A rise above 8 descriptors or 4 FIFO frames on any port fails, because the load is balanced and such a backlog would keep growing.
   * - ``long: drop counter``
     - Every drop counter (receive errors, PFC and malformed drops, refusals, no-cell drops, stale epoch, tail drops, fence discards, underruns, uncorrectable, key mismatch and invalid lookups, dropped releases, hole timeouts, verdict drops, late verdicts) must read zero
   * - ``long: window``
     - Largest number of reserved entries of one queue and the longest wait in a window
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

``make -f tb/top.mk BUILD=DIR sim-long`` runs the same into a chosen folder.
Each run writes ``long/NAME.log`` and the target prints each run's result and
its ``long:`` and ``window:`` lines, then ``N passed, N failed`` over the runs.
``+backlog_fault`` sends a PAUSE of 2 quanta to worker port 0 every 20 us,
which takes 5.1 % of its link, to show the backlog check failing. The
measurements use queues as function arguments, which Icarus does not support,
so they are built only for Verilator, and ``+long`` fails in Icarus.

Not covered
-----------

The testbench does not cover MDIO frames, queue remaps during traffic (R12),
host context reads during traffic, host context writes to contexts that carry
traffic, hash seed changes with traffic,
random error injection, injection into write data, L2TP fragment reassembly
(not built), refusal by a full window, hole timeouts (no case holds a frame
back long enough, so R4's hole expiry in mid-write is not shown at the pins),
tail drops, receive FIFO overflow, a core reset in each cycle of the lookup
pipeline (one reset time per run, set by ``+event_ns``), the R6 wakeup case cycle by
cycle (the testbench cannot place a completion in each cycle of the read-back
from the pins), and the counterexamples of the Murphi models. Setup and hold
are checked only at the SRAM pins, where the clock phases of the PLL model
decide them. RGMII and QSPI timing is zero-delay apart from the PHY's RXC
delay. In two-state simulation a bus conflict in which every differing bit is
driven high by the SRAM and low by the card is seen only through the SRAM's
read-after-write rule. The PHY models keep their receive clocks running while
in reset.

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
