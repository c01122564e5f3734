Clock and Reset Plan
====================

The card has five kinds of clock. Eight RGMII receive clocks come from the
PHYs, two PLLs derive the core, SRAM and transmit clocks from the 25 MHz board
oscillator, and the host supplies the QSPI clock during transfers. Every clock
domain has its own reset, asserted asynchronously and released synchronously in
its own clock. Data crosses between domains only through the synchronizers
listed below, and a reset of one domain is handled so that no port accepts a
transfer while the logic behind it is in reset.

The crossing list and the reset behaviour below are what the MACs, the QSPI
front end, the SRAM controller and the reset sequencer implement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``rx_clk[0..7]``
     - PHY RXC on ``access_rxc[0..3]`` and ``worker_rxc[0..3]``, PCLKT pins
     - 125 MHz ±100 ppm
     - MAC receive, IDDRX1F capture
   * - ``tx_clk``
     - PLL B CLKOP
     - 125 MHz, 0°
     - MAC transmit, ODDRX1F data launch
   * - ``tx_clk_90``
     - PLL B CLKOS
     - 125 MHz, 90° after ``tx_clk``
     - ODDRX1F launch of TXC only
   * - ``core_clk``
     - PLL A CLKOP
     - 90 MHz, 0°
     - core, SRAM controller, register bank
   * - ``sram_clk_pll``
     - PLL A CLKOS
     - 90 MHz, 81° after ``core_clk``
     - ODDRX1F forwarding of the ``sram_clk`` pin only
   * - ``qspi_sck``
     - host, pin B11 (PCLKT0_0)
     - up to 50 MHz, only while CS_N is low
     - QSPI front end
   * - ``osc_clk``
     - oscillator, pin C18 (URC_GPLL0T_IN)
     - 25 MHz
     - PLL A reference, reset sequencer
   * - ``osc_tx_clk``
     - oscillator, pin U16 (LRC_GPLL0T_IN)
     - 25 MHz
     - PLL B reference only

The four PLL outputs are declared in ``card_top`` under the net names of the
table, because the constraint file gives them frequencies by those names.
``sram_clk`` is the name of the output port, so the PLL output that is forwarded
to it is ``sram_clk_pll``. No register other than the forwarding ODDRX1F is
clocked by ``sram_clk_pll`` or by ``tx_clk_90``, so no data crosses into either.
Together the clocks need 14 of the 16 primary clock networks. In the routed test
design of the pin plan nextpnr promoted 13 of them and left ``osc_clk``, which
clocked only a four-bit counter there, on general routing.

PLL settings
------------

PLL A makes ``core_clk`` and ``sram_clk_pll``. Its feedback is taken internally
from CLKOS2 at 25 MHz, so the phase detector compares 25 MHz with 25 MHz and the
VCO runs at 18 times 25 MHz, or 450 MHz. Both 90 MHz outputs divide the VCO by
5. A VCO of 720 MHz would need a 5 MHz phase detector input, because 720 MHz is
not a whole multiple of 25 MHz, and that is below the floor kept here.

PLL B makes ``tx_clk`` and ``tx_clk_90``. Its feedback is taken internally from
CLKOP at 125 MHz and divided by 5, so the phase detector again runs at 25 MHz
and the VCO at 500 MHz.

The phase of an output relative to CLKOP is
``(CPHASE - CLKOP_CPHASE) + (FPHASE - CLKOP_FPHASE) / 8`` VCO periods. CLKOP
uses ``CLKOP_CPHASE = CLKOP_DIV - 1``, and only the differences between the
outputs matter here, because no output is aligned to the oscillator pin. One fine
step is 0.278 ns in PLL A (9° of ``sram_clk_pll``) and 0.25 ns in PLL B. The
phase of ``sram_clk_pll`` is a build-time value chosen in the interface timing
budgets (nine fine steps, 2.50 ns).

The RTL owner copies this table into the two EHXPLLL instances.

