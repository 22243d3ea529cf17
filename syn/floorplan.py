# nextpnr-ecp5 --pre-place script. Chain A takes the left half of the die and chain B the right,
# so each engine uses the multipliers and block RAM of its own half. Each link sits beside its
# bank (receive pairs on rows 38 to 44, transmit pairs on rows 71 to 74 of the left and right
# edges) and the register bus at the bottom centre, and the chains keep out of those boxes.
# Tile columns run from 0 (left edge) to 126, rows from 0 (top) to 95.

boxes = {
    "rx_a": ("u_rx_a.", (1, 28, 12, 56)),
    "tx_a": ("u_tx_a.", (1, 62, 10, 84)),
    "rx_b": ("u_rx_b.", (114, 28, 125, 56)),
    "tx_b": ("u_tx_b.", (116, 62, 125, 84)),
    "ctrl": ("u_ctrl.", (50, 74, 76, 93)),
}
halves = {
    "chain_a": ("u_chain_a.", (2, 2, 62, 93)),
    "chain_b": ("u_chain_b.", (64, 2, 124, 93)),
}


def inside(rect, x, y):
    x0, y0, x1, y1 = rect
    return x0 <= x <= x1 and y0 <= y <= y1


for name, (_, rect) in boxes.items():
    ctx.createRectangularRegion(name, *rect)

# a chain region is its half without the boxes, built bel by bel
for name, (_, rect) in halves.items():
    x0, y0, _, _ = rect
    ctx.createRectangularRegion(name, x0, y0, x0, y0)
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if any(inside(rect, loc.x, loc.y) for _, rect in boxes.values()):
        continue
    for name, (_, rect) in halves.items():
        if inside(rect, loc.x, loc.y):
            ctx.addBelToRegion(name, bel)

# Only slice logic is boxed, because a link's I/O, edge clock and FIFO block RAM cells have
# fixed or distant sites.
slice_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
regions = {**boxes, **halves}
counts = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    for name, (prefix, _) in regions.items():
        if cell_name.startswith(prefix) and (name in halves or str(cell.type) in slice_types):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {name}")
