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

# Histogram block RAMs
# Left to the placer, each bank's nine block RAMs landed up to 90 columns apart, so its write data and the sweep
# outputs crossed the die. Here the sweep RAM of every tile column sits in partition-column order along one
# block-RAM row per tile row (banks 0 to 3 on row 22, banks 4 to 7 on row 46), so the two banks that share a
# partition column are one above the other, and each bank's fill RAM sits in the middle of its own columns.
import re

with open("rtl/tpg_geometry_pkg.sv") as geometry:
    origins = re.search(r"TILE_COL0 \[8\] = '\{([0-9, ]+)\}", geometry.read())
if not origins:
    raise RuntimeError("floorplan: no tile origins in rtl/tpg_geometry_pkg.sv")
tile_col0 = [int(value) for value in origins.group(1).split(",")]

EBR_ROWS = (22, 46)
sites = {row: [] for row in EBR_ROWS}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD" and ctx.getBelLocation(bel).y in sites:
        sites[ctx.getBelLocation(bel).y].append(ctx.getBelLocation(bel).x)
for row in EBR_ROWS:
    sites[row].sort()

placed = 0
for tile_row, row in enumerate(EBR_ROWS):
    rams = []
    for bank in range(4 * tile_row, 4 * tile_row + 4):
        prefix = f"core.histogram.bank[{bank}].bank."
        rams.append((tile_col0[bank] + 3.5, bank, prefix + "fill_memory.0.0"))
        for group in range(8):
            rams.append((tile_col0[bank] + group, bank, prefix + f"group[{group}].memory.0.0"))
    rams.sort()
    row_sites = sites[row]
    for index, (_, _, cell_name) in enumerate(rams):
        x = row_sites[round(index * (len(row_sites) - 1) / (len(rams) - 1))]
        if cell_name not in ctx.cells:
            raise RuntimeError(f"floorplan: no block RAM {cell_name}")
        region = f"ebr_{row}_{x}"
        ctx.createRectangularRegion(region, x, row, x, row)
        ctx.constrainCellToRegion(cell_name, region)
        placed += 1
print(f"floorplan: {placed} histogram block RAMs in rows {EBR_ROWS}")
