# Port buffers restored after repair

# Ports whose nets hold buffers alone
proc buffered_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
    if {[port_logic $net] == 0} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc port_logic {net} {
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  return $logic
}

# Buffer every port that lost its buffer
# A port that had buffers alone before the repair and now meets another cell
# gets a new BUFx2 at its pin, which the next legalization puts on a site.
proc restore_port_buffers {buffered} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set restored 0
  foreach name $buffered {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[port_logic $net] == 0} continue
    set cells [$net getITerms]

    # Put the buffer between the port and its logic
    set name [regsub -all {\W+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_${name}_net]
    foreach iterm $cells {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }

    # Place it at the pin, inside the core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffers: [$bterm getName] had lost its buffer, restored"
    incr restored
  }
  return $restored
}
