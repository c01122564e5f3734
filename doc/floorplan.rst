Floorplan
=========

The LFE5U-85F grid spans columns X0 to X126 and rows Y0 to Y95 in nextpnr's
coordinates, with row Y0 at the top edge. The board fixes the sides: the access
PHYs enter on the left edge (banks 6 and 7), the worker PHYs on the right edge
(banks 2 and 3), the SRAM on the top edge (banks 0 and 1) and the host bus on
the bottom edge (bank 8). PLL A, which makes ``core_clk`` and the SRAM clock, is
the upper right PLL (X125/Y4), and PLL B, which makes ``tx_clk`` and
``tx_clk_90``, the lower right PLL (X124/Y94). The data path therefore runs from
left to right, with the lookup hanging from the top edge into the middle.

The placement is left to nextpnr's static placer, apart from the pre-place
regions of ``flow/regions.py``. Every figure below comes from the routed netlist
of seed 1 of the release 1.2 runs at commit 6bf95d3
(``runs/release-1.2-2026-12-23.md``), and the tables are printed by
``scripts/floorplan.py placed.json --report report.json`` from that run's build
folder. Seed 1 is used because it is the committed seed and the lowest of the
four (94.6 MHz).

Placement of each unit
----------------------

.. image:: ../runs/pnr-6bf95d3-seed1.png

The picture shows seed 1 of the release 1.2 runs at commit 6bf95d3, one colour
per unit and one for each parser, block RAMs darker. Columns and rows give the
range that holds the central 90 % of a block's cells.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 36

   * - Block
     - Cells
     - Columns
     - Rows
     - Placed against
   * - Access MACs 0 to 3
     - 1,227 to 1,346
     - X2 to X14 (MACs 1 to 3 to X47 to X71)
     - Y5 to Y92
     - Their receive pins and PCLKT inputs in banks 6 and 7
   * - Parsers 0 to 3
     - 7,542 to 8,566
     - X5 to X70
     - Y3 to Y92
     - Left half, each over 45 to 78 rows and across the others
   * - Lookup and SRAM I/O
     - 5,234
     - X49 to X73
     - Y2 to Y30
     - The SRAM pins in banks 0 and 1
   * - Tagger
     - 1,825
     - X40 to X83
     - Y5 to Y40
     - Between the parsers and the windows
   * - Windows and release scheduler
     - 16,828
     - X74 to X122
     - Y5 to Y81
     - Right, beside the worker side
   * - Packet buffer
     - 2,130
     - X45 to X102
     - Y45 to Y71
     - Centre, across the block RAM rows
   * - Framers 0 to 3
     - 1,020 to 1,509
     - X74 to X119
     - Y52 to Y92
     - Lower right, beside the worker MACs
   * - Worker MACs 0 to 3
     - 1,753 to 2,046
     - X86 to X124
     - Y8 to Y92
     - Their pins and PCLKT inputs in banks 2 and 3, and PLL B
   * - Register bus and statistics
     - 7,540
     - X10 to X106
     - Y29 to Y92
     - Spread, since each counter sits near the unit whose events it counts

The register bus block spreads furthest. Its 124 counters of 32 bits take
most of its flip-flops, and each counter is placed near the unit whose events it
counts, while the read multiplexer collects them in three registered levels.

Placement constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Constraint
     - Cells
     - Reason
   * - Region ``qspi_front``, X2 to X22, Y82 to Y94 (``flow/regions.py``)
     - The QSPI front end and its pad cells
     - Without it the placer put the front end up to 60 columns from its bank-8
       pins, and the pad-to-flop delays of ``qspi_io`` and ``qspi_cs_n`` were
       6.7 to 7.4 ns, which the QSPI budget cannot take. Inside the region they
       are 2.6 to 3.3 ns.
   * - Regions ``worker_fifo_0`` to ``worker_fifo_3``, X78 to X125, rows Y15 to
       Y61, Y0 to Y40, Y30 to Y76 and Y63 to Y95 (``flow/regions.py``)
     - The block RAM of the transmit FIFO of worker port 0 to 3, one cell each
     - Each RAM stays within 48 columns and 20 rows of its port's transmit pins
       (rows Y35 to Y41, Y17 to Y20, Y50 to Y56 and Y83 to Y86 at X126). The
       RAM's data pulls the transmitter towards it, and seed 2 at e468c99 put the
       RAM of port 0 at X37, with the FIFO's read registers at column 8.
   * - I/O registers
     - RGMII receive and transmit, SRAM address, data and control, QSPI read data
     - Placed in the I/O logic of their own pins by the LPF and the DDR and
       register primitives, so their launch and capture do not depend on fabric
       placement
   * - PLL sites
     - PLL A and PLL B
     - Fixed by their reference inputs C18 and U16, the dedicated inputs of the
       upper and lower right PLLs