.. list-table::
   :header-rows: 1

   * - Parameter or port
     - PLL A
     - PLL B
   * - ``BEL`` attribute
     - ``"X125/Y4/EHXPLL_UR"``
     - ``"X124/Y94/EHXPLL_LR"``
   * - CLKI
     - ``osc_clk``
     - ``osc_tx_clk``
   * - CLKFB
     - CLKINTFB
     - CLKINTFB
   * - CLKI_DIV
     - 1
     - 1
   * - FEEDBK_PATH
     - ``"INT_OS2"``
     - ``"INT_OP"``
   * - CLKFB_DIV
     - 1
     - 5
   * - CLKOP_ENABLE, CLKOP_DIV
     - ``"ENABLED"``, 5
     - ``"ENABLED"``, 4
   * - CLKOP_CPHASE, CLKOP_FPHASE
     - 4, 0
     - 3, 0
   * - CLKOS_ENABLE, CLKOS_DIV
     - ``"ENABLED"``, 5
     - ``"ENABLED"``, 4
   * - CLKOS_CPHASE, CLKOS_FPHASE
     - 5, 1
     - 4, 0
   * - CLKOS2_ENABLE, CLKOS2_DIV
     - ``"ENABLED"``, 18
     - ``"DISABLED"``
   * - CLKOS2_CPHASE, CLKOS2_FPHASE
     - 17, 0
     -
   * - CLKOS3_ENABLE
     - ``"DISABLED"``
     - ``"DISABLED"``
   * - CLKOP net
     - ``core_clk``
     - ``tx_clk``
   * - CLKOS net
     - ``sram_clk_pll``
     - ``tx_clk_90``
   * - LOCK
     - reset sequencer
     - reset sequencer
   * - Phase detector input
     - 25 MHz
     - 25 MHz
   * - VCO
     - 450 MHz
     - 500 MHz
   * - CLKOS phase after CLKOP
     - 1 1/8 VCO periods, 2.50 ns, 81°
     - 1 VCO period, 2.00 ns, 90°

The settings lie within the limits of the ECP5 and ECP5-5G Family Data Sheet,
section sysCLOCK PLL Timing: input 8 MHz to 400 MHz, output 3.125 MHz to 400 MHz
and VCO 400 MHz to 800 MHz. The data sheet table itself could not be read for
this plan, so these figures were taken from a secondary summary of that section.
The design keeps the phase detector at 10 MHz or above. The phase detector
minimum was searched for in the data sheet, section sysCLOCK PLL Timing, and not
found, so the floor stays an assumption (the Trellis PLL calculator accepts
3.125 MHz), and 25 MHz clears both.

The board fans the 25 MHz oscillator out to two pins, one per PLL. C18
(URC_GPLL0T_IN) is the dedicated reference input of the upper right PLL, where
PLL A is placed, and U16 (LRC_GPLL0T_IN) that of the lower right PLL, where
PLL B is placed. Each PLL's CLKI comes straight from its own port, so neither
reference passes through fabric routing and neither picks up its jitter. The
complement pins (D17 and T17) are left free. The two references are one
oscillator, but every crossing between ``tx_clk`` and ``core_clk`` is
asynchronous anyway, so no phase relation between the PLLs is relied on. The
pin check rejects a PLL whose CLKI does not come from a port on its own
corner's dedicated input. Without the ``BEL`` attributes nextpnr placed the
PLLs in the other order in a trial, so the attributes are part of the plan.

nextpnr derives the output frequencies of both PLLs from the 25 MHz constraints
on ``osc_clk`` and ``osc_tx_clk`` and the divider settings (it supports the internal feedback
paths). The constraint file also gives the four output nets their frequencies,
and these take precedence over the derived ones.

Clock-domain crossings
----------------------

