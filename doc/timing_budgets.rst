Interface Timing Budgets
========================

Each external interface of the card has a budget that sets the timing of the
FPGA pins against the assumed timing of the part on the other side and of the
board. Every figure that is not fixed by the design is an assumption, marked with
its label (A1 to A25) and listed below. Figures marked R are taken from the
routed design in the nextpnr report; the fabric delays it gives are in the last
section, Routed fabric delays. The margins below rest on the assumptions, with
the routed fabric delays added only where a check says so. All times are in
nanoseconds.

nextpnr times the fabric paths up to the I/O cells. In the report of the routed
test design of the pin plan the I/O paths start and end at the I/O cells, and no
pad-buffer delay, primary clock insertion delay or path inside the I/O logic
(IDDRX1F, ODDRX1F and the I/O registers) appears. The constraint file cannot
express interface timing either, because nextpnr-ecp5 ignores INPUT_SETUP,
CLOCK_TO_OUT, MAXDELAY and MULTICYCLE without a message.

The FPGA figures A3, A5, A6, A9, A10, A11, A14, A15, A19 and A20 to A23 belong to
the ECP5 and ECP5-5G Family Data Sheet (External Switching Characteristics and
sysCLOCK PLL Timing, speed grade 8) and the ECP5 and ECP5-5G High-Speed I/O
Interface technical note (generic DDR interface timing and the input delay
cell). Both documents were searched for every one of these figures and for the
phase detector minimum of the PLL. Neither table could be read, and the only
passages found give the X2 interfaces on edge clocks, which the card does not
use. Every such figure therefore stays assumed and is marked so in the table
below. The speed-grade 8 cell timing of the Project Trellis database gives the
parts of some of these paths that lie inside one I/O cell. It is used below as a
cross-check and for the receive delay, and is marked T.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Label
     - Figure
     - Value
   * - A1
     - PHY receive output with internal RXC delay, data valid before and after RXC at the PHY pins
     - 1.2 before, 1.2 after (RGMII v2.0 minimum for a delayed clock)
   * - A2
     - board skew between RXD or RX_CTL and RXC, and between TXD or TX_CTL and TXC
     - ±0.1 (traces matched within 15 mm)
   * - A3
     - FPGA DDR input requirement at the pins, IDDRX1F on a PCLK clock with the data delay centring the capture, not found in the data sheet
     - setup 0.6, hold 0.6
   * - A4
     - PHY transmit input requirement with its internal TX delay off
     - setup 1.0, hold 1.0 (RGMII v2.0 receiver minimum)
   * - A5
     - skew at the FPGA pins between ODDRX1F outputs on ``tx_clk`` and on ``tx_clk_90``, PLL phase error and the two clock trees included, not found in the data sheet
     - ±0.5
   * - A6
     - duty-cycle distortion of a DDR output, not found in the data sheet
     - ±0.2
   * - A7
     - SRAM, pipelined no-bus-latency 512K x 36 at 3.3 V, 200 MHz grade: clock to output, output hold, setup, hold, clock to low-Z, clock to high-Z
     - tKQ 3.2, tKQX 1.0, tS 1.4, tH 0.4, tKQLZ 1.0 min, tKQHZ 3.0 max
   * - A8
     - SRAM board flight, each way, and skew between SRAM traces
     - 0.5 ±0.1, skew ±0.1
   * - A9
     - FPGA clock-to-pad from a PLL output edge through a primary clock and an I/O register, LVCMOS33 8 mA fast, not found in the data sheet
     - 3.0 to 5.5
   * - A10
     - FPGA skew between outputs of one kind of I/O cell and drive on ``core_clk`` and on ``sram_clk_pll`` in banks 0 and 1, PLL jitter included, not found in the data sheet
     - ±0.4
   * - A11
     - FPGA capture window at the pad for an I/O input register on ``core_clk``, not found in the data sheet
     - data stable from 1.5 to 3.0 after the PLL output edge
   * - A12
     - host QSPI controller: output valid and output off after its falling SCK edge, input setup and hold, CS_N low to first SCK edge
     - 0.5 to 4.0, setup 2.0, hold 1.0, CS_N setup 10
   * - A13
     - QSPI board flight, each way
     - 0.5
   * - A14
     - FPGA delay from the ``qspi_sck`` pin through PCLKT0_0, a primary clock and an output or tristate I/O register to a ``qspi_io`` pad, output or turn-off, not found in the data sheet
     - 3.5 to 6.5
   * - A15
     - FPGA input requirement at the ``qspi_io`` pins against the rising ``qspi_sck`` edge at its pin, not found in the data sheet
     - setup 0.5, hold 3.0
   * - A16
     - SCK duty cycle from the host
     - 45 % to 55 %
   * - A17
     - PHY MDIO output delay after MDC rising, input setup and hold (IEEE 802.3 clause 22)
     - 0 to 300, setup 10, hold 10
   * - A18
     - MDC and MDIO pad delays and board flight, difference between the two
     - below 10
   * - A19
     - FPGA delay from the ``qspi_cs_n`` pin through the set/reset line of the ``qspi_io`` I/O registers to the pads turning off, not found in the data sheet
     - below 8.0
   * - A20
     - FPGA clock insertion from an RGMII RXC pin through its PCLKT input, a primary clock and the I/O logic clock of a side bank, not found in the data sheet
     - 1.88
   * - A21
     - step of one tap of the input delay cell, not found in the data sheet or the technical note
     - 0.025
   * - A22
     - skew between any two loads of one primary clock, not found in the data sheet
     - 0.30
   * - A23
     - input delay cell controls: least LOADN low and MOVE high time, DIRECTION setup before MOVE rises and hold after it falls, not found in the technical note
     - below 11.1 each
   * - A24
     - hold of the ODDRX1F data inputs and of the input delay cell controls against the I/O logic clock, not found in the Trellis database, taken as the largest hold of any I/O logic input in it (T9)
     - 0.26
   * - A25
     - time by which the 12 mA ``sram_clk`` output reaches its pad earlier than an 8 mA output of the same I/O type into one load, not found in the data sheet (the Trellis database gives pad timing per I/O type only)
     - 0 to 0.1

