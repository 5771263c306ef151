set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file dirname [info script]]/settings_$level.tcl

# corner name as the liberty files spell it
set corner_tags {slow SS typical TT fast FF}

proc vt_name {vt} {
  return [dict get {L LVT R RVT SL SLVT} $vt]
}

proc cell_libs {corner vts} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vts {
    set name [vt_name $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

proc seq_lib {corner vt} {
  global lib_dir corner_tags
  return $lib_dir/asap7sc7p5t_SEQ_[vt_name $vt]_[dict get $corner_tags $corner]_nldm_220123.lib
}

proc macro_libs {} {
  global platform_dir
  set files {}
  if {[info exists ::macro_cells]} {
    foreach cell $::macro_cells {
      lappend files $platform_dir/lib/NLDM/$cell.lib
    }
  }
  return $files
}

proc read_views {corner} {
  global platform_dir repair_vts
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner $repair_vts] [macro_libs]] {
    read_liberty $lib
  }
}

proc read_physical {} {
  global platform_dir repair_vts
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $repair_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::macro_cells]} {
    foreach cell $::macro_cells {
      read_lef $platform_dir/lef/$cell.lef
    }
  }
}

# hardened blocks of the level, by the views of the placed block
proc read_block_views {corner} {
  if {[info exists ::env(TILE_VIEW_DIR)] && "vps_tile" in $::blackbox_modules} {
    read_liberty $::env(TILE_VIEW_DIR)/vps_tile_$corner.lib
  }
}

proc load_stage {odb corner} {
  read_db $odb
  read_views $corner
  read_block_views $corner
}

# a constraint that matches nothing stops the stage
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