No other region or placement constraint is used. Regions for the parsers were
tried twice. With every cell of each parser held in a band of the left half, the
strict legaliser of the static placer did not finish after 36 minutes on any
seed. With only each parser's receive ring and its port's receive FIFO RAM held
in such a band, the parsers were drawn together (seed 2: parser 0 in rows Y21 to
Y51 against Y2 to Y75 without), but seed 2 then missed ``core_clk`` at 89.99
MHz on a lookup path, so the regions were left out again. The parsers' own
paths were shortened instead, so that none of them starts at a flop placed
with the other side of the parser (Outer-Header Parser and Stripper, sections
Structure and Store side). A region that held the whole
worker MACs in the right half was tried against the stray placement of seed 2
and left out, because it cost seed 1 most of its ``core_clk`` margin (the release
run record gives both runs). Instead the transmit FIFO reads its RAM at a fixed
latency, so that no logic lies between the RAM and the transmitter (RGMII MACs,
Clock-Domain Crossings and Top Level, section Crossing cells), and only the four
RAM cells are held. The crossings of the eight receive domains into
``core_clk`` sit next to their MACs, because each
asynchronous FIFO is placed by the placer with its write side, and every
crossing's routed delay is checked against the bound of the clock and reset
plan by ``scripts/pnr_report.py``.

Utilization by unit
-------------------

Seed 1 at commit 6bf95d3. A logic cell is one LUT4 of a slice, so it compares with the LUT figures of the
estimate. The receive input delay control counts with the register bus.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 7 14 12

   * - Unit
     - Logic cells
     - Flip-flops
     - Distributed RAM
     - EBR
     - Estimate LUTs
     - Estimate EBR
   * - RGMII MAC with FIFOs and counters (8)
     - 7,026
     - 5,656
     - 0
     - 8
     - 16,000
     - 16
   * - Outer-header parser and stripper (4)
     - 22,339
     - 10,274
     - 504
     - 4
     - 8,800
     - 4
   * - Session lookup, SECDED, SRAM controller
     - 3,226
     - 2,008
     - 36
     - 0
     - 4,500
     - 8
   * - Queue hash and sequence tagger
     - 1,451
     - 374
     - 128
     - 0
     - 2,500
     - 2
   * - Reorder windows and release scheduler
     - 12,437
     - 4,351
     - 277
     - 40
     - 7,500
     - 36
   * - Packet buffer and free list
     - 1,108
     - 952
     - 0
     - 70
     - 3,000
     - 64
   * - Worker-port framer (4)
     - 3,277
     - 1,767
     - 128
     - 12
     - 4,800
     - 8
   * - Register bus, statistics, error injector
     - 3,698
     - 3,909
     - 0
     - 3
     - 3,500
     - 8
   * - Clocks, resets, I/O and LEDs
     - 2,798
     - 132
     - 0
     - 0
     -
     -
   * - Total
     - 57,360
     - 29,423
     - 1,073
     - 137
     - 50,600
     - 146

The parsers take 2.5 times their estimate, because fragment reassembly, the
start-record FIFO and the store's write and fetch sides were not in it, and the
windows take 1.7 times theirs, because of the urgent FIFO, the free FIFO and
the per-queue state of the wait bound by construction.
The MACs and the packet buffer take less than estimated. Nothing was padded or
cut to meet the estimate.

Against seed 1 of release 1.1 (64254fe) the whole design grew by 2,476 logic
cells and 1,565 flip-flops: the four
parsers by 344 logic cells and 353 flip-flops (the record FIFO flags, the
registered cookie steps, the store side's copy of the expiry requests and the
settings copies), and the access MACs by 48 flip-flops a port for the count of
first words written. Against seed 2 of aa7daeb, which has the release 1.1
scheduler, the windows and release scheduler grew by 1,694 logic cells and
1,016 flip-flops for the wait bound by construction. Synthesis gives 41,232
LUT4 against 39,244 in release 1.1.

Worst paths of each clock
-------------------------

Seed 1 at commit 6bf95d3. Paths between clock domains are in the run records,
checked against the clock and reset plan.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Achieved MHz
     - Worst path ns
     - From
     - To
   * - ``core_clk``
     - 90
     - 94.6
     - 10.57
     - parser 2
     - tagger
   * - ``tx_clk``
     - 125
     - 162.8
     - 6.14
     - worker MAC 1
     - worker MAC 1
   * - ``access_rxc[0..3]``, lowest
     - 125
     - 166.1
     - 6.02
     - access MAC 3
     - access MAC 3
   * - ``worker_rxc[0..3]``, lowest
     - 125
     - 183.7
     - 5.44
     - worker MAC 2
     - worker MAC 2
   * - ``qspi_sck``
     - 50
     - 160.6
     - 6.23
     - register bus
     - QSPI pads
   * - ``osc_clk``
     - 25
     - 263.0
     - 3.80
     - reset logic
     - reset logic

The ``core_clk`` path that comes closest on seed 1 runs from parser 2's finish
record count into the tagger's queue (1.84 ns of logic, 8.74 ns of routing). In
release 1.1 every seed's closest path lay inside one parser, with 7.9 to 9.2 ns
of routing between the parts of a parser that the placer had laid far apart.
Those paths now start at flops of the side that uses them, and the parser's
compares of the shared UDP port and session prefix work on copies of its own,
which the release run of 6f10284 showed pulled 30 to 50 rows towards the
register file (seeds 1, 3 and 4). At 6bf95d3 seeds 2 and 3 reach 95.6 and 98.0
MHz on the packet buffer's block RAM read into its output register 80 to 90
columns away, and seed 4 95.0 MHz inside the release scheduler. Every seed keeps
5 % or more over 90 MHz, seed 1 by 0.07 MHz. ``tx_clk`` reaches 158.8 MHz or
more on every seed, with the transmit FIFO RAMs held near their pins.