Cell figures
------------

.. list-table:: Speed grade 8, Project Trellis database, cell timing
   :header-rows: 1

   * - Label
     - Path
     - Value
   * - T1
     - pad to the I/O logic input (PAD to PADDI), LVCMOS25
     - 0.83 to 0.88
   * - T2
     - pad to the I/O logic input, LVCMOS33
     - 0.92 to 0.97
   * - T3
     - IDDRX1F data input against its SCLK
     - setup 0.305, hold 0.197
   * - T4
     - I/O output register, clock to its output (OREG), and ODDRX1F
     - 1.018, and 0.739 to 0.743
   * - T5
     - I/O logic output to the pad (PADDO to PAD), LVCMOS33 and LVCMOS25, and turn-off (PADDT to PAD), LVCMOS33
     - 1.82 to 2.19, 1.74 to 1.77, and 2.11 to 2.54
   * - T6
     - slice flip-flop clock to output, least, and largest hold of its data (DI, M), clock enable and set/reset inputs
     - 0.328, and 0.232, 0.116, 0
   * - T7
     - distributed RAM (SDPRAME), largest hold against WCK of write data, write address 0 to 3 and write enable
     - 0.224, 0.272, 0.278, 0.267, 0.275, 0
   * - T8
     - block RAM (DP16KD), largest hold over its register and write modes of the port A and port B inputs: address, data, clock enable, write enable, chip select, output enable and reset
     - 0.005 and 0.086, 0.030 and 0.197, 0.074 and 0.071, 0.088 and 0.323, 0.154 and 0.297, 0, 0
   * - T9
     - I/O registers, largest hold of the output data (OREG), the tristate control (TSREG), the input data (IREG), the clock enable and set/reset
     - 0, 0, 0.258, 0.062, 0

The database has no figure for the primary clock network, which is why nextpnr
takes it at zero delay. Each FPGA assumption that contains the network can
therefore be checked against these figures in part only. A9 holds T4 and T5
(2.84 to 3.21 for an output register on LVCMOS33) and the clock insertion from
a PLL output, so it stays consistent with the database for an insertion between
0.16 and 2.29. A14 holds T2, T4 and T5 (3.76 to 4.18) and the insertion from
PCLKT0_0, so its lower end of 3.5 is below what the database allows and
therefore on the safe side for the hold checks that use it.

RGMII receive
-------------

RXC enters on a PCLKT pin and drives a primary clock. RX_CTL and RXD are
captured by IDDRX1F on both edges of that clock. The PHY delays RXC internally,
so the clock edge lies near the middle of each 4 ns data bit at the pins. The
primary clock reaches the I/O cells later than the data does, so every RXD and
RX_CTL input passes a DELAYF before its IDDRX1F, which delays the data by about
the clock insertion. The delay is
loaded with ``RX_DELAY_VALUE`` (39 taps) after configuration and after every
core reset, and the host can trim it per port (interface specification, RGMII
receive delay).

