# Scan flop swap stage

source [file dirname [info script]]/common.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flops_per_tie 16

# Swap flops
# Each flop is rebuilt from its scan twin under the same name, with CLK, D and
# QN on their old nets and SE on scan_en. The chains are stitched after global
# placement, so SI is tied low until then, one tie cell for every few flops.
set swapped 0
set kept {}
set tie_net ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  if {$swapped % $flops_per_tie == 0} {
    set tie_name scan_tie_[expr {$swapped / $flops_per_tie}]
    set tie_net [odb::dbNet_create $block ${tie_name}_net]
    [[odb::dbInst_create $block $tie_master $tie_name] findITerm L] connect $tie_net
  }
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect

# Report
puts "swapped $swapped flops to scan flops"
puts "kept [llength $kept] flops without scan:"
foreach entry $kept {
  puts "  $entry"
}
save_stage scan
