# Final netlists of a hand-off

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout $::env(LAYOUT)

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $layout

# Find the physical-only masters
# Fill, decaps and taps are the kit's spacer and well-tap classes.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
set removed 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] in $physical_only} {
    incr removed
  }
}
if {$removed == 0} {
  puts "handoff netlists: no physical-only cell in $layout"
  exit 1
}

# Write both netlists
# The netlist with physical-only cells carries the supply pins, which are the
# only connections that fill, decaps and taps have.
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
write_verilog -remove_cells $physical_only $::env(NETLIST)
set total [llength [[ord::get_db_block] getInsts]]
puts "handoff netlists: $::env(NETLIST) with [expr {$total - $removed}] cells, $::env(PHYSICAL_NETLIST) with $total ($removed physical-only)"
