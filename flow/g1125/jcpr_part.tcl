# Partition settings of the 1.125 GHz grade

set sdc_file $project_dir/constraints/jcpr_part_g1125.func.sdc

# Outline
# The grade fits the same footprint as the 1.0625 GHz grade, so the core is
# that grade's, not sized again from the netlist.
set fixed_core_size {131.004 76.68}

# Spare cells
# Each subcarrier's refinement gets a cluster of spares beside its slip-check
# registers, for a later change in metal only. The counts are per cluster,
# and every cluster also buffers both part_index bits.
set spare_pool {
  SDFHx1     8
  INVx1     16
  BUFx2      4
  HB1xp67    6
  NAND2x1    8
  NOR2x1     9
  NAND3x1    1
  NOR3x1     1
  AOI21x1   15
  OAI21x1    4
  AOI22x1    2
  OAI22x1    1
  XOR2x1     1
  XNOR2x1    1
}
