# Top settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_g1125.func.sdc

# Outline
# The grade fits the same footprint as the 1.0625 GHz grade, so its columns
# beside the partition stack are that grade's, not sized again from the netlist.
set fixed_column_widths {25.38 14.04}

# Keep the port buffers through the setup repairs
# The tree stage's repair took out penable's only buffer, which sign-off fails.
set keep_port_buffers 1
