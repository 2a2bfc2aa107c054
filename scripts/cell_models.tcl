# Cell models in every threshold flavor

set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set output [open $::env(CELL_MODELS) w]

# Split the kit's models into primitives and modules
# Each file repeats the primitives, so they are kept once.
set primitives [dict create]
set modules {}
foreach file [lsort [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v]] {
  set source [open $file]
  set kind ""
  while {[gets $source line] >= 0} {
    if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block ""
    }
    if {$kind eq ""} continue
    append block $line \n
    if {[regexp {^\s*end(primitive|module)\M} $line]} {
      if {$kind eq "primitive"} {
        dict set primitives $name $block
      } else {
        lappend modules $block
      }
      set kind ""
    }
  }
  close $source
}

# Write the primitives, then each module once for each flavor
puts $output "`timescale 1ns/1ps"
dict for {name block} $primitives {
  puts $output [string trim $block]
}
foreach flavor {R L SL} {
  foreach block $modules {
    puts $output [string map [list _ASAP7_75t_R _ASAP7_75t_$flavor] [string trim $block]]
  }
}
close $output
puts "cell models: [dict size $primitives] primitives and [llength $modules] cells in three flavors"
