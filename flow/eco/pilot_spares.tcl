# Metal-only pilot ECO settings

# Spare cell types by class
# Only the logic classes take part in the mapping. Buffers and delay cells
# serve timing repair on the ECO's nets, and new flops take spare flops.
set spare_classes {
  nand_nor {NAND2x1 NOR2x1 NAND3x1 NOR3x1}
  aoi_oai  {AOI21x1 OAI21x1 AOI22x1 OAI22x1}
  xor_xnor {XOR2x1 XNOR2x1}
  inverter {INVx1}
  buffer   {BUFx2}
  delay    {HB1xp67}
  flop     {SDFHx1}
}
set spare_logic_classes {nand_nor aoi_oai xor_xnor inverter}

# Leave the XNOR2 spares out of the 1.0625 GHz grade's mapping
# The tie wire of three of its four runs through their pins in that grade's
# layout, so the ECO could take only one of them.
if {![info exists ::env(FLOW_GRADE)] || $::env(FLOW_GRADE) eq ""} {
  dict set spare_classes xor_xnor {XOR2x1}
}

# Period of the mapping onto spare types, in ps
# The clock is 888 ps, but the spares lie in clusters up to 60 um apart, the
# logic shared by the subcarriers sits in one of them, and the spares drive
# like the smallest cells. Built for 700 ps the logic took 126 spares, 10
# gates deep, and missed setup by 59 ps in the routed ECO; built for 550 ps it
# takes 133, fits each type of the pool, and met with +19.7 ps.
set spare_map_period 550

# Prefix of new nets
set eco_prefix pilot_

# Spares that the ECO may take, at most, buffers and delay cells included
set eco_spare_limit 150

# Cluster of a changed register, from its name
# Cluster K lies beside the slip-check registers of subcarrier K.
set spare_cluster_pattern {^g_refine\[(\d+)\]}

# Spares that the ECO leaves alone
# Taking spare_c0_OAI22x1_5 with the other two loads of its tie net cuts that
# net's M3 wire back to a line end within corner spacing of a held neighbour
# in the 1.0625 GHz grade, which the router may not move (record r32).
set eco_spares_held {spare_c0_OAI22x1_5}
