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
   * - ``tb/top.mk``
     - Build and regression targets ``sim``, ``sim-icarus`` and ``sim-icarus-fault``
   * - ``tests/cases/directed/``
     - Directed cases and ``make_cases.py``, which writes them with the reference model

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
   * - ``plain`` (run ``reassembly``)
     - ``reassembly/plain``
     - Nothing beyond the run. The case holds every fragment outcome of the specification's table of fragment cases except refusal, a bad or flushed fragment and no cell, with the counters 104 to 123.
   * - ``clock_stop`` (run ``reassembly_clock_stop``)
     - ``reassembly/clock_stop``
     - As ``clock_stop``, with the clock of port 1 stopping inside the last fragment of a datagram while another reassembly of the port is open. The stop drops only that reassembly, the open one times out, and every datagram of the second phase comes out.
   * - ``core_pll`` (run ``reassembly_core_pll``)
     - ``reassembly/restart``
     - As ``core_pll``. The reset 20 us into the first phase finds a reassembly open on every port, and the second phase, modelled from reset, must come out exactly, so no reassembly state survives the reset.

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
datagram in reverse order, a missing, a duplicate and an overlapping fragment,
five first fragments while one reassembly is still open, so that the last two
are class 6, and a datagram whose last fragment comes after the timer. Port 3
sends two full-size first fragments, so that the second passes the cell limit,
and a datagram whose unfragmented frame would be 1,718 bytes. A queue is used
by one access port only, so the tagging order of every queue is certain.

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

Not covered
-----------

The testbench does not cover MDIO frames, queue remaps during traffic (R12),
host context writes and reads during traffic, hash seed changes with traffic,
random error injection, injection into write data, the refusal of a
reassembled datagram, a bad or flushed fragment and a fragment without a free
cell (these four in ``parser_tb`` only), refusal by a full window, hole timeouts (no case holds a frame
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
   * - Remap under PAUSE (R12, C5)
     - a queue remapped from a worker port held by PAUSE to an idle one, 16
       times, while its frames wait at the old port
     - no frame of the queue after a newer one, every discarded frame counted