This section is the plan. Each crossing has its synchronizer and the bound that
its routed delay must meet. ``T`` is the period of the named clock: 8.0 ns for
``rx_clk`` and ``tx_clk``, 11.1 ns for ``core_clk``, 20 ns for ``qspi_sck`` and
40 ns for ``osc_clk``. A path bound is measured from the launching flop to the
first synchronizer flop, clock-to-output and routing included.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchronizer
     - Routed-delay bound
   * - Receive FIFO pointers (8)
     - ``rx_clk[n]`` to ``core_clk`` (write pointer), ``core_clk`` to ``rx_clk[n]`` (read pointer)
     - Gray-coded pointers, three flops per bit, so that a pointer that jumped to zero at a reset is never used before the reset hold arrives, dual-clock EBR
     - every pointer bit below 8.0 ns, so the bus skew stays below the smaller period
   * - Receive FIFO pair reset
     - either side to the other
     - busy level plus a token that the other side echoes back, two flops each way
     - below the destination period
   * - Receive clock-loss monitor (8)
     - ``rx_clk[n]`` to ``core_clk``
     - toggle divided from ``rx_clk[n]``, two flops, edge counter in ``core_clk``
     - below 11.1 ns
   * - Receive discards (4 access ports)
     - access ``rx_clk[n]`` to ``core_clk``
     - 3-bit Gray-coded count of the frames dropped whole, two flops per bit, no reset in ``rx_clk[n]``
     - every bit below 8.0 ns
   * - First words written (4 access ports)
     - access ``rx_clk[n]`` to ``core_clk``
     - 8-bit Gray-coded count of the first words that entered the receive FIFO, two flops per bit, no reset in ``rx_clk[n]``
     - every bit below 8.0 ns
   * - Clock-loss flush and hold
     - ``core_clk`` to ``rx_clk[n]``
     - asynchronous reset assertion, release through the ``rx_clk[n]`` reset synchronizer
     - below 8.0 ns to the synchronizer
   * - Transmit FIFO pointers (4 worker ports)
     - ``core_clk`` to ``tx_clk`` and back
     - Gray-coded pointers, two flops per bit
     - every pointer bit below 8.0 ns
   * - Transmit-done count (``sent_count``, 4)
     - ``tx_clk`` to ``core_clk``
     - 16-bit Gray-coded count, two flops per bit
     - every bit below 8.0 ns
   * - PAUSE request (4 worker ports)
     - worker ``rx_clk[n]`` to ``tx_clk``
     - toggle, two flops; the pause quanta are held until the next PAUSE frame, at least 512 ns later, which is far longer than the synchronization
     - toggle and held data below 8.0 ns
   * - QSPI request
     - ``qspi_sck`` to ``core_clk``
     - request toggle with command, address and write data held until acknowledged, two flops, toggle and flops cleared by the core reset
     - toggle and held data below 11.1 ns
   * - QSPI response
     - ``core_clk`` to ``qspi_sck``
     - acknowledge toggle with read data and status held, two flops clocked during the dummy cycles
     - toggle and held data below 20 ns
   * - QSPI chip select
     - CS_N pin to the front-end bit counter and command decoder
     - asynchronous reset while CS_N is high, no clock runs to synchronize its release
     - CS_N pad to every reset flop below 10 ns less the recovery time, against the host's CS_N-to-SCK setup
   * - PLL lock (2)
     - PLL LOCK to ``osc_clk``
     - two flops, lock must hold for the settle count
     - below 40 ns
   * - Card reset
     - ``reset_n`` pin to ``osc_clk``
     - two flops
     - below 40 ns
   * - Domain resets
     - reset sequencer (``osc_clk``) to every domain
     - asynchronous assertion, release through a two-flop reset synchronizer in the destination clock
     - release path below one destination period
   * - Access configuration (4)
     - ``core_clk`` to access ``rx_clk[n]``
     - maximum frame length and port enable held in a handshake register, request and acknowledge toggles, two flops each way, taken at the next frame start
     - toggles and held data below 8.0 ns
   * - Station address (4)
     - ``core_clk`` to worker ``rx_clk[n]``
     - address held in a handshake register, request and acknowledge toggles, two flops each way
     - toggles and held data below 8.0 ns
   * - Transmit events (4)
     - ``tx_clk`` to ``core_clk``
     - one toggle per event kind (frame sent, frame aborted), two flops, edge detector loaded from the synchronized toggle at reset release
     - below 11.1 ns
   * - Worker receive events (4)
     - worker ``rx_clk[n]`` to ``core_clk``
     - one toggle for PAUSE frames, two flops
     - below 11.1 ns
   * - Worker receive discards (4)
     - worker ``rx_clk[n]`` to ``core_clk``
     - 3-bit Gray-coded count of the discarded frames, two flops per bit, no reset in ``rx_clk[n]``
     - every bit below 8.0 ns
   * - Bus settings
     - ``core_clk`` to ``qspi_sck``
     - dummy cycle count and interrupt, two flops per bit; the count changes only by a register write whose own transfer has ended, so its bits are stable during every transfer that uses them
     - below 20 ns
   * - Core reset into the QSPI front end
     - ``core_clk`` reset to ``qspi_sck``
     - two flops, sampled at the hand-over edge
     - below 20 ns
   * - PLL lock into the status register
     - LOCK to ``core_clk``
     - two flops
     - below 11.1 ns
   * - MDIO input
     - ``mdio`` pin to ``core_clk``
     - two flops
     - below 11.1 ns
   * - Receive delay control (8)
     - ``core_clk`` to the DELAYF cells of port n, which have no clock; nextpnr
       times their LOADN, MOVE and DIRECTION against ``rx_clk[n]``
     - none: LOADN and MOVE are pulses of two ``core_clk`` cycles from flops,
       DIRECTION is set a cycle before MOVE rises and held two cycles after it
       falls; a sample taken while a cell moves can be wrong and is counted as a
       receive error
     - below 8.0 ns, so DIRECTION reaches every cell before MOVE does and the
       pulses keep more than 14 ns at the cells (A23 of the timing budgets)
   * - Receive delay flag (8)
     - CFLAG of the RX_CTL cell of port n to ``core_clk``; nextpnr times it as
       launched by ``rx_clk[n]``
     - two flops, read only by the host
     - below 8.0 ns

