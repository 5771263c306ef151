set top_odb build/vps_top/final.odb
if {[info exists ::env(TOP_ODB)]} {
  set top_odb $::env(TOP_ODB)
}
set limit 4
if {[info exists ::env(RECORD_DEPTH_LIMIT)]} {
  set limit $::env(RECORD_DEPTH_LIMIT)
}
set tile_master vps_tile
set record_pins {out_data*}
set port_patterns {rec_data0* rec_data1* rec_valid*}
set scan_pins {SI SE scan_in*}
# the lockup latches between a tile's chain and the top's sit on the scan path only
set scan_latches {scan_lockup_*}
set scan_ports {scan_out*}

proc give_up {text} {
  puts "check_record_depth: FAIL $text"
  exit 1
}

if {![file isfile $top_odb]} {
  give_up "missing database $top_odb"
}
read_db $top_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$top_odb holds no block"
}
interp recursionlimit {} 20000

proc plain {name} {
  return [string map {\\ {}} $name]
}

set problems {}
proc problem {text} {
  if {[llength $::problems] < 20} {
    puts "problem: $text"
  }
  lappend ::problems $text
}

# every master is a macro, a flip-flop, a clock gate, a latch or logic
proc kind_of {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {!$clocked} {
    set kind logic
  } elseif {[string match ICG* $name]} {
    set kind "clock gate"
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    set kind latch
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set kind flop
  } else {
    set kind "unknown clocked cell"
  }
  set ::kinds($name) $kind
  return $kind
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# output registers, found backwards from each port through logic
proc drive_back {net port} {
  if {[info exists ::back_seen($net)]} {
    return
  }
  set ::back_seen($net) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      problem "port $port is fed from input port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind_of [$inst getMaster]]
    if {$kind eq "flop"} {
      set ::output_register($inst) 1
      incr ::port_registers($port)
    } elseif {$kind eq "logic"} {
      foreach input [$inst getITerms] {
        set mterm [$input getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          drive_back [$input getNet] $port
        }
      }
    } else {
      problem "port $port is driven from $kind [plain [$inst getName]]"
    }
  }
}

set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![matches $name $port_patterns] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr ports
  set port_registers($name) 0
  array unset back_seen
  if {[$bterm getNet] eq "NULL"} {
    problem "port $name has no net"
    continue
  }
  drive_back [$bterm getNet] $name
  if {$port_registers($name) == 0} {
    problem "port $name is not driven from a register"
  }
}
if {$ports == 0} {
  give_up "$top_odb has no port named [join $port_patterns { or }]"
}

# forward from a net: the fewest and the most register stages to an output
# register, or nothing when none is reached
proc depth_of {net} {
  if {[info exists ::depth($net)]} {
    return $::depth($net)
  }
  if {[info exists ::on_path($net)]} {
    problem "a loop through net [plain [$net getName]]"
    return {}
  }
  set ::on_path($net) 1
  set fewest {}
  set most {}
  # the scan chains leave through scan_out and run through the tiles' scan_in
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && ![matches [$bterm getName] $::scan_ports]} {
      problem "net [plain [$net getName]] reaches port [$bterm getName] without a register"
    }
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [$mterm getName]
    set kind [kind_of [$inst getMaster]]
    set reached {}
    if {$kind eq "logic"} {
      foreach output [outputs_of $inst] {
        lappend reached {*}[depth_of $output]
      }
    } elseif {$kind in {flop macro} && [matches $pin $::scan_pins]} {
      continue
    } elseif {$kind eq "latch" && [matches [plain [$inst getName]] $::scan_latches]} {
      continue
    } elseif {$kind eq "flop" && [$mterm getSigType] eq "SIGNAL"} {
      if {[info exists ::output_register($inst)]} {
        set reached {1 1}
      } else {
        foreach output [outputs_of $inst] {
          set below [depth_of $output]
          if {[llength $below]} {
            lappend reached [expr {[lindex $below 0] + 1}] [expr {[lindex $below 1] + 1}]
          }
        }
      }
    } else {
      problem "record data reaches pin $pin of $kind [plain [$inst getName]] ([[$inst getMaster] getName])"
      continue
    }
    foreach {low high} $reached {
      if {$fewest eq {} || $low < $fewest} {
        set fewest $low
      }
      if {$most eq {} || $high > $most} {
        set most $high
      }
    }
  }
  unset ::on_path($net)
  set result [expr {$fewest eq {} ? {} : [list $fewest $most]}]
  set ::depth($net) $result
  return $result
}

# every record pin of every tile
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
if {![llength $tiles]} {
  give_up "$top_odb holds no instance of $tile_master"
}

set misses {}
set worst_overall 0
set rows {}
foreach entry [lsort -dictionary -index 0 [lmap tile $tiles {list [plain [$tile getName]] $tile}]] {
  set tile [lindex $entry 1]
  set pins 0
  set fewest {}
  set most {}
  set unreached 0
  foreach iterm [$tile getITerms] {
    set mterm [$iterm getMTerm]
    if {![matches [$mterm getName] $record_pins] || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr pins
    set found {}
    if {[$iterm getNet] ne "NULL"} {
      set found [depth_of [$iterm getNet]]
    }
    if {![llength $found]} {
      incr unreached
      if {$unreached <= 3} {
        lappend misses "[plain [$tile getName]]/[$mterm getName] reaches no output register"
      }
      continue
    }
    lassign $found low high
    if {$fewest eq {} || $low < $fewest} {
      set fewest $low
    }
    if {$most eq {} || $high > $most} {
      set most $high
    }
  }
  if {$unreached > 3} {
    lappend misses "[plain [$tile getName]]: [expr {$unreached - 3}] more record pins reach no output register"
  }
  if {$pins == 0} {
    lappend misses "[plain [$tile getName]] has no pin named [join $record_pins { or }]"
  }
  if {$most ne {} && $most > $limit} {
    lappend misses "[plain [$tile getName]] takes $most cycles from its pin to the output register, over $limit"
  }
  if {$most ne {} && $most > $worst_overall} {
    set worst_overall $most
  }
  lappend rows [list [plain [$tile getName]] $pins [expr {$fewest eq {} ? "-" : $fewest}] [expr {$most eq {} ? "-" : $most}] $unreached]
}

puts [format "%-20s %6s %7s %7s %10s" tile pins fewest worst unreached]
foreach row $rows {
  puts [format "%-20s %6d %7s %7s %10d" {*}$row]
}
puts "note: $ports record ports, [array size output_register] output registers, [array size depth] nets traced"

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $problems] > 20} {
  puts "problem: [expr {[llength $problems] - 20}] more"
}
if {[llength $misses] || [llength $problems]} {
  puts "check_record_depth: FAIL [llength $misses] misses, [llength $problems] problems"
  exit 1
}
puts "check_record_depth: PASS worst $worst_overall cycles from a tile pin to the output register, within $limit"
