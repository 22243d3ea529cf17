# nextpnr-ecp5 --pre-place script: chain A on the left half of the die, chain B on the right,
# so each engine takes the multipliers and block RAM of its own half and the two do not
# interleave at the centre. Links, clocking and the register bus are left free: boxes for the
# links beside their banks and for the register bus kept the static placer's legalisation of
# macros from finishing (stopped after 25 minutes).
regions = {
    "chain_a": ("u_chain_a.", 2, 2, 62, 93),
    "chain_b": ("u_chain_b.", 64, 2, 124, 93),
}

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
