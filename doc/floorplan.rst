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
of the full-size run of the release named in the README's status, and the
tables are printed by ``scripts/floorplan.py placed.json --report report.json``
from that run's build folder.

Placement of each unit
----------------------

.. image:: ../runs/pnr-e468c99-seed1.png

The picture shows seed 1 of the full-size run at commit e468c99, one colour
per unit, block RAMs darker. Columns and rows give the range that holds the
central 90 % of a block's cells.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 16 36

   * - Block
     - Cells
     - Columns
     - Rows
     - Placed against
   * - Access MACs 0 to 3
     - 1,102 to 1,227
     - X2 to X35 (MAC 2 to X96)
     - Y6 to Y89
     - Their receive pins and PCLKT inputs in banks 6 and 7
   * - Parsers 0 to 3
     - 6,958 to 8,137
     - X3 to X74
     - Y13 to Y91
     - Left half, one quadrant each beside its MAC
   * - Lookup and SRAM I/O
     - 5,013
     - X35 to X78
     - Y2 to Y21
     - The SRAM pins in banks 0 and 1
   * - Tagger
     - 1,712
     - X44 to X88
     - Y29 to Y76
     - Between the parsers and the windows
   * - Windows and release scheduler
     - 14,011
     - X73 to X123
     - Y21 to Y84
     - Right, beside the worker side
   * - Packet buffer
     - 2,069
     - X34 to X93
     - Y22 to Y52
     - Centre, across the block RAM rows
   * - Framers 0 to 3
     - 955 to 1,253
     - X64 to X116
     - Y7 to Y66
     - Upper right, beside the worker MACs
   * - Worker MACs 0 to 3
     - 2,026 to 2,171
     - X80 to X124
     - Y4 to Y92
     - Their pins and PCLKT inputs in banks 2 and 3, and PLL B
   * - Register bus and statistics
     - 7,662
     - X17 to X97
     - Y13 to Y92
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

No other region or placement constraint is used. A region that held the whole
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

Seed 1 of release 1.1, commit 64254fe. A logic cell is one LUT4 of a slice, so it compares with the LUT figures of the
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
     - 7,396
     - 5,615
     - 0
     - 8
     - 16,000
     - 16
   * - Outer-header parser and stripper (4)
     - 21,995
     - 9,921
     - 504
     - 4
     - 8,800
     - 4
   * - Session lookup, SECDED, SRAM controller
     - 3,176
     - 1,993
     - 36
     - 0
     - 4,500
     - 8
   * - Queue hash and sequence tagger
     - 1,397
     - 355
     - 128
     - 0
     - 2,500
     - 2
   * - Reorder windows and release scheduler
     - 10,693
     - 3,378
     - 256
     - 40
     - 7,500
     - 36
   * - Packet buffer and free list
     - 947
     - 896
     - 0
     - 70
     - 3,000
     - 64
   * - Worker-port framer (4)
     - 2,833
     - 1,653
     - 128
     - 12
     - 4,800
     - 8
   * - Register bus, statistics, error injector
     - 3,761
     - 3,915
     - 0
     - 3
     - 3,500
     - 8
   * - Clocks, resets, I/O and LEDs
     - 2,686
     - 132
     - 0
     - 0
     -
     -
   * - Total
     - 54,884
     - 27,858
     - 1,052
     - 137
     - 50,600
     - 146

The parsers take 2.5 times their estimate, because fragment reassembly, the
start-record FIFO and the store's write and fetch sides were not in it, and the
windows take 1.4 times theirs, because of the urgent FIFO and the free FIFO.
The MACs and the packet buffer take less than estimated. Nothing was padded or
cut to meet the estimate.

Against release 1.0 (seed 1 of e468c99) L2TPv3 over IP grew the four parsers
by 863 logic cells (21,132 to 21,995), 1,509 flip-flops (8,412 to 9,921) and
96 distributed RAM cells (408 to 504): the protocol 115 header path, the
cookie and key registers of the 96-bit key, the staged start-record head and
the records pushed a cycle after the decision. The MACs gained 188 logic cells
(the transmit FIFOs' fixed-latency read side), the register bus lost 133, and
the other units moved by less than 130 cells each.
The whole design grew by 812 logic cells and 1,401 flip-flops.

Worst paths of each clock
-------------------------

Seed 1 of release 1.1, commit 64254fe. Paths between clock domains are in the run records,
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
     - 102.4
     - 9.76
     - parser 1 store
     - parser 1 fill
   * - ``tx_clk``
     - 125
     - 178.7
     - 5.60
     - worker MAC 3
     - worker MAC 3
   * - ``access_rxc[0..3]``, lowest
     - 125
     - 153.6
     - 6.51
     - access MAC 0
     - access MAC 0
   * - ``worker_rxc[0..3]``, lowest
     - 125
     - 156.4
     - 6.39
     - worker MAC 1
     - worker MAC 1
   * - ``qspi_sck``
     - 50
     - 171.9
     - 5.82
     - register bus
     - QSPI pads
   * - ``osc_clk``
     - 25
     - 310.8
     - 3.22
     - reset logic
     - reset logic

The ``core_clk`` path that comes closest on seed 1 runs inside parser 1,
from the store's header-end register to the fill count of the word being
packed, 1.84 ns of logic and 7.93 ns of routing. On every seed of release 1.1
the closest ``core_clk`` path lies inside one parser and is routing-bound: on
seed 2 (90.8 MHz, 0.9 % of margin) and seed 4 (94.3 MHz) from parser 0's
reassembly expiry into its store, 9.18 and 8.77 ns of routing, and on seed 3
(93.3 MHz) from parser 3's fragment flag into the reset of its cookie
register. ``tx_clk`` reaches 171.8 MHz or more on every seed, with the
transmit FIFO RAMs held near their pins.
