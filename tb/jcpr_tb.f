rtl/jcpr_pkg.sv
rtl/jcpr.sv
rtl/jcpr_apb_slave.sv
rtl/jcpr_clock_gate.sv
rtl/jcpr_core_reset.sv
rtl/jcpr_estimate_delay.sv
rtl/jcpr_estimate_out.sv
rtl/jcpr_joint_sum.sv
rtl/jcpr_metric_align.sv
rtl/jcpr_min_search.sv
rtl/jcpr_part.sv
rtl/jcpr_ram_128x64.sv
rtl/jcpr_ram_32x46.sv
rtl/jcpr_ram_64x64.sv
rtl/jcpr_refine.sv
rtl/jcpr_regfile.sv
rtl/jcpr_reset_sync.sv
rtl/jcpr_search_lane.sv
rtl/jcpr_symbol_delay.sv
rtl/jcpr_sync.sv
rtl/jcpr_unwrap.sv
rtl/jcpr_valid_delay.sv
rtl/jcpr_window.sv
models/ICGx1_ASAP7_75t_R.v
models/fakeregfile_128x64.v
models/fakeregfile_32x46.v
models/fakeregfile_64x64.v
tb/jcpr_model_part.sv
tb/jcpr_model.sv
tb/jcpr_random.sv
tb/jcpr_tb.sv