``core_clk`` and ``sram_clk_pll`` come from one PLL, as do ``tx_clk`` and
``tx_clk_90``, but no data path joins either pair. ``core_clk`` and ``tx_clk``
come from different PLLs and are treated as asynchronous.

The bounds are checked in the nextpnr report of the routed design by
``scripts/pnr_report.py``, which ``make pnr`` runs after routing. nextpnr lists
the worst path of every ordered pair of clock domains, so a pair whose worst path
meets the smallest bound of its crossings meets all of them. The check fails on
a pair that is not a crossing of this table, on a pair over its bound and on a
clock it does not know. The report gives no skew, and the bound on the largest
delay covers the skew of a Gray-coded bus. Paths from a flop to a pin are
interface paths and are listed for the timing budgets, not bounded here. For
the pins into ``qspi_sck`` flops the check applies the chip-select bound of
10 ns to the worst path of the pair, which can be a data input; the data inputs
themselves belong to the QSPI budget.

.. list-table:: Smallest bound applied to each pair of clock kinds
   :header-rows: 1

   * - From
     - To
     - Bound, ns
   * - ``rx_clk[n]``, access or worker
     - ``core_clk``
     - 8.0
   * - ``core_clk``
     - ``rx_clk[n]``, access or worker
     - 8.0
   * - worker ``rx_clk[n]``
     - ``tx_clk``
     - 8.0
   * - ``core_clk``, ``tx_clk``
     - ``tx_clk``, ``core_clk``
     - 8.0
   * - ``qspi_sck``
     - ``core_clk``
     - 11.1
   * - ``core_clk``
     - ``qspi_sck``
     - 20.0
   * - ``osc_clk``
     - each domain
     - one destination period
   * - pins
     - ``osc_clk``, ``core_clk``, ``qspi_sck``
     - 40.0, 11.1, 10.0

The L2TPv3 settings (``L2TPV3_SESSION_PREFIX`` and ``L2TPV3_CONTROL[p]``) are
written and read in ``core_clk`` and sampled by the parsers in ``core_clk`` at
each frame start, so L2TPv3 over IP adds no clock, crossing or reset.

