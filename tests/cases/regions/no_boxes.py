# Bad floorplan: placement only, no box is built before routing, so copies lie where the placer
# left them.
print("no_boxes: copies left where placement put them")
