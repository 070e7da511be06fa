# Moves one copy b flop of the placed block to column 20 and runs the region script with
# free sites refused, so the copy can reach its box only by a swap with other logic.
for name, cell in ctx.cells:
    if "count_reg.copy_b" in str(name) and cell.type == "TRELLIS_FF":
        break
strength = cell.belStrength
ctx.unbindBel(cell.bel)
for bel in ctx.getBels():
    where = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) == "TRELLIS_FF" and where.x == 20 and ctx.checkBelAvail(bel):
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            break
        ctx.unbindBel(bel)
print(f"swap_only: {name} moved to {cell.bel}")

source = open("flow/regions.py").read()
exec(source.replace("if move_into(ctx, cell, lut,", "if False and move_into(ctx, cell, lut,"))