The delay is derived in the I/O logic. Against the RXC edge at the pins, data is
valid from 1.1 before to 1.1 after it (A1 less A2). It reaches the IDDRX1F after
T1 and the delay D, and the clock after the insertion A20. Setup and hold at the
IDDRX1F (T3) then leave

* setup margin = A20 + 1.1 - 0.305 - 0.88 - D = A20 - D - 0.085
* hold margin = 1.1 + 0.83 + D - A20 - 0.197 = D - A20 + 1.733

which are equal, 0.824 each, for D = A20 - 0.909. A20 and the tap step A21 were
not found, so D cannot be computed in taps from published figures. The value is
the vendor's own setting for a PCLK capture with the clock centred in the data
(DEL_MODE SCLK_CENTERED, 39 taps, as nextpnr records the modes of the vendor
software). It is written as USER_DEFINED, because nextpnr lets an explicit
DEL_VALUE override the mode, and the DELAYG of earlier builds was written with
its DEL_VALUE of 0 for that reason. At 0.025 per tap (A21) 39 taps are 0.975,
which centres the capture for an insertion of 1.88 (A20).

.. list-table::
   :header-rows: 1

   * - Check
     - Derivation
     - Margin
   * - setup in the I/O logic, D = 0.975
     - 1.88 (A20) - 0.975 - 0.085
     - 0.82
   * - hold in the I/O logic, D = 0.975
     - 0.975 - 1.88 (A20) + 1.733
     - 0.83
   * - setup at the FPGA pins, whole-device figure
     - 1.2 (A1) - 0.1 (A2) - 0.6 (A3)
     - 0.5
   * - hold at the FPGA pins, whole-device figure
     - 1.2 (A1) - 0.1 (A2) - 0.6 (A3)
     - 0.5

The margin of the budget is the smaller pair, 0.5, which rests on A3. Every 25 ps
by which A20 or D differs from its value moves 25 ps from one margin of the
I/O logic to the other, so the hold margin there stays positive for an insertion
up to 2.71 with 39 taps. The trim range of 0 to 127 taps (0 to 3.2 at A21)
recentres the capture for any insertion from 0.9 to 4.1, which the bring-up
procedure of the interface specification uses on the board.

The value in the bitstream is read back by ``scripts/check_rx_delay.py``, which
``make pnr`` runs after packing. It unpacks the bitstream with ecpunpack, finds
the I/O logic tile of each of the 40 receive pins in the Trellis database, and
fails unless the IDDRX1F is there and its delay word equals ``RX_DELAY_VALUE``.
On the bitstream of the run at b254868, seed 3, it fails on all 40 inputs with
a delay of 0.

RGMII transmit
--------------

TX_CTL and TXD leave through ODDRX1F on ``tx_clk``. TXC leaves through ODDRX1F
on ``tx_clk_90`` with D0 at one and D1 at zero, so each TXC edge follows the data
transition by a quarter period, 2.0 ns, at the FPGA pins. The PHY's internal TX
delay is off.

.. list-table::
   :header-rows: 1

   * - Check
     - Derivation
     - Margin
   * - setup at the PHY
     - 2.0 - 0.5 (A5) - 0.2 (A6) - 0.1 (A2) - 1.0 (A4)
     - 0.2
   * - hold at the PHY
     - (4.0 - 2.0) - 0.5 (A5) - 0.2 (A6) - 0.1 (A2) - 1.0 (A4)
     - 0.2

The skew between the two clock trees in A5 is the largest term. A5 and A6 were
not found in the data sheet, so the margin of 0.2 stands as derived here and
the phase of ``tx_clk_90`` is left at 90°. It can be moved in steps of 0.25 ns,
so a measured skew can be absorbed without a change of pins.

SRAM
----

Address, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld`` and write data leave from
I/O output registers (OREG) on ``core_clk``, and the data output enable from
tristate registers (TSREG). ``sram_clk`` is ``sram_clk_pll`` forwarded through
ODDRX1F. Both reach their pads through a primary clock, an I/O cell and an
LVCMOS33 pad buffer. The ODDRX1F output follows its clock edge by 0.739 to 0.743
and the output register by 1.018 (T4), so ``sram_clk`` leaves its I/O cell 0.275
to 0.279 earlier than the outputs it clocks. It also drives 12 mA against the 8
mA of the command and data pins, and reaches its pad up to 0.1 earlier again for
that (A25). Against a command output, the clock edge at the pad is therefore
0.28 to 0.38 early, and the skew A10 of the two clock trees comes on top. Read
data is captured in I/O input registers on ``core_clk``. ``T`` is 11.11 ns and
``φ`` is the lag of ``sram_clk_pll`` behind ``core_clk``.

