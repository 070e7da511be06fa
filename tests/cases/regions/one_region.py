# Bad floorplan: every flop of the block in the first region.
ctx.createRectangularRegion("one_region", 2, 2, 40, 93)
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "one_region")
