# Floorplan, run by nextpnr-ecp5 --pre-place
# The receivers and the transmitter are held beside their banks (bank 6 on the left, bank 3 on the right, pins
# in rows 47 to 92), so that the full device cannot pull their 120 MHz and 100 MHz logic into the middle. The
# core is left free. Only logic cells are constrained; the pin cells already have their sites.

REGIONS = [
    # name, x0, y0, x1, y1, instance prefixes
    # Each domain's reset flip-flop goes with its logic. Left free, the placer put the rx and core resets beside
    # the PLLs at the top edge, and their paths to the slot buffers and the spies were the worst of their clocks.
    ("rx_left", 1, 40, 18, 94, ("rx[0].", "clocks.rx_left_domain.")),
    ("rx_right", 108, 40, 125, 94, ("rx[1].", "clocks.rx_right_domain.")),
    # Only the read register of the output slot buffer is tx logic. The core's write logic keeps the buffer's
    # port names after flattening (output_slots.write_data), so the prefix must not take the whole buffer.
    ("tx", 100, 40, 125, 94, ("framer.", "output_slots.read_data", "tx_timer.", "tx_pins.", "clocks.tx_domain.")),
    # The select between slot data and playback sits in each slot reader, after the register of the slot word,
    # and the spy's core side takes registered copies of the read, so neither needs a region.
    ("core_reset", 54, 40, 72, 60, ("clocks.core_domain.",)),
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

# Core layout
# The cluster unit takes the upper third with the multiplier rows 10 and 34, the lanes take the middle with
# row 58, and the histogram takes the lower third with block-RAM rows 70 and 82, so no two of the three large
# units share a block-RAM or multiplier row. Left to the placer, a slot's four multipliers landed up to 80
# columns and two rows apart, and a bank's nine block RAMs up to 90 columns apart.
import re

with open("rtl/tpg_geometry_pkg.sv") as geometry:
    origins = re.search(r"TILE_COL0 \[8\] = '\{([0-9, ]+)\}", geometry.read())
if not origins:
    raise RuntimeError("floorplan: no tile origins in rtl/tpg_geometry_pkg.sv")
tile_col0 = [int(value) for value in origins.group(1).split(",")]

# Histogram block RAMs
# The sweep RAM of every tile column sits in partition-column order along one block-RAM row per tile row, so
# the two banks that share a partition column are one above the other, and each bank's fill RAM sits in the
# middle of its own columns. Both rows stop short of the receiver regions.
EBR_ROWS = (70, 82)
EBR_COLUMNS = (19, 107)
sites = {row: [] for row in EBR_ROWS}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) == "DP16KD" and loc.y in sites and EBR_COLUMNS[0] <= loc.x <= EBR_COLUMNS[1]:
        sites[loc.y].append(loc.x)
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
    if len(row_sites) < len(rams):
        raise RuntimeError(f"floorplan: {len(row_sites)} block-RAM sites in row {row} for {len(rams)} RAMs")
    for index, (_, _, cell_name) in enumerate(rams):
        x = row_sites[round(index * (len(row_sites) - 1) / (len(rams) - 1))]
        if cell_name not in ctx.cells:
            raise RuntimeError(f"floorplan: no block RAM {cell_name}")
        region = f"ebr_{row}_{x}"
        ctx.createRectangularRegion(region, x, row, x, row)
        ctx.constrainCellToRegion(cell_name, region)
        placed += 1
print(f"floorplan: {placed} histogram block RAMs in rows {EBR_ROWS}")

# Multipliers
# A DSP block holds four MULT18X18D, at x, x+1, x+4 and x+5 of its row. Every cluster slot and every decoder
# gets a block of its own. The cells are bound to their sites, because single-site regions left the static
# placer with an overlap it never cleared.
DSP_BLOCKS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
DSP_PLAN = [(10, block, [f"core.cluster.slot[{block}]."]) for block in range(12)]
DSP_PLAN += [(34, 3 + index, [f"core.cluster.slot[{slot}]."]) for index, slot in enumerate(range(12, 16))]
DSP_PLAN += [
    (34, 7, ["core.cluster.finalizer."]),
    (34, 8, [f"core.cluster.lane[{lane}]." for lane in range(4)]),
    (34, 9, [f"core.cluster.lane[{lane}]." for lane in range(4, 8)]),
]
DSP_PLAN += [(58, 2 + lane, [f"core.lanes[{lane}].decode."]) for lane in range(8)]

mult_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "MULT18X18D":
        loc = ctx.getBelLocation(bel)
        mult_sites[(loc.x, loc.y)] = str(bel)

multipliers = []
for cell_name, cell in ctx.cells:
    if str(cell.type) == "MULT18X18D":
        multipliers.append(cell_name)

