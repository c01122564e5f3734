# nextpnr pre-place script with the placement regions of the card.
#
# The QSPI front end stays next to its pins in bank 8 (qspi_io and qspi_cs_n
# at X4 to X13 of row Y95), so that the paths from the qspi_io and qspi_cs_n
# pads into the front end stay short. Read data leaves I/O registers, which
# the region does not need to hold.
#
# The block RAM of each worker transmit FIFO stays within 48 columns and 20
# rows of its port's transmit pins on the right edge (X126), so that the RAM,
# and the transmitter that its data pulls, cannot be placed across the die.
# The transmit pins of worker ports 0 to 3 are at rows Y35 to Y41, Y17 to Y20,
# Y50 to Y56 and Y83 to Y86.
#
# The receive ring of each access parser and the block RAM of its port's receive
# FIFO stay in a band of columns X2 to X40 in the order of the access pins (port 1
# at the top, then 0, 2 and 3), each band holding one block RAM row (Y22, Y46,
# Y70 and Y82). Left to itself the placer spread one parser over up to 80 rows
# and laid the four parsers across each other. The two RAMs hold each parser
# near its MAC instead. Only the RAMs are held, because the strict legaliser of
# the static placer does not finish when thousands of cells are held in regions.
regions = [
    ("access_1", (2, 1, 40, 23), ("DP16KD",), ("core.access[1].parse.", "core.access[1].mac.fifo.")),
    ("access_0", (2, 24, 40, 47), ("DP16KD",), ("core.access[0].parse.", "core.access[0].mac.fifo.")),
    ("access_2", (2, 48, 40, 71), ("DP16KD",), ("core.access[2].parse.", "core.access[2].mac.fifo.")),
    ("access_3", (2, 72, 40, 94), ("DP16KD",), ("core.access[3].parse.", "core.access[3].mac.fifo.")),
    ("qspi_front", (2, 82, 22, 94), ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_SLICE"),
     ("core.registers.front.", "qspi_pad[")),
    ("worker_fifo_0", (78, 15, 125, 61), ("DP16KD",), ("core.worker[0].mac.fifo.",)),
    ("worker_fifo_1", (78, 0, 125, 40), ("DP16KD",), ("core.worker[1].mac.fifo.",)),
    ("worker_fifo_2", (78, 30, 125, 76), ("DP16KD",), ("core.worker[2].mac.fifo.",)),
    ("worker_fifo_3", (78, 63, 125, 95), ("DP16KD",), ("core.worker[3].mac.fifo.",)),
]
for region, (x0, y0, x1, y1), types, prefixes in regions:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefixes) and cell.type in types:
            ctx.constrainCellToRegion(name, region)
            count += 1
    print("regions: %s, %d cells constrained" % (region, count))
    if count == 0:
        raise RuntimeError("regions: no cell for region " + region)
