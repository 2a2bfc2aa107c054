# Top clock tree settings of the 1.125 GHz grade

# Repair hold on the extracted routes only
# On the global routes the clock wires at the west port registers read tens
# of ps off their extracted value, and the hold cells added there left a west
# input at +32 ps of hold and -12 ps of setup in sign-off. With 19 ps less
# inside the block than in the other grade, the west inputs cannot pay for
# that, so hold is repaired once, in the hold stage on the detailed routes.
set hold_repair_at_global_route 0