A command leaves its register at ``core_clk`` edge k and the SRAM takes it at
its clock edge k, ``φ`` later. Write data follows at edge k + 2. Read data leaves
the SRAM after its edge k + 1 and is captured at ``core_clk`` edge k + 2, so the
read latency from the output register to the input register is two cycles.
Each check takes the lead of the clock at its own worst case, 0.38 where an
early clock edge hurts and 0.28 where a late one does.

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
     - Limit on ``φ``
   * - command and write data setup at the SRAM
     - ``φ`` - 0.28 (T4) - 0.1 (A25) - 0.4 (A10) - 0.1 (A8) ≥ 1.4 (A7)
     - ``φ`` ≥ 2.28
   * - command and write data hold at the SRAM
     - T + 0.28 (T4) - ``φ`` - 0.4 - 0.1 ≥ 0.4
     - ``φ`` ≤ 10.49
   * - read data setup at the FPGA
     - ``φ`` + T + 5.5 (A9) - 0.28 (T4) + 0.6 + 3.2 (A7) + 0.6 ≤ 2T + 1.5 (A11)
     - ``φ`` ≤ 2.99
   * - read data hold at the FPGA
     - ``φ`` + 2T + 3.0 (A9) - 0.28 (T4) - 0.1 (A25) + 0.4 + 1.0 (A7) + 0.4 ≥ 2T + 3.0 (A11)
     - ``φ`` ≥ -1.42

With the exact leads of T4 and A25, 0.379 and 0.275, the limits and the margins
below are the same to 0.01. The phase is set to nine eighths of a VCO period of
PLL A (``SRAM_PHASE`` 9, CLKOS CPHASE 5 and FPHASE 1), ``φ`` = 2.50 ns (81°),
which gives these margins.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - command and write data setup at the SRAM
     - 0.22
   * - command and write data hold at the SRAM
     - 7.99
   * - read data setup at the FPGA
     - 0.49
   * - read data hold at the FPGA
     - 3.92
   * - bus free from read data to write data
     - 5.39
   * - bus free from write data to read data, with one deselect cycle between
     - 2.62

The no-bus-latency part needs no turnaround cycle of its own, but the FPGA drives
write data for a whole ``core_clk`` cycle. After a read, the SRAM releases the
bus tKQHZ after its edge k + 1, and the FPGA drives the data of a write issued at
k only from ``core_clk`` edge k + 2, so the bus is free for
T - ``φ`` + 0.28 - 3.0 - 0.4 - 0.1 = 5.39 ns. After a write, however, the FPGA
would keep driving for up to T - ``φ`` + 0.28 + 0.1 + 0.5 - 1.0 = 8.49 ns after
a read issued next has started to drive the bus. The SRAM controller therefore
inserts one deselect cycle between a write and a following read, which leaves
``φ`` + 1.0 - 0.28 - 0.1 - 0.5 = 2.62 ns. A lookup then takes four reads, one
write and one deselect cycle, six SRAM cycles, which is 35.7 million of the 90
million cycles per second at 5.95 Mpps.

The two smallest margins, 0.22 and 0.49, bound the lag from both sides. The
first rests on A10 and A25, the second on A9 and A11, and none of these was
found in the data sheet. The cell figures leave A9 consistent (Cell figures).
Two steps of 0.278 ns meet all four limits, nine and ten eighths. Ten leaves
0.50 at the SRAM but 0.21 at the FPGA, so nine, whose smallest margin is 0.22,
is used. Eight would leave -0.06 at the SRAM.

QSPI host bus
-------------

The host uses SPI mode 0. It changes CS_N, the data lines and the command on the
falling edge of SCK and samples on the rising edge. The FPGA samples ``qspi_io``
and ``qspi_cs_n`` on the rising edge of ``qspi_sck`` in fabric flops. Its read
data and output enable leave the output and tristate registers of the
``qspi_io`` I/O cells, also on the rising edge, one edge before the host samples
them, so the read direction has a whole SCK period. The clock enters on
PCLKT0_0 and drives a primary clock. At 50 MHz the period is 20.0 ns and the
shortest low phase of SCK is 9.0 ns (A16).

