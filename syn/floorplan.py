# nextpnr-ecp5 --pre-place script. The static placer spreads the logic before it snaps block RAMs
# and multipliers to their rows, so every hard block of the chains is fixed to a site here and each
# lane's logic gathers around its own. The lanes get no boxes, because with a box per lane the
# placer's analytic step failed to converge or its strict legalisation stalled.
LANES_AT_CENTRE = True

chains = {"a": (2, 63), "b": (64, 124)}
# The receive gearbox capture registers sit beside their pins, so the long wire to the link logic
# starts at a flop. The link FIFOs' block RAMs are held to the bottom rows of their own carrier's
# half, where the chains leave sites free: left alone, a receive FIFO landed in the other half,
# 50 columns from the covariance stage that reads it, and fixing it to a site beside that stage
# made router1 stall on most seeds.
regions = {
    "chain_a": ("u_chain_a.", 2, 2, 63, 93),
    "chain_b": ("u_chain_b.", 64, 2, 124, 93),
    "rx_a_capture": ("u_rx_a.u_ddr.capture", 1, 34, 4, 42),
    "rx_b_capture": ("u_rx_b.u_ddr.capture", 122, 34, 125, 42),
    "rx_a_fifo": ("u_rx_a.u_fifo.u_fifo.memory", 2, 76, 63, 93),
    "rx_b_fifo": ("u_rx_b.u_fifo.u_fifo.memory", 64, 76, 124, 93),
    "tx_a_fifo": ("u_tx_a.u_fifo.u_fifo.memory", 2, 76, 63, 93),
    "tx_b_fifo": ("u_tx_b.u_fifo.u_fifo.memory", 64, 76, 124, 93),
}

# multiplier row and block RAM row of each band
bands = [(10, 22), (34, 46), (58, 70)]

# unit, anchor row, in order of choice
units = [
    ("u_leaf.", 16),
    ("u_wprod.", 64),
    ("u_cov.", 40),
    ("u_engine.u_copy.", 70),
    ("u_engine.", 40),
]

hard_blocks = ("DP16KD", "MULT18X18D")

sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in hard_blocks:
        loc = ctx.getBelLocation(bel)
        sites.setdefault((kind, loc.y), []).append((loc.x, bel))

cell_kinds = []
for cell_name, cell in ctx.cells:
    cell_kinds.append((cell_name, str(cell.type)))

fixed = {}


def fix(names, chosen):
    if len(chosen) < len(names):
        raise RuntimeError(f"floorplan: {len(names)} cells, {len(chosen)} sites, first {names[0]}")
    for name, (x, bel) in zip(names, chosen):
        fixed[name] = bel


for chain, (low, high) in chains.items():
    lanes_low = (chain == "a") != LANES_AT_CENTRE
    lane_blocks = {}
    prefix = f"u_chain_{chain}.u_engine.g_lane["
    for cell_name, kind in cell_kinds:
        if cell_name.startswith(prefix) and kind in hard_blocks:
            lane = int(cell_name[len(prefix):].split("]")[0])
            lane_blocks.setdefault(lane, {"DP16KD": [], "MULT18X18D": []})[kind].append(cell_name)

    # lane grid, lane m in band m % 3 so that the lanes of a band share a group bus
    used = []
    for band, (mult_row, ram_row) in enumerate(bands):
        rams = sorted((s for s in sites[("DP16KD", ram_row)] if low <= s[0] <= high), reverse=not lanes_low)
        mults = [s for s in sites[("MULT18X18D", mult_row)] if low <= s[0] <= high]
        for lane in sorted(m for m in lane_blocks if m % 3 == band):
            names = sorted(lane_blocks[lane]["DP16KD"])
            chosen, rams = rams[:len(names)], rams[len(names):]
            fix(names, chosen)
            centre = sum(x for x, _ in chosen) / max(1, len(chosen))
            names = sorted(lane_blocks[lane]["MULT18X18D"])
            nearest = sorted(mults, key=lambda s: (abs(s[0] - centre), s[0]))[:len(names)]
            mults = [s for s in mults if s not in nearest]
            fix(names, sorted(nearest))
            used += chosen + nearest

    # the other units, around the middle of the columns the grid leaves free
    if lanes_low:
        anchor = (max(x for x, _ in used) + 2 + high) / 2
    else:
        anchor = (low + min(x for x, _ in used) - 2) / 2
    taken = set(fixed.values())
    for unit, row in units:
        prefix = f"u_chain_{chain}.{unit}"
        for kind in ("MULT18X18D", "DP16KD"):
            names = sorted(n for n, k in cell_kinds if n.startswith(prefix) and k == kind and n not in fixed)
            free = sorted((abs(x - anchor) + abs(y - row), x, y, bel) for (k, y), row_sites in sites.items()
                          if k == kind for x, bel in row_sites if low <= x <= high and bel not in taken)
            fix(names, [(x, bel) for _, x, _, bel in free])
            taken.update(fixed[n] for n in names)

    # capture crossing of this chain, on the free sites nearest the chain's outer strip
    # The block RAMs are nearly all taken, and the analytic step does not converge while a few
    # free ones compete for the last sites, so these are fixed as well. Only the bottom rows have
    # sites left, which the link FIFOs' boxes share.
    index = "ab".index(chain)
    names = sorted(n for n, k in cell_kinds if n.startswith(f"u_capture.g_chain[{index}].") and k == "DP16KD")
    taken = set(fixed.values())
    free = sorted((abs(x - anchor), x, y, bel) for (k, y), row_sites in sites.items()
                  if k == "DP16KD" for x, bel in row_sites if low <= x <= high and bel not in taken)
    fix(names, [(x, bel) for _, x, _, bel in free])
    print(f"floorplan: chain {chain} capture block RAMs at " + ", ".join(f"X{x}/Y{y}" for _, x, y, _ in free[:len(names)])
          + f", {len(free) - len(names)} sites left in the half")

for cell_name, bel in fixed.items():
    ctx.cells[cell_name].setAttr("BEL", bel)
print(f"floorplan: {len(fixed)} block RAMs and multipliers fixed")

for name, (_, x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    for name, (prefix, *_) in regions.items():
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {name}")
