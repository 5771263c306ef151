source [file dirname [info script]]/common.tcl

set odb $::env(ODB)
set view $::env(VIEW)
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# The early liberty of a corner is its liberty with the output arcs of the
# shortest paths. OpenSTA takes every pin's smallest capacitance on its early
# paths, a quarter below its largest in the kit's cells, so clock-to-output
# on the early paths came out 38 ps shorter at SS than the one arc of the
# liberty, which is the late one (run r36). Its arcs are written with the
# cells' capacitances at their smallest, and it is read with read_liberty
# -min.
proc capped_libraries {corner folder} {
  global repair_vts
  file mkdir $folder
  set files {}
  foreach lib [cell_libs $corner $repair_vts] {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set pattern {(rise|fall)_capacitance_range \(\s*([-0-9.eE+]+)\s*,\s*[-0-9.eE+]+\s*\)}
    set count [regsub -all $pattern $text {\1_capacitance_range (\2, \2)} text]
    set copy $folder/[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend files $copy
  }
  return $files
}

# every pin group of a liberty: name, first and last character
proc pin_groups {text {head pin}} {
  set groups {}
  set at 0
  while {[regexp -indices -start $at "\\n\\s*${head}\\((\"\[^\"\]*\")?\\)\\s*\\\{" $text whole name]} {
    set start [expr {[lindex $whole 0] + 1}]
    set depth 1
    set position [expr {[lindex $whole 1] + 1}]
    while {$depth > 0} {
      set open [string first "\{" $text $position]
      set close [string first "\}" $text $position]
      if {$close < 0} {
        error "unbalanced pin group at character $start"
      }
      if {$open >= 0 && $open < $close} {
        incr depth
        set position [expr {$open + 1}]
      } else {
        incr depth -1
        set position [expr {$close + 1}]
      }
    }
    lappend groups [list [string trim [string range $text {*}$name] \"] $start [expr {$position - 1}]]
    set at $position
  }
  return $groups
}

# timing corners: liberty, parasitics, and at the slow corner the abstract and the netlists
if {[regexp {^(slow|typical|fast)(_early)?$} $view -> corner early]} {
  if {$early ne ""} {
    read_db $odb
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [capped_libraries $corner $out_dir/capped_$corner] [macro_libs]] {
      read_liberty $lib
    }
    read_block_views $corner
  } else {
    load_stage $odb $corner
  }
  set_thread_count $::env(THREADS)
  set ::clock_tree_built 1

  # The liberty must not count the port drivers, since the integrator's own
  # cells drive the pins. The tile's SDC leaves them out when asked to, the
  # top's does not, so set_driving_cell is stubbed while the SDC is read.
  set ::views_without_driver 1
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_constraints $::env(SDC_FILE)
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  set probe $out_dir/${top_module}_${corner}_read.sdc
  write_sdc -no_timestamp $probe
  set stream [open $probe]
  set constraints [read $stream]
  close $stream
  file delete $probe
  if {[string first set_driving_cell $constraints] >= 0} {
    error "a port driver is still set after reading $::env(SDC_FILE)"
  }

  # one extraction model serves every corner, so the slow session extracts
  # and the others read its SPEF
  set spef $out_dir/${top_module}_$corner.spef
  if {$early eq "" && $corner eq "slow"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  } elseif {$early eq ""} {
    file copy -force $out_dir/${top_module}_slow.spef $spef
  }
  read_spef $spef

  set library $out_dir/${top_module}_$corner.lib
  if {$early ne ""} {
    # the late liberty with each output pin's group from the early arcs
    set shortest $out_dir/${top_module}_${corner}_shortest.lib
    write_timing_model -library_name ${top_module}_${corner}_early -cell_name $top_module $shortest
    set texts {}
    foreach file [list $library $shortest] {
      set stream [open $file]
      lappend texts [read $stream]
      close $stream
    }
    lassign $texts text arcs
    set replacements {}
    foreach group [pin_groups $arcs] {
      lassign $group name start end
      dict set replacements $name [string range $arcs $start $end]
    }
    set replaced 0
    foreach group [lreverse [pin_groups $text]] {
      lassign $group name start end
      set body [string range $text $start $end]
      if {![regexp {direction\s*:\s*output;} $body]} continue
      if {![dict exists $replacements $name]} {
        error "$shortest: no pin $name"
      }
      set text [string replace $text $start $end [dict get $replacements $name]]
      incr replaced
    }
    if {![regsub "library \\(${top_module}_$corner\\)" $text "library (${top_module}_${corner}_early)" text]} {
      error "$library: no library group"
    }
    set stream [open $out_dir/${top_module}_${corner}_early.lib w]
    puts -nonewline $stream $text
    close $stream
    file delete $shortest
    file delete -force $out_dir/capped_$corner
    puts "handoff: $replaced output pins with early arcs"
    exit
  }
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $library
  set stream [open $library]
  set text [read $stream]
  close $stream

  # write_timing_model gives a clock pin's insertion as the network delay of
  # the sinks with the least and the most latency, which at the top are tile
  # clock pins, and leaves out the tile's own tree behind them. That put the
  # top's figures 230 to 310 ps below its registers' arrivals at SS (run
  # r37). The arcs get the whole latency, the tiles' trees included, and the
  # network delay that they held must match the report's. The model is
  # written without the on-chip variation derates, so they are reset here too.
  unset_timing_derate
  foreach group [lreverse [pin_groups $text]] {
    lassign $group name start end
    set body [string range $text $start $end]
    if {![regexp {clock\s*:\s*true;} $body]} continue
    tee -variable report [list report_clock_latency -clock [get_clocks $name] -include_internal_latency -digits 5]
    set latencies {}
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
        set pair $from$to
        set network {}
      } elseif {[regexp {^\s*([-0-9.]+)\s+network latency } $line -> value]} {
        lappend network $value
      } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
        if {[llength $network] != 2} {
          error "clock $name: no network latency before the latency of $pair"
        }
        dict set latencies $pair [list min [list [lindex $network 0] $low] max [list [lindex $network 1] $high]]
      }
    }
    foreach arc [lreverse [pin_groups $body timing]] {
      lassign $arc - arc_start arc_end
      set arc_text [string range $body $arc_start $arc_end]
      if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path;} $arc_text -> bound]} continue
      set negative [regexp {timing_sense\s*:\s*negative_unate;} $arc_text]
      foreach edge {rise fall} {
        set pair [expr {$negative ? "[dict get {rise fall fall rise} $edge]$edge" : "$edge$edge"}]
        set pattern "(cell_$edge\\(scalar\\)\\s*\\\{\\s*values\\(\")(\[-0-9.eE+\]+)(\"\\);)"
        if {![regexp $pattern $arc_text -> - written]} continue
        if {![dict exists $latencies $pair]} {
          error "clock $name: no latency of $pair in the report"
        }
        lassign [dict get $latencies $pair $bound] network latency
        if {abs($written - $network) > 0.01} {
          error "clock $name: $bound $pair arc holds $written, the report's network latency is $network"
        }
        regsub $pattern $arc_text "\\1$latency\\3" arc_text
      }
      set body [string replace $body $arc_start $arc_end $arc_text]
    }
    set text [string replace $text $start $end $body]
    puts "handoff: clock tree paths of $name with the latency behind its sinks"
  }

  # write_timing_model gives the supply ports as plain input pins, which a
  # reader would want driven, so they are rewritten as pg_pins
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);\n} $text line voltage]} {
    error "$library: no nom_voltage"
  }
  set maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp -indices "\n    pin\\(\"$name\"\\) \{\[^\}\]*\}" $text span]} {
      error "$library: no pin $name"
    }
    set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
    set text [string replace $text {*}$span "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"]
    append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
  }
  set at [expr {[string first $line $text] + [string length $line]}]
  set stream [open $library w]
  puts -nonewline $stream "[string range $text 0 [expr {$at - 1}]]$maps[string range $text $at end]"
  close $stream

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out_dir/$top_module.v
    # fill, taps and decaps connect only to the supplies, so this netlist carries those too
    write_verilog -include_pwr_gnd $out_dir/${top_module}_physical.v
  }
}

# modes: the constraints as the sign-off reads them, on the extracted layout
if {$view in {func shift}} {
  load_stage $odb slow
  set_thread_count $::env(THREADS)
  read_spef $out_dir/${top_module}_slow.spef
  set ::clock_tree_built 1
  read_constraints constraints/${top_module}_$view.sdc
  write_sdc -no_timestamp $out_dir/${top_module}_$view.sdc
}
