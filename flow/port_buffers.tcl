# Every signal port gets a buffer of its own between the pin and the logic,
# so that the integrator's driver and load see one known cell. An output
# driven by a buffer or inverter already has one, as has an input that reaches
# only buffers, inverters and registers. A clock gate counts as logic, since
# test_mode, free in mode shift, reaches the gates' test enables.
proc buffer_bare_ports {master_name skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for port buffers"
  }
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $skip || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    set bare 0
    foreach iterm $iterms {
      set load [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$load getName]]} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT" || ![$load isSequential] || [string match ICG* [$load getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $name
  }
  puts "port buffers: [llength $added] added[expr {[llength $added] ? " ([join [lrange $added 0 9] {, }][expr {[llength $added] > 10 ? ", ..." : ""}])" : ""}]"
  return $added
}
