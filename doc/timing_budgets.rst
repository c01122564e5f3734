Interface Timing Budgets
========================

Each external interface of the card has a budget that sets the timing of the
FPGA pins against the assumed timing of the part on the other side and of the
board. Every figure that is not fixed by the design is an assumption, marked with
its label (A1 to A19) and listed below. Figures marked R are taken from the
routed design in the nextpnr report; the fabric delays it gives are in the last
section, Routed fabric delays. The margins below rest on the assumptions, with
the routed fabric delays added only where a check says so. All times are in
nanoseconds.

nextpnr times the fabric paths up to the I/O cells. In the report of the routed
test design of the pin plan the I/O paths start and end at the I/O cells, and no
pad-buffer delay, primary clock insertion delay or path inside the I/O logic
(IDDRX1F, ODDRX1F and the I/O registers) appears. The constraint file cannot
express interface timing either, because nextpnr-ecp5 ignores INPUT_SETUP,
CLOCK_TO_OUT, MAXDELAY and MULTICYCLE without a message. The FPGA figures A3, A5,
A6, A9, A10, A11, A14, A15 and A19 are therefore to be replaced by the values of the
ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics,
for speed grade 8, and the routed report supplies the fabric delays to and from
the I/O cells.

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
     - FPGA DDR input requirement at the pins, IDDRX1F on a PCLK clock with the data delay cancelling the clock insertion
     - setup 0.6, hold 0.6
   * - A4
     - PHY transmit input requirement with its internal TX delay off
     - setup 1.0, hold 1.0 (RGMII v2.0 receiver minimum)
   * - A5
     - skew at the FPGA pins between ODDRX1F outputs on ``tx_clk`` and on ``tx_clk_90``, PLL phase error and the two clock trees included
     - ±0.5
   * - A6
     - duty-cycle distortion of a DDR output
     - ±0.2
   * - A7
     - SRAM, pipelined no-bus-latency 512K x 36 at 3.3 V, 200 MHz grade: clock to output, output hold, setup, hold, clock to low-Z, clock to high-Z
     - tKQ 3.2, tKQX 1.0, tS 1.4, tH 0.4, tKQLZ 1.0 min, tKQHZ 3.0 max
   * - A8
     - SRAM board flight, each way, and skew between SRAM traces
     - 0.5 ±0.1, skew ±0.1
   * - A9
     - FPGA clock-to-pad from a PLL output edge through a primary clock and an I/O register, LVCMOS33 8 mA fast
     - 3.0 to 5.5
   * - A10
     - FPGA skew between I/O-register outputs on ``core_clk`` and on ``sram_clk_pll`` in banks 0 and 1, PLL jitter included
     - ±0.4
   * - A11
     - FPGA capture window at the pad for an I/O input register on ``core_clk``
     - data stable from 1.5 to 3.0 after the PLL output edge
   * - A12
     - host QSPI controller: output valid and output off after its falling SCK edge, input setup and hold, CS_N low to first SCK edge
     - 0.5 to 4.0, setup 2.0, hold 1.0, CS_N setup 10
   * - A13
     - QSPI board flight, each way
     - 0.5
   * - A14
     - FPGA delay from the ``qspi_sck`` pin through PCLKT0_0, a primary clock and an output or tristate I/O register to a ``qspi_io`` pad, output or turn-off
     - 3.5 to 6.5
   * - A15
     - FPGA input requirement at the ``qspi_io`` pins against the rising ``qspi_sck`` edge at its pin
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
     - FPGA delay from the ``qspi_cs_n`` pin through the set/reset line of the ``qspi_io`` I/O registers to the pads turning off
     - below 8.0

RGMII receive
-------------

RXC enters on a PCLKT pin and drives a primary clock. RX_CTL and RXD are
captured by IDDRX1F on both edges of that clock. The PHY delays RXC internally,
so the clock edge lies near the middle of each 4 ns data bit at the pins. The
primary clock reaches the I/O cells later than the data does, so every data input
passes a DELAYG that cancels the clock insertion delay before the IDDRX1F.

