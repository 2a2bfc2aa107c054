# Store restart of the follow ECO

# Build for area
# No path is constrained here. The logic puts one simple gate between each
# store's existing data input and its flop, and the layout times that gate in
# place, where the ECO's own repair can size it.
