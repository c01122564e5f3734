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
of seed 2 of the full-size run at commit aa7daeb
(``runs/pnr-2026-12-22-aa7daeb.md``), and the tables are printed by
``scripts/floorplan.py placed.json --report report.json`` from that run's build
folder. Seed 2 is used because it was the lowest seed of release 1.1.

Placement of each unit
----------------------

.. image:: ../runs/pnr-aa7daeb-seed2.png

The picture shows seed 2 of the full-size run at commit aa7daeb, one colour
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
     - 1,222 to 1,272
     - X2 to X22 (MAC 1 to X62)
     - Y13 to Y92
     - Their receive pins and PCLKT inputs in banks 6 and 7
   * - Parsers 0 to 3
     - 7,925 to 8,192
     - X7 to X70
     - Y5 to Y92
     - Left half, each over 40 to 70 rows and across the others
   * - Lookup and SRAM I/O
     - 4,775
     - X55 to X76
     - Y2 to Y36
     - The SRAM pins in banks 0 and 1
   * - Tagger
     - 1,764
     - X50 to X91
     - Y6 to Y40
     - Between the parsers and the windows
   * - Windows and release scheduler
     - 14,118
     - X77 to X122
     - Y5 to Y85
     - Right, beside the worker side
   * - Packet buffer
     - 2,125
     - X49 to X102
     - Y24 to Y69
     - Centre, across the block RAM rows
   * - Framers 0 to 3
     - 972 to 1,535
     - X71 to X115
     - Y45 to Y90
     - Lower right, beside the worker MACs
   * - Worker MACs 0 to 3
     - 1,816 to 2,049
     - X81 to X124
     - Y17 to Y93
     - Their pins and PCLKT inputs in banks 2 and 3, and PLL B
   * - Register bus and statistics
     - 7,470
     - X6 to X106
     - Y28 to Y92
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

Seed 2 at commit aa7daeb. A logic cell is one LUT4 of a slice, so it compares with the LUT figures of the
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
     - 7,204
     - 5,722
     - 0
     - 8
     - 16,000
     - 16
   * - Outer-header parser and stripper (4)
     - 22,139
     - 10,124
     - 504
     - 4
     - 8,800
     - 4
   * - Session lookup, SECDED, SRAM controller
     - 2,926
     - 1,849
     - 36
     - 0
     - 4,500
     - 8
   * - Queue hash and sequence tagger
     - 1,412
     - 352
     - 128
     - 0
     - 2,500
     - 2
   * - Reorder windows and release scheduler
     - 10,743
     - 3,335
     - 256
     - 40
     - 7,500
     - 36
   * - Packet buffer and free list
     - 1,114
     - 941
     - 0
     - 70
     - 3,000
     - 64
   * - Worker-port framer (4)
     - 2,884
     - 1,700
     - 128
     - 12
     - 4,800
     - 8
   * - Register bus, statistics, error injector
     - 4,064
     - 4,055
     - 0
     - 3
     - 3,500
     - 8
   * - Clocks, resets, I/O and LEDs
     - 2,716
     - 132
     - 0
     - 0
     -
     -
   * - Total
     - 55,202
     - 28,210
     - 1,052
     - 137
     - 50,600
     - 146

The parsers take 2.5 times their estimate, because fragment reassembly, the
start-record FIFO and the store's write and fetch sides were not in it, and the
windows take 1.4 times theirs, because of the urgent FIFO and the free FIFO.
The MACs and the packet buffer take less than estimated. Nothing was padded or
cut to meet the estimate.

Against seed 1 of release 1.1 (64254fe) the four parsers grew by 144 logic
cells (21,995 to 22,139) and 203 flip-flops (9,921 to 10,124), most of them the
record FIFO flags, the registered cookie steps, the store side's copy of the
expiry requests and different packing. The access MACs' count of first words
written, its synchronizer and the core side's count take 48 flip-flops a port.
The whole design grew by 318 logic cells and 352 flip-flops.

Worst paths of each clock
-------------------------

Seed 2 at commit aa7daeb. Paths between clock domains are in the run records,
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
     - 96.1
     - 10.40
     - packet buffer
     - parser 3 store
   * - ``tx_clk``
     - 125
     - 175.3
     - 5.71
     - worker MAC 3
     - worker MAC 3
   * - ``access_rxc[0..3]``, lowest
     - 125
     - 148.8
     - 6.72
     - access MAC 1
     - access MAC 1
   * - ``worker_rxc[0..3]``, lowest
     - 125
     - 171.1
     - 5.85
     - worker MAC 2
     - worker MAC 2
   * - ``qspi_sck``
     - 50
     - 156.3
     - 6.40
     - register bus
     - QSPI pads
   * - ``osc_clk``
     - 25
     - 278.3
     - 3.59
     - reset logic
     - reset logic

The ``core_clk`` path that comes closest on seed 2 runs from the packet
buffer's write arbiter through ``write_ready`` into parser 3's store side. In
release 1.1 every seed's closest path lay inside one parser, with 7.9 to 9.2 ns
of routing between the parts of a parser that the placer had laid far apart:
from the reassembly table's expiry requests into the store side (seeds 2 and
4), from the header step into the cookie register (seed 3) and from a record
FIFO count into ``rx_ready`` (seed 1). Those paths now start at flops of the
side that uses them. At aa7daeb seed 1 reaches 98.6 MHz on a worker 3 framer
path, seed 3 99.8 MHz on a lookup path and seed 4 97.3 MHz on a path into
parser 3's reassembly events, so every seed keeps more than 5 % over 90 MHz.
``tx_clk`` reaches 153.0 MHz or more on every seed, with the transmit FIFO RAMs
held near their pins.
