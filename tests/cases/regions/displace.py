# Moves one copy b flop of the placed block to column 20, then runs the region script,
# which must put it into its box before routing.
for name, cell in ctx.cells:
    if str(name).startswith("count_reg.copy_b") and cell.type == "TRELLIS_FF":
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
print(f"displace: {name} moved to {cell.bel}")

exec(open("flow/regions.py").read())