Resets
------

This section is the plan. The reset sequencer runs on ``osc_clk``, which runs as
soon as the board has power. It synchronizes ``reset_n`` and both PLL lock
outputs, holds every domain in reset while ``reset_n`` is low, holds the
``core_clk`` domain while PLL A is unlocked and the ``tx_clk`` domain while PLL B
is unlocked, and releases each domain through the two-flop reset synchronizer of
that domain. A reset of either domain of a crossing resets both sides of that
crossing. An asynchronous FIFO is reset as a pair, its reader discards words
until the next start flag, and neither side resumes until the other has
acknowledged the reset. A toggle synchronizer loads its edge detector from the
synchronized toggle when its reset ends, so no request is replayed. The QSPI
request is the exception, because the core reset also holds its toggle low in
``qspi_sck``. Its synchronizer flops are cleared with the core, and nothing is
loaded.

.. list-table::
   :header-rows: 1

   * - Reset of
     - Cause
     - Effect
   * - one ``rx_clk[n]`` domain
     - card reset, or loss of that receive clock
     - The receive MAC of port n and the write side of its FIFO reset. The FIFO resets as a pair, the core side raises ``flush`` and the parser of an access port ends its frame in progress with a bad end report, so its window entry is dropped. A worker port has no receive FIFO. Its PAUSE receiver resets, a PAUSE frame in progress takes no effect and the PAUSE timer in ``tx_clk`` keeps running. The other seven ports carry on.
   * - ``tx_clk``
     - card reset, or PLL B unlocked
     - Every transmitter and the read side of every transmit FIFO reset. The frame on the wire is cut short and counted as lost. The framers see their FIFOs not ready and hold their descriptors until the pair reset is acknowledged. PAUSE state is cleared.
   * - ``core_clk``
     - card reset, or PLL A unlocked
     - All core units reset. Every receive and transmit FIFO resets as a pair, so the MACs discard the frames in their FIFOs. The SRAM controller takes the reset at a clock edge, completes the writes it has issued and keeps the SRAM deselected until the reset ends, also when the reset meets the clear after configuration. When the reset ends it reads every context once, writes back corrected words and reports uncorrectable contexts, except while the clear after configuration has not finished, which then starts again from context 0 (interface specification, context table clear and scrub). The QSPI front end answers every transfer with the core-in-reset status.
   * - QSPI front end (CS_N high)
     - end of every transfer
     - Only the bit counter and the command decoder reset. The request toggle, address, write data and their crossing into ``core_clk`` keep their state until the core acknowledges, so a completed write takes effect even when CS_N rises right after the last SCK edge.
   * - PLL loss of lock
     - PLL A or PLL B
     - The domains of that PLL are held in reset, as above, until the lock has held for the settle count. ``osc_clk`` and the receive domains are not affected.
   * - receive clock loss
     - no heartbeat edge of ``rx_clk[n]`` seen in ``core_clk`` for the monitor's count, which a stopped or slow receive clock gives (MAC reference, Clock-loss monitor)
     - ``clock_lost`` pulses once, the port's receive domain is held in reset until its clock has run again for the set time, and the port rejoins without a device reset. No queue waits longer than the hole timeout. The loss is counted, shown in ``STATUS`` and raises an interrupt, for access and worker ports alike.

No port accepts a transfer while the logic behind it is in reset. Each FIFO
side reports not ready (write side) or empty (read side) from the assertion of
its pair reset until the acknowledge, each unit's ``ready`` is low and its
``valid`` outputs are low during its reset, the transmit MACs send idle, the SRAM
stays deselected, and the QSPI front end marks a transfer that met a core reset
as ignored in its status byte. The register file holds a request until its
receive delay controllers have ended the load that the core reset starts, which
is cycle 5 when the first cycle out of reset is cycle 0 (Register Bus Unit,
After a core reset). Verification tests each of these resets alone in
mid-traffic and an access in the first cycle after each reset ends.
