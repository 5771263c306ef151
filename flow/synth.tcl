yosys -import
source [file dirname [info script]]/common.tcl

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set map_libs {}
foreach lib [cell_libs slow $map_vts] {
  lappend map_libs -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat [cell_libs slow $repair_vts] [macro_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top_module]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# clock gates and memories stay as instantiated
setattr -set keep 1 t:ICG* t:fakeram7_*

synth -top $top_module -booth -run :fine

# cell count per module, from a quick mapping of the hierarchy
design -save coarse
memory_map
opt -fast
techmap
opt -fast
dfflibmap -liberty [seq_lib slow $primary_vt] {*}$dont_use_args
abc {*}$map_libs {*}$dont_use_args
opt_clean -purge
set file [open $out_dir/synth_stat.txt w]
puts $file "cells per module, from a quick mapping of the hierarchy before flattening\n"
close $file
tee -q -a $out_dir/synth_stat.txt stat {*}$map_libs
design -load coarse

flatten
synth -top $top_module -booth -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# register names survive mapping once every bit has its own wire
splitnets
yosys rename -wire

dfflibmap -liberty [seq_lib slow $primary_vt] {*}$dont_use_args
opt
setundef -zero

# abc maps for delay against the clock, with the stock adder cells left out
set abc_script $out_dir/abc.script
set file [open $abc_script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
# the load is four inputs of the smallest buffer, as the platform gives it
set abc_constr $out_dir/abc.constr
set file [open $abc_constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_vt\nset_load 3.898"
close $file
abc -script $abc_script -D $clock_period -constr $abc_constr {*}$map_libs {*}$dont_use_args

splitnets
opt_clean -purge

# black boxes are written without parameters, which the timer's reader refuses
foreach module $blackbox_modules {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if {[regexp {^\s+parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

# no latch, no asynchronous flop and no generic cell may remain
select -assert-none t:DHLx* t:DLLx* t:DFFASR* {t:$*}
check -assert

set file [open $out_dir/synth_stat.txt a]
puts $file "\ncells of the flat netlist, as written\n"
close $file
tee -q -a $out_dir/synth_stat.txt stat {*}$map_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
