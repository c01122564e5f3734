# nextpnr pre-place script: keeps the QSPI front end next to its pins in bank 8
# (qspi_io and qspi_cs_n at X4 to X13 of row Y95), so that the paths from the
# qspi_io and qspi_cs_n pads into the front end stay short. Read data leaves
# I/O registers, which the region does not need to hold.
ctx.createRectangularRegion("qspi_front", 2, 82, 22, 94)
count = 0
for name, cell in ctx.cells:
    if name.startswith("core.registers.front.") or name.startswith("qspi_pad["):
        if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_SLICE"):
            ctx.constrainCellToRegion(name, "qspi_front")
            count += 1
print("qspi_region: %d cells constrained" % count)
