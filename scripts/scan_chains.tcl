# Scan chain trace

set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set chain_file $::env(CHAIN_FILE)

# Pins that drive their net
# Kit cells drive from these pins, memories from their *_out pins, and a
# partition instance from the outputs of its module.
set output_pins {Y QN Q CON SN H L GCLK}
set module_outputs [dict create]

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Read a structural netlist
# Each module keeps its ports, the driver of each net and the pins of each instance.
proc read_netlist {file} {
  global netlist module_outputs
  set source [open $file]
  set text [read $source]
  close $source
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {//[^\n]*} $statement ""]]
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      set statement [string trim [regsub {^module\s+\S+\s*\([^)]*\)} $statement ""]]
      dict set module_outputs $module {}
      if {$statement eq ""} continue
    }
    if {[regexp {^endmodule} $statement]} {
      set module ""
      set statement [string trim [regsub {^endmodule} $statement ""]]
      continue
    }
    if {$module eq ""} continue
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction high low names]} {
      foreach name [split $names ","] {
        set name [net_name $name]
        set bits [expr {$high eq "" ? [list $name] : [lmap bit [range $low $high] { string cat $name "\[$bit\]" }]}]
        if {$high ne ""} {
          dict set netlist $module buses $name [list $high $low]
        }
        foreach bit $bits {
          dict set netlist $module ports $bit $direction
          if {$direction eq "input"} {
            dict set netlist $module drivers $bit [list port $bit]
          } else {
            dict lappend module_outputs $module $bit
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target value]} {
      dict set netlist $module drivers [net_name $target] [list assign [net_name $value]]
      continue
    }
    if {[regexp {^wire\s} $statement]} continue
    if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
      set instance [net_name $instance]
      set pins {}
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)} $connections] {
        if {[dict exists $netlist $master buses $pin]} {
          lassign [dict get $netlist $master buses $pin] high low
          if {[string index $net 0] eq "\{"} {
            set nets [lmap bit [split [string trim $net "{} \n"] ","] { net_name $bit }]
          } else {
            set nets [lmap bit [range $low $high] { string cat [net_name $net] "\[$bit\]" }]
            set nets [lreverse $nets]
          }
          foreach bit [lreverse [range $low $high]] bit_net $nets {
            dict set pins "$pin\[$bit\]" $bit_net
          }
        } else {
          dict set pins $pin [net_name $net]
        }
      }
      dict set netlist $module instances $instance [list $master $pins]
    }
  }
}

proc range {low high} {
  set values {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend values $bit }
  return $values
}

proc is_output {master pin} {
  global output_pins module_outputs
  if {[dict exists $module_outputs $master]} {
    return [expr {$pin in [dict get $module_outputs $master]}]
  }
  return [expr {$pin in $output_pins || [string match *_out* $pin]}]
}

# Index the drivers of every module's nets
proc index_drivers {} {
  global netlist
  dict for {module contents} $netlist {
    if {![dict exists $contents instances]} continue
    dict for {instance entry} [dict get $contents instances] {
      lassign $entry master pins
      dict for {pin net} $pins {
        if {[is_output $master $pin]} {
          dict set netlist $module drivers $net [list cell $instance $pin]
        }
      }
    }
  }
}

# Bus pins of an instance are connected bit by bit or as a whole bus
proc instance_pin_net {module instance pin} {
  global netlist
  lassign [dict get $netlist $module instances $instance] master pins
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return ""
}

proc driver {module net} {
  global netlist
  if {[dict exists $netlist $module drivers $net]} {
    return [dict get $netlist $module drivers $net]
  }
  return {}
}

# Port behind a net, through buffers
# The router buffers scan_mode and scan_en, so a gate's side input is
# recognised by the port that it comes from.
proc source_port {module net} {
  global netlist
  for {set depth 0} {$depth < 32} {incr depth} {
    set entry [driver $module $net]
    switch [lindex $entry 0] {
      port { return $net }
      assign { set net [lindex $entry 1] }
      cell {
        lassign [dict get $netlist $module instances [lindex $entry 1]] master pins
        if {![regexp {^(BUF|HB)} $master] || ![dict exists $pins A]} { return "" }
        set net [dict get $pins A]
      }
      default { return "" }
    }
  }
  return ""
}