.. list-table::
   :header-rows: 1

   * - Check
     - Derivation
     - Margin
   * - host to FPGA setup
     - 9.0 + 0.5 (A13) - 4.0 (A12) - 0.5 (A13) - 0.5 (A15)
     - 4.5
   * - host to FPGA hold
     - 9.0 + 0.5 (A12) + 0.5 (A13) - 0.5 (A13) - 3.0 (A15)
     - 6.5
   * - FPGA to host setup
     - 20.0 - 0.5 (A13) - 6.5 (A14) - 0.5 (A13) - 2.0 (A12)
     - 10.5
   * - FPGA to host hold
     - 0.5 (A13) + 3.5 (A14) + 0.5 (A13) - 1.0 (A12)
     - 3.5
   * - bus free, host off to FPGA on (edge 15 of a write, 6 + D of a read), at the FPGA pin
     - 9.0 + 0.5 (A13) + 3.5 (A14) - 4.0 (A12) - 0.5 (A13)
     - 8.5
   * - bus free, FPGA off after its last nibble to the next host drive
     - 5 + 10 (CS_N hold and high time) - 0.5 (A13) - 6.5 (A14) - 0.5 (A13)
     - 7.5
   * - bus free, FPGA off after CS_N rises in mid-read to the next host drive
     - 10 (CS_N high time) - 0.5 (A13) - 8.0 (A19) - 0.5 (A13)
     - 1.0
   * - CS_N low to the first rising SCK edge
     - 10 (A12) - 3.39, the routed CS_N reset path with its recovery (R)
     - 6.6 less the pad buffer

The read direction meets its budget at 50 MHz with 10.5 ns of setup margin,
whatever the SCK duty cycle, and the setup check holds down to an SCK period of
9.5 ns. The hold margin of 3.5 ns rests on the smallest clock-to-pad delay of
A14, which includes the insertion delay of the primary clock from PCLKT0_0. A
host that samples read data half a cycle late, an option of common QSPI
controllers, would take the following nibble and must not use that option. The
fabric path into the I/O registers has a whole period and is timed by nextpnr
with the ``qspi_sck`` clock. The smallest margin of the bus is the turn-off
after CS_N rises in the middle of a read, which rests on A19 alone.

A12 to A15 and A19 were not found in the data sheet, so every margin of this
table stands as derived here. The smallest, 1.0, rests on A19 alone.

The inputs stay in fabric flops. Input I/O registers would move the hand-over
of a write past rising edge 14 and lose a write whose CS_N rises right after
it, so the routed pad-to-flop delay (Routed fabric delays) adds to the input
requirement A15 and leaves part of the 4.5 ns setup margin.

MDIO
----

MDC is ``core_clk`` divided by 36, 2.5 MHz, high and low for 200 ns each, which
meets the 400 ns period and 160 ns high and low times of IEEE 802.3 clause 22.
MDC and MDIO are registered outputs in ``core_clk``, and the MDIO port is
specified against MDC at the pins. The card changes MDIO one ``core_clk`` cycle
after MDC falls. It samples read data with the first flop of a two-flop
synchronizer at ``core_clk`` cycle 33 of the 36, 366.7 ns after the rising MDC
edge, and uses that sample two cycles later.

.. list-table::
   :header-rows: 1

   * - Check
     - Derivation
     - Margin
   * - MDIO setup at the PHY
     - 200 - 11.1 - 10 (A18) - 10 (A17)
     - 168.9
   * - MDIO hold at the PHY
     - 200 + 11.1 - 10 (A18) - 10 (A17)
     - 191.1
   * - read data valid at the sampling point
     - 366.7 - 300 (A17) - 10 (A18)
     - 56.7
   * - read data held past the sampling point
     - 400 - 366.7 - 10 (A18)
     - 23.3

An external pull-up on MDIO is assumed. The internal pull-up of the pin only
holds the line while no device drives it.

Hold within one clock
---------------------

