# Partition settings

set top_module jcpr_part
set netlist $::env(NETLIST)
set sdc_file $project_dir/constraints/jcpr_part.func.sdc

# Memories
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_32x46.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set memory_libs [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_128x64.lib]
set macro_libs [dict create slow $memory_libs fast $memory_libs typical $memory_libs]

# Floorplan
set utilization 0.50
set max_aspect 2.0
set min_core_height 74.0
# Growth from the scan netlist to the placed cells and taps, as measured on the
# placed partition (3,879.8 um2 of scan cells gave 4,027.6 um2)
set placement_growth 1.04
set core_margin 1.08
set spine_fraction 0.40
set macro_halo 1.0
set macro_pin_halo 2.0

# Core
# Both speed grades keep the core that the first layout sized from its
# netlist, so they share one outline, pins and bumps.
set fixed_core_size {131.004 76.68}

# Spare cells
# Each subcarrier's refinement gets a cluster of spares beside its slip-check
# registers, for a later change in metal only. The counts are per cluster,
# and every cluster also buffers both part_index bits. Each class holds at
# least twice what the pilot change takes once mapped onto these types (make
# grade-spare-map), and each type is dealt so that every cluster can hold its
# share of the change: a pool with one NAND3 and two OAI22 a cluster sent the
# pilot's paths from cluster to cluster and missed setup by 23 ps.
set spare_pool {
  SDFHx1     8
  INVx1     18
  BUFx2      4
  HB1xp67    6
  NAND2x1    6
  NOR2x1     8
  NAND3x1    2
  NOR3x1     2
  AOI21x1    5
  OAI21x1    8
  AOI22x1    3
  OAI22x1    6
  XOR2x1     2
  XNOR2x1    1
}

# Registers west of the spine that the pilot change reads
# The pilot tracker takes the strobe entering R4 and the partition's reset,
# whose registers lie west of the memory spine, so each taps into every
# cluster through a spare buffer.
set spare_taps {refine_strobe[3]$_SDFF_PP0_ reset_n$_DFF_P_}

# Routing
set min_signal_layer M2
set max_signal_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60

# Path classes of the placement report, the first match on a path's start or end
set path_classes {
  memories {*u_macro/*}
  search_lanes {*u_lane.*}
  refinement {*u_refine.*}
  symbol_bus {sym_in* sym_p* *u_symbol_delay.*}
  metric_alignment {*u_align.* *metric*}
  ports {*_in* *_out*}
}

# Scan chains by clock, each named by its scan_in and scan_out bit
set scan_chains {clk {0 1 2 3}}

# Hold repair on the detailed routes, in ps
set routed_hold_margin 5
set routed_hold_setup_margin 10
