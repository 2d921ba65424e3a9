# Synthesis
yosys -import
source flow/settings.tcl
set build $::env(BUILD)
set rtl_files $::env(RTL_FILES)
file mkdir $build/lib

# Unpack the slow-corner libraries for ABC
set cell_libs {}
foreach flavor $vt_flavors {
    foreach group $cell_groups {
        set packed [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] end]
        set plain $build/lib/[file tail [regsub {\.gz$} $packed ""]]
        exec gzip -dcf $packed > $plain
        lappend cell_libs $plain
    }
}
set flop_lib [lsearch -inline $cell_libs *_SEQ_[lindex $vt_flavors 0]VT_*]
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# Elaborate
set blackbox_args {}
foreach master $macro_masters {
    lappend blackbox_args --blackboxed-module $master
}
read_slang -j 8 --top $design_name -G NUM_GEN=$num_gen --ignore-assertions {*}$blackbox_args {*}$rtl_files
hierarchy -check -top $design_name

# Map to generic gates
synth -top $design_name -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flops to DFFHQN, which has a scan twin
set dont_use_args {}
foreach pattern [concat $dont_use_cells $synth_dont_use] {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $port_driver_cell"
puts $constraints "set_load $port_load_ff"
close $constraints
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
splitnets
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$feedthrough_buffer_cell
opt_clean -purge
check -assert -mapped

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$stat_args

# Check the Vt mix
set netlist_file [open $build/synth.v]
set netlist [read $netlist_file]
close $netlist_file
set counts [dict create L 0 R 0 SL 0]
foreach {match flavor} [regexp -all -line -inline {^\s*\w+_ASAP7_75t_(SL|L|R)\s} $netlist] {
    dict incr counts $flavor
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
set summary [format "cells %d  LVT %d  RVT %d  SLVT %d  SLVT share %.1f%%" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * $slvt_share}]]
set report [open $build/synth_vt.txt w]
puts $report $summary
close $report
log $summary
if {$slvt_share > $slvt_share_max} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_max}]]
}
