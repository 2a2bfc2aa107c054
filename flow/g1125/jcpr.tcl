# Top settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_g1125.func.sdc

# Keep the port buffers through the setup repairs
# The tree stage's repair took out penable's only buffer, which sign-off fails.
set keep_port_buffers 1
