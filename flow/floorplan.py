# Floorplan, run by nextpnr-ecp5 --pre-place
# The receivers and the transmitter are held beside their banks (bank 6 on the left, bank 3 on the right, pins
# in rows 47 to 92), so that the full device cannot pull their 120 MHz and 100 MHz logic into the middle. The
# core is left free. Only logic cells are constrained; the pin cells already have their sites.

REGIONS = [
    # name, x0, y0, x1, y1, instance prefixes
    ("rx_left", 1, 40, 18, 94, ("rx[0].",)),
    ("rx_right", 108, 40, 125, 94, ("rx[1].",)),
    ("tx", 100, 40, 125, 94, ("framer.", "tx_timer.", "tx_pins.")),
]
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    if str(cell.type) not in LOGIC:
        continue
    for name, _, _, _, _, prefixes in REGIONS:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {name}")
