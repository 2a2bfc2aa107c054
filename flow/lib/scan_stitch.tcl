# Scan chain stitching stage

source [file dirname [info script]]/common.tcl

load_stage global
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Clock source of a register
# Walk back from the clock pin through buffers, inverters and clock gates to a port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Buffer a scan input port
# Every switching port gets a buffer. The buffer's output net heads the chain.
proc buffer_input {name} {
  global buffer_master
  set bterm [port $name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master scan_in_buffer_[regsub -all {\W} $name _]]
  set head [new_net ${name}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $head
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $head
  return $head
}

# Drive a scan output port
# The port keeps the output buffer of synthesis, whose input leaves its tie
# cell for the chain's tail.
proc drive_output {name net} {
  global buffer_master
  set port_net [[port $name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    set driver [odb::dbInst_create [ord::get_db_block] $buffer_master scan_out_buffer_[regsub -all {\W} $name _]]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
    }
    [$driver findITerm Y] connect $port_net
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
  return $driver
}

# Collect the scan flops by clock
# A synchronizer's two stages travel as one unit, first stage ahead, so that
# no chain ends on a first stage and the first stage feeds only its second.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend flops $clock $inst
}
set units {}
dict for {clock members} $flops {
  set seconds {}
  foreach inst $members {
    if {[string match *sync_second* [$inst getName]]} {
      dict set seconds [$inst getName] $inst
    }
  }
  foreach inst $members {
    set name [$inst getName]
    if {[string match *sync_second* $name]} continue
    set unit [list $inst]
    if {[string match *sync_first* $name]} {
      set second_name [string map {sync_first sync_second} $name]
      if {![dict exists $seconds $second_name]} {
        error "synchronizer stage $name has no second stage $second_name"
      }
      lappend unit [dict get $seconds $second_name]
      dict unset seconds $second_name
    }
    dict lappend units $clock $unit
  }
  if {[dict size $seconds] > 0} {
    error "second synchronizer stages without a first: [dict keys $seconds]"
  }
}

# Split each clock's flops into chains
# The flops are cut into bands of equal count from south to north, and each
# band goes to the chain whose scan_in pin is lowest among those left.
set chain_units {}
dict for {clock chains} $scan_chains {
  if {![dict exists $units $clock]} {
    error "no scan flops on clock $clock"
  }
  set by_height [lsort -integer -index 1 [lmap unit [dict get $units $clock] {
    list $unit [lindex [center [lindex $unit 0]] 1]
  }]]
  set by_pin [lsort -integer -index 1 [lmap chain $chains {
    list $chain [lindex [pin_center [port "scan_in\[$chain\]"]] 1]
  }]]
  set count [llength $by_height]
  set chain_count [llength $chains]
  set first 0
  for {set band 0} {$band < $chain_count} {incr band} {
    set last [expr {($band + 1) * $count / $chain_count}]
    set chain [lindex $by_pin $band 0]
    dict set chain_units $chain [lmap entry [lrange $by_height $first [expr {$last - 1}]] { lindex $entry 0 }]
    set first $last
  }
}

# Order and stitch each chain
# Each chain starts at the unit nearest its scan_in pin and goes on to the
# nearest unit left, so that the chain stays short.
set tie_nets {}
dict for {chain members} $chain_units {
  set head [buffer_input "scan_in\[$chain\]"]
  lassign [pin_center [port "scan_in\[$chain\]"]] x y
  set left [lmap unit $members { list $unit {*}[center [lindex $unit 0]] }]
  set previous $head
  set flop_count 0
  set length 0
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best 0]
    set left [lreplace $left $best $best]
    set length [expr {$length + $best_distance}]
    foreach inst $unit {
      set scan_input [$inst findITerm SI]
      set old_net [$scan_input getNet]
      if {$old_net ne "NULL"} {
        dict set tie_nets [$old_net getName] $old_net
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [new_net [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
      incr flop_count
    }
    lassign [center [lindex $unit end]] x y
  }
  set tail($chain) $previous
  puts [format "chain %d: %d flops, %.0f um between flops" $chain $flop_count [microns $length]]
}

# Chains through the partitions
# Partition n's chain c runs from scan_in[4n+c] to scan_out[4n+c]. Its input
# is already wired by synthesis, and only gets a port buffer.
if {[info exists partition_chains]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jcpr_part"} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort -dictionary $partitions]
  set index 0
  foreach name $partitions {
    set partition [$block findInst $name]
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      set bit [expr {$index * $partition_chains + $chain}]
      buffer_input "scan_in\[$bit\]"
      set output [$partition findITerm "scan_out\[$chain\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [new_net ${name}_scan_out_$chain]
        $output connect $net
      }
      set tail($bit) $net
    }
    incr index
  }
}

# Drive the scan outputs
# At the top each scan_out port is gated by scan_mode, so that it stays low in
# functional mode.
foreach bit [lsort -integer [array names tail]] {
  set name "scan_out\[$bit\]"
  set net $tail($bit)
  if {[info exists scan_out_enable]} {
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[port $scan_out_enable] getNet]
    set net [new_net scan_out_gated_$bit]
    [$gate findITerm Y] connect $net
  }
  drive_output $name $net
}

# Remove the tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "removed $removed tie cells"
global_connect

save_stage stitch
