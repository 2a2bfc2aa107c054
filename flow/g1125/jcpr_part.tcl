# Partition settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_part_g1125.func.sdc
