# Partition settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_part_g1125.func.sdc

# Keep the spare taps on their registers' nets
set keep_tap_nets 1

# Hold the slip-check registers with their pool
set hold_cluster_registers 1
