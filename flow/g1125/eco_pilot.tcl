# Pilot ECO settings of the 1.125 GHz grade

# Repair setup only through the ECO's cells
# The grade's base is closed near its margin, which the flow's estimated wires
# read 7 to 9 ps worse than sign-off, so a repair over the whole partition
# would buffer base nets against the ECO's cell budget.
set eco_setup_scope eco
