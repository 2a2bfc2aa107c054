# Partition settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_part_g1125.func.sdc

# Outline
# The grade fits the same footprint as the 1.0625 GHz grade, so the core is
# that grade's, not sized again from the netlist.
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
