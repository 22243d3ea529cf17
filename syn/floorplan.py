# nextpnr-ecp5 --pre-place script: chain A on the left half of the die, chain B on the right,
# so each engine takes the multipliers and block RAM of its own half and the two do not
# interleave at the centre. The receive links' gearbox capture registers sit beside their pins
# (rx_a at X0/Y38, rx_b at X126/Y38), so the long wire to the link logic starts at a flop.
# The rest of the links, clocking and the register bus are left free: boxes for whole links
# beside their banks and for the register bus kept the static placer's legalisation of macros
# from finishing when the flip-flops filled 88% of the device.
regions = {
    "chain_a": ("u_chain_a.", 2, 2, 62, 93),
    "chain_b": ("u_chain_b.", 64, 2, 124, 93),
    "rx_a_capture": ("u_rx_a.u_ddr.capture", 1, 34, 4, 42),
    "rx_b_capture": ("u_rx_b.u_ddr.capture", 122, 34, 125, 42),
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
