# Partition settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_part_g1125.func.sdc

# Keep the spare taps on their registers' nets
set keep_tap_nets 1

# Hold the slip-check registers with their pool
set hold_cluster_registers 1

# Hold margin on the routed wires
# The slew repair after the hold repair sped a hold cell on an alignment
# memory's input and left 6.0 ps in the flow, which sign-off and the flat
# check read as 4.7 ps at the fast corner, under the 5 ps kept.
set routed_hold_margin 7
