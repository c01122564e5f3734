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
     - Scenarios of the host functions (MDIO, scrub, hash seed, remap, context port, error injector), included by ``card_tb``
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
   * - ``tb/top.mk``
     - Build and regression targets ``sim``, ``sim-icarus`` and ``sim-icarus-fault``
   * - ``tests/cases/directed/``
     - Directed cases and ``make_cases.py``, which writes them with the reference model
   * - ``tests/cases/host/``
     - Cases of the host scenarios and ``make_cases.py``, which writes them with the reference model and ``model.host``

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
   * - ``context_write``
     - ``context_write``
     - 40 us into traffic a host read of the session's context must return the old context (frame count aside), and 40 us later the host writes the new one and reads it back at once. Afterwards the first client's frames must have passed exactly below one sequence number and the second client's exactly from it on, counters 72, 99, 112, 113 and 115 must agree with that cut, and a host read must return the new context with its frame count advanced by the lookups from the cut on. Its code word in the SRAM must be clean.
   * - ``inject``
     - ``inject``
     - Access port 0 is held by ``paused`` and sends the frames of one step at a time. Before each step the host writes the injector settings of ``host.txt`` and reads them back, and after it counters 96, 97, 98 and 101 must read the model's values. ``INTERRUPT_STATUS`` bit 0 must be set exactly after a step with an uncorrectable lookup, and then enabling it must pull ``host_irq_n`` low and clearing it must release it. After traffic every context of the case must hold the model's bits 123:0 and error syndrome in the SRAM, and the context left uncorrectable by the two-bit write is then rewritten by the host.
   * - ``inject_rate``
     - ``inject``
     - As ``inject``, and the count of corrupted accesses in the random read step must lie within the tolerance of the interface specification for ``INJECT_RATE``.

The disturbance time is changed with ``+event_ns=``, the drift and offsets of
the receive clocks with ``+seed=``. Every run uses drifting receive clocks.

The runs ``mdio``, ``seed_change``, ``remap`` and ``context_write`` pass
``+no_scrub_wait``, so their traffic starts once the windows have finished
their initialisation and runs while the scrub reads the contexts, and
``SCRUB_STATUS`` is not checked before traffic. Their cases hold no context
with an error, so the scrub changes nothing, and the runs save the 2.9 ms of
simulated scrub time. The injector runs wait for the scrub, which would
otherwise correct the errors that the write injection leaves in the SRAM.

``+host_fault`` plants one wrong expectation in each host scenario, so that its
checks can be seen to fail. The MDIO read data window moves to 100 ns to 300 ns,
the scrub expects the next context index in ``SCRUB_STATUS``, the seed
scenario writes the seed with bit 0 inverted, the remap scenario expects one
more discard, the context scenario writes the old context again, and the
injector scenarios leave the seed of the random read step unwritten.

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
   * - ``inject``
     - 350 PPPoE frames of eight sessions on access port 0 alone, so that the tagging order is the wire order, in eleven steps: no injection, one-shots of bit 77 and of bits 5 and 100 into read data, one-shots of bit 10 and of bits 40 and 80 into write data (the session is looked up again behind them), bit 130 continuously into read data, bit 140 continuously into write data, 256 frames at ``INJECT_RATE`` 0x00E38E39 into read data, 64 frames at that rate into write data, a random one-shot at the highest rate, and off. ``host.txt`` gives each step's writes, counters and interrupt, and the contexts after the run.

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

Not covered
-----------

The testbench does not cover remaps that wrap the 4-bit map epoch (R12), a
remap while its own queue's fence is live, MDIO frames cut by a core reset,
host context commands written while busy, L2TP fragment reassembly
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