# Trace one chain backward from its scan_out port
# Returns flops, inversions and the scan_in bit reached, or an error text.
proc trace_chain {top bit} {
  global netlist
  set module $top
  set net "scan_out\[$bit\]"
  set stack {}
  set flops 0
  set inversions 0
  set clocks {}
  for {set step 0} {$step < 200000} {incr step} {
    set entry [driver $module $net]
    switch [lindex $entry 0] {
      "" {
        return [list error "net $net in $module has no driver"]
      }
      assign {
        set net [lindex $entry 1]
        if {[regexp {^\d+'b} $net]} {
          return [list error "scan_out\[$bit\] path tied to $net in $module"]
        }
      }
      port {
        if {[llength $stack] == 0} {
          if {![regexp {^scan_in\[(\d+)\]$} $net -> head]} {
            return [list error "chain reaches port $net"]
          }
          return [list ok $flops $inversions $head [lsort -unique $clocks]]
        }
        lassign [lindex $stack end] module instance
        set stack [lrange $stack 0 end-1]
        set net [instance_pin_net $module $instance $net]
        if {$net eq ""} {
          return [list error "pin of $instance unconnected"]
        }
      }
      cell {
        lassign $entry -> instance pin
        lassign [dict get $netlist $module instances $instance] master pins
        if {[dict exists $netlist $master]} {
          lappend stack [list $module $instance]
          set module $master
          set net $pin
          continue
        }
        if {[string match SDF* $master]} {
          incr flops
          if {$pin eq "QN"} { incr inversions }
          lappend clocks [clock_port $module $stack [dict get $pins CLK]]
          set net [dict get $pins SI]
          continue
        }
        if {[string match TIE* $master]} {
          return [list error "chain tied low or high at $instance ($master) in $module"]
        }
        if {[regexp {^(DFF|DHL|DLL|ICG)} $master]} {
          return [list error "chain passes through $instance ($master) in $module"]
        }
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set inputs {}
        dict for {input input_net} $pins {
          if {[is_output $master $input]} continue
          if {[source_port $module $input_net] in {scan_mode scan_en}} continue
          lappend inputs $input_net
        }
        if {[llength $inputs] != 1} {
          return [list error "chain meets $instance ($master) in $module with [llength $inputs] data inputs"]
        }
        set net [lindex $inputs 0]
      }
    }
  }
  return [list error "no scan_in port within the step limit"]
}

# Clock port of a flop, through buffers and clock gates
proc clock_port {module stack net} {
  global netlist
  for {set depth 0} {$depth < 64} {incr depth} {
    set entry [driver $module $net]
    switch [lindex $entry 0] {
      assign { set net [lindex $entry 1] }
      port {
        if {[llength $stack] == 0} { return $net }
        lassign [lindex $stack end] module instance
        set stack [lrange $stack 0 end-1]
        set net [instance_pin_net $module $instance $net]
      }
      cell {
        lassign $entry -> instance pin
        lassign [dict get $netlist $module instances $instance] master pins
        if {[dict exists $pins CLK]} {
          set net [dict get $pins CLK]
        } elseif {[dict exists $pins A]} {
          set net [dict get $pins A]
        } else {
          return "?"
        }
      }
      default { return "?" }
    }
  }
  return "?"
}

proc count_flops {module} {
  global netlist
  set count 0
  dict for {instance entry} [dict get $netlist $module instances] {
    set master [lindex $entry 0]
    if {[string match SDF* $master]} {
      incr count
    } elseif {[dict exists $netlist $master]} {
      incr count [count_flops $master]
    }
  }
  return $count
}

# Read both levels
puts "scan trace: reading $part_netlist and $top_netlist"
set netlist [dict create]
read_netlist $part_netlist
read_netlist $top_netlist
index_drivers
set top jcpr
set chain_count [llength [lsearch -all -glob [dict keys [dict get $netlist $top ports]] {scan_out\[*}]]
set scan_flops [count_flops $top]
puts "scan trace: $chain_count scan outputs, $scan_flops scan flops in all"

# Trace every chain
set failures 0
set traced 0
set lengths {}
set inverting {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set result [trace_chain $top $bit]
  if {[lindex $result 0] eq "ok"} {
    lassign $result -> flops inversions head clocks
    set text [format "scan_in\[%d\] to scan_out\[%d\], %d flops, %s, clock %s" $head $bit $flops \
      [expr {$inversions % 2 ? "inverting" : "not inverting"}] [join $clocks ", "]]
    if {$head != $bit || $flops == 0 || [llength $clocks] != 1} {
      puts "FAIL chain $bit: $text"
      incr failures
      lappend lengths 0
    } else {
      puts "trace chain $bit: $text"
      lappend lengths $flops
      incr traced $flops
    }
    lappend inverting [expr {$inversions % 2}]
  } else {
    puts "FAIL chain $bit: [lindex $result 1]"
    incr failures
    lappend lengths 0
    lappend inverting 0
  }
}
if {$traced != $scan_flops} {
  puts "FAIL chains hold $traced of $scan_flops scan flops"
  incr failures
} else {
  puts "trace: every one of the $scan_flops scan flops is on a chain"
}

# Hand the chains to the shift bench
set output [open $chain_file w]
puts $output "localparam int CHAINS = $chain_count;"
puts $output "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $output "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverting {, }]};"
close $output
exit [expr {$failures ? 1 : 0}]