nextpnr takes every ECP5 primary clock net at zero delay, so its hold check
compares the data arrival with the hold time of the capturing cell and leaves
the clock skew out. It prints hold violations only, never a slack. For every
endpoint its report gives the least and largest arrival after the launching
clock edge, with clock-to-output, logic and routing included.
``scripts/pnr_report.py``, run by ``make pnr``, reads these arrivals, takes the
cell type and I/O logic mode of each endpoint from the routed netlist, and
takes the hold slack as the least arrival less the largest hold of the capturing
port over the modes of its cell in the Trellis database. Where the capturing
edge is the other edge of the launching clock, half a period is added. The
check fails when the slack of any endpoint is below A22, the skew allowed
between two loads of one primary clock. A22 was not found in the data sheet and
is an assumption of 0.30. It is applied to the block RAM and I/O logic loads of
a primary clock as well.

.. list-table:: Endpoints of the hold check
   :header-rows: 1

   * - Endpoints
     - Hold figure
     - Checked
   * - Flip-flop data, clock enable and set/reset
     - T6
     - yes
   * - Distributed RAM write data, write address and write enable
     - T7
     - yes
   * - Block RAM inputs
     - T8
     - yes
   * - I/O registers of the SRAM and QSPI pins (OREG, TSREG)
     - T9
     - yes
   * - ODDRX1F data of the RGMII transmit pins
     - A24
     - yes
   * - Endpoints that arrivals of several clocks reach
     - as their kind
     - yes, every arrival as if the capturing clock had launched it
   * - Crossings between clocks, the input delay cell controls included
     - none
     - no, the clocks have no phase relation and the clock plan bounds the routed delay
   * - Pins: paths from a pad, into a pad, and the capture of input pins in the I/O logic (IDDRX1F, IREG)
     - none
     - no, the budgets above own them

nextpnr names one launching clock for all arrivals on a net, also where the
driver is reached from several clocks, so such an endpoint is listed with
several arrivals under one name. The check then takes each arrival as if the
capturing clock had launched it, which can only be stricter than the true
relation. An INDD output carries the pad's data past the input delay, and
nextpnr times it as if the I/O logic clock had launched it, so it counts as a
pin. The report lists every kind of endpoint with its count, the number
checked, the worst slack and the figure used, and every kind not checked with
its reason. An endpoint cell missing from the routed netlist, a cell type, mode
or port without a rule, a hold figure missing from the database and an
unreadable arrival stop the check, which then cannot pass.

The pairs ``core_clk`` and ``sram_clk_pll``, and ``tx_clk`` and ``tx_clk_90``,
share no fabric path. Their phase relation at the pins is checked in the SRAM
and RGMII transmit budgets above, through T4, A10 and A25, and through A5.

On the routed outputs of release 1.0 (commit e468c99, seeds 1 to 4), read again
by this check (hold check run record), the worst slack is 0.407 ns on seed 1 (a
flip-flop M input on ``core_clk``) and 0.327 ns on seeds 2, 3 and 4 (block RAM
address inputs on ``core_clk`` and, on seed 4, ``tx_clk``). Of the 79,425
endpoints of each seed, 78,489 are checked, 806 are crossings and 130 are pins.

Routed fabric delays
--------------------

From the full-size runs of commit aecc13e, seeds 1 to 4, with the QSPI
front end held in the bank-8 corner by the region ``qspi_front``
(``flow/regions.py``). nextpnr gives
the delay from the pad's fabric port to the flop, or from the flop to the I/O
cell, clock-to-output included. Pad buffers, the primary clock insertion delay
and the paths inside the I/O cells are not in these figures.

.. list-table::
   :header-rows: 1

   * - Path
     - Routed, ns
     - Used in
   * - ``qspi_io`` and ``qspi_cs_n`` pads to the ``qspi_sck`` flops, recovery
       of the chip select resets included
     - 2.91 to 3.39, the worst path of the pair
     - host to FPGA setup: the input requirement rises from A15 by up to 3.4,
       which leaves 1.1 of the 4.5 margin. CS_N low to the first rising SCK
       edge: within the 10 of A12
   * - front end to the data and tristate inputs of the ``qspi_io`` I/O
       registers
     - nets up to 4.19
     - a whole ``qspi_sck`` period, timed with the clock (131.4 MHz and more)
   * - ``qspi_cs_n`` pad to the set/reset line of the ``qspi_io`` I/O
       registers
     - 0.62 to 0.81
     - part of A19
   * - ``core_clk`` flop to ``host_irq_n``
     - 3.40 to 4.68
     - level output, no budget

The RGMII and SRAM paths start and end in I/O logic (IDDRX1F, ODDRX1F and the
I/O registers), which nextpnr does not time, so their budgets have no routed
figure. The read data of the host bus leaves I/O registers as well, so its
clock-to-pad delay is A14 alone.