bound = 0
for row, block, prefixes in DSP_PLAN:
    names = sorted(name for name in multipliers if name.startswith(tuple(prefixes)))
    if not names or len(names) > 4:
        raise RuntimeError(f"floorplan: {len(names)} multipliers under {prefixes[0]} for one block")
    for cell_name, offset in zip(names, (0, 1, 4, 5)):
        ctx.cells[cell_name].setAttr("BEL", mult_sites[(DSP_BLOCKS[block] + offset, row)])
        bound += 1
if bound != len(multipliers):
    raise RuntimeError(f"floorplan: {bound} of {len(multipliers)} multipliers bound")
print(f"floorplan: {bound} multipliers in {len(DSP_PLAN)} blocks")

# Output slot buffer
# Its four block RAMs are read at 100 MHz by the framer, so they sit on row 46 inside the tx region. Left to
# the placer, one of them landed 50 columns away from the framer.
tx_sites = []
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) == "DP16KD" and loc.y == 46 and 100 <= loc.x <= 125:
        tx_sites.append((abs(loc.x - 116), loc.x, str(bel)))
tx_sites.sort()

output_rams = []
for cell_name, cell in ctx.cells:
    if str(cell.type) == "DP16KD" and cell_name.startswith("output_slots."):
        output_rams.append(cell_name)
if not output_rams or len(output_rams) > len(tx_sites):
    raise RuntimeError(f"floorplan: {len(output_rams)} output slot RAMs for {len(tx_sites)} sites in the tx region")
chosen = sorted(tx_sites[:len(output_rams)], key=lambda site: site[1])
for cell_name, (_, _, site) in zip(sorted(output_rams), chosen):
    ctx.cells[cell_name].setAttr("BEL", site)
print(f"floorplan: {len(output_rams)} output slot RAMs in the tx region")

# Input slot buffers
# Each is written at the rx word rate by its side, so the four block RAMs of a side sit on row 70 at the inner
# edge of its receiver region. Left free, two of them landed on the far side of the die.
INPUT_ROW = 70
left_sites, right_sites = [], []
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) == "DP16KD" and loc.y == INPUT_ROW:
        if loc.x < EBR_COLUMNS[0]:
            left_sites.append((-loc.x, str(bel)))
        elif loc.x > EBR_COLUMNS[1]:
            right_sites.append((loc.x, str(bel)))
left_sites.sort()
right_sites.sort()

input_bound = 0
for module in range(8):
    cell_name = f"input_slots[{module}].slots.memory.0.0"
    if cell_name not in ctx.cells:
        raise RuntimeError(f"floorplan: no block RAM {cell_name}")
    sites = left_sites if module < 4 else right_sites
    if len(sites) < 4:
        raise RuntimeError(f"floorplan: {len(sites)} block-RAM sites on row {INPUT_ROW} beside a receiver region")
    ctx.cells[cell_name].setAttr("BEL", sites[module % 4][1])
    input_bound += 1
print(f"floorplan: {input_bound} input slot RAMs beside the receiver regions")

# Input spy block RAMs
# Block-RAM rows 70 and 82 are full and row 46 nearly so, and a router2 congestion map of a placement of 91483f0
# put the most overused wires along rows 46 and 70 and inside the receiver regions, where the placer had put the
# input spy's block RAMs, with the two halves of one bank up to 92 columns apart. Row 22 held five block RAMs.
# The spy's banks go to row 22, each bank's two halves side by side, the banks of modules 0 to 3 (main banks 0
# to 3 and shared bank 8) with the valid bits from the left edge and those of modules 4 to 7 (main banks 4 to 7
# and shared bank 9) from the right edge, above their side's slot buffers.
SPY_ROW = 22
spy_bels = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) == "DP16KD" and loc.y == SPY_ROW:
        spy_bels[loc.x] = str(bel)
spy_sites = sorted(spy_bels)
left_spy = [f"spy.spy_input.banks[{bank}].memory.0.{half}" for bank in (0, 1, 2, 3, 8) for half in (0, 1)]
left_spy.append("spy.spy_input.valid_memory.0.0")
right_spy = [f"spy.spy_input.banks[{bank}].memory.0.{half}" for bank in (4, 5, 6, 7, 9) for half in (0, 1)]
if len(spy_sites) < len(left_spy) + len(right_spy):
    raise RuntimeError(f"floorplan: {len(spy_sites)} block-RAM sites on row {SPY_ROW} for the input spy")
spy_bound = 0
for cell_name, x in list(zip(left_spy, spy_sites)) + list(zip(right_spy, reversed(spy_sites))):
    if cell_name not in ctx.cells:
        raise RuntimeError(f"floorplan: no block RAM {cell_name}")
    ctx.cells[cell_name].setAttr("BEL", spy_bels[x])
    spy_bound += 1
unbound = []
for cell_name, cell in ctx.cells:
    if str(cell.type) == "DP16KD" and cell_name.startswith("spy.spy_input.") and cell_name not in left_spy + right_spy:
        unbound.append(cell_name)
if unbound:
    raise RuntimeError(f"floorplan: input spy block RAMs without a site: {unbound}")
print(f"floorplan: {spy_bound} input spy block RAMs on row {SPY_ROW}")