.. list-table::
   :header-rows: 1

   * - Check
     - Derivation
     - Margin
   * - setup at the FPGA pins
     - 1.2 (A1) - 0.1 (A2) - 0.6 (A3)
     - 0.5
   * - hold at the FPGA pins
     - 1.2 (A1) - 0.1 (A2) - 0.6 (A3)
     - 0.5

The delay setting is open. Lattice's mode for this case is
``DEL_MODE="SCLK_CENTERED"``, which nextpnr accepts, but in a routed test build
the bitstream tools wrote a delay value of 0 for it, so it is not known that the
mode takes effect in the open-source flow. The delay will be set as a
``USER_DEFINED`` value from the clock insertion delay (R) or from a bench eye
scan, and until then the hold margin is unproven.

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

The skew between the two clock trees in A5 is the largest term. The phase of
``tx_clk_90`` can be moved in steps of 0.25 ns, so a measured skew can be
absorbed without a change of pins.

SRAM
----

Address, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld``, write data and the data
output enable leave from I/O registers on ``core_clk``. ``sram_clk`` is
``sram_clk_pll`` forwarded through ODDRX1F, so it takes the same kind of path to
its pad as the outputs it clocks and only the skew A10 between the two remains.
Read data is captured in I/O input registers on ``core_clk``. ``T`` is 11.11 ns
and ``φ`` is the lag of ``sram_clk_pll`` behind ``core_clk``.

A command leaves its register at ``core_clk`` edge k and the SRAM takes it at
its clock edge k, ``φ`` later. Write data follows at edge k + 2. Read data leaves
the SRAM after its edge k + 1 and is captured at ``core_clk`` edge k + 2, so the
read latency from the output register to the input register is two cycles.

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
     - Limit on ``φ``
   * - command and write data setup at the SRAM
     - ``φ`` - 0.4 (A10) - 0.1 (A8) ≥ 1.4 (A7)
     - ``φ`` ≥ 1.9
   * - command and write data hold at the SRAM
     - T - ``φ`` - 0.4 - 0.1 ≥ 0.4
     - ``φ`` ≤ 10.2
   * - read data setup at the FPGA
     - ``φ`` + T + 5.5 (A9) + 0.6 + 3.2 (A7) + 0.6 ≤ 2T + 1.5 (A11)
     - ``φ`` ≤ 2.7
   * - read data hold at the FPGA
     - ``φ`` + 2T + 3.0 (A9) + 0.4 + 1.0 (A7) + 0.4 ≥ 2T + 3.0 (A11)
     - ``φ`` ≥ -1.8

The phase is set to one VCO period of PLL A, ``φ`` = 2.22 ns (72°), which gives
these margins.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - command and write data setup at the SRAM
     - 0.32
   * - command and write data hold at the SRAM
     - 7.99
   * - read data setup at the FPGA
     - 0.49
   * - read data hold at the FPGA
     - 4.02
   * - bus free from read data to write data
     - 5.39
   * - bus free from write data to read data, with one deselect cycle between
     - 2.72

The no-bus-latency part needs no turnaround cycle of its own, but the FPGA drives
write data for a whole ``core_clk`` cycle. After a read, the SRAM releases the
bus tKQHZ after its edge k + 1, and the FPGA drives the data of a write issued at
k only from ``core_clk`` edge k + 2, so the bus is free for
T - ``φ`` - 3.0 - 0.4 - 0.1 = 5.39 ns. After a write, however, the FPGA would
keep driving for up to T - ``φ`` + 0.5 - 1.0 = 8.39 ns after a read issued next
has started to drive the bus. The SRAM controller therefore inserts one deselect cycle between a
write and a following read. A lookup then takes four reads, one write and one
deselect cycle, six SRAM cycles, which is 35.7 million of the 90 million cycles
per second at 5.95 Mpps.

The two smallest margins, 0.32 and 0.49, both depend on A9 and A10. Once the
data sheet figures and the routed fabric delays are in, ``φ`` will be chosen
again within its limits in steps of 0.278 ns.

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

Routed fabric delays
--------------------

From the full-size runs of commit aecc13e, seeds 1 to 4, with the QSPI
front end held in the bank-8 corner by ``flow/qspi_region.py``. nextpnr gives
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
