# Partition settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_part_g1125.func.sdc

# Outline
# The grade fits the same footprint as the 1.0625 GHz grade, so the core is
# that grade's, not sized again from the netlist.
set fixed_core_size {131.004 76.68}
