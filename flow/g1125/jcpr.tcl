# Top settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_g1125.func.sdc

# Keep the port buffers through the setup repairs
# The tree stage's repair took out penable's only buffer, which sign-off fails.
set keep_port_buffers 1

# More hold on the west inputs in the routed repair
# The flow's extraction reads the paths from the equalizer's inputs to their
# port registers about 4 ps slower at FF than sign-off's, which left them at
# +5.0 ps there, so their repair aims 5 ps higher.
set hold_input_pad {{eq_sym[*] eq_valid eq_strobe} 5}
