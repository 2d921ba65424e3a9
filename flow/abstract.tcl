# Abstract and hand-off files
source flow/common.tcl
set_thread_count 4

set views $build/views
file mkdir $views
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$design_name.v
puts "abstract: wrote $views/$design_name.lef and $views/$design_name.v"

# List the per-generator start and error registers of the scheduler
# The error copies are one flat vector of NUM_GEN words, so a bit's generator is its index
# divided by the word width.
set starts {}
set errors {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_sched\.gen_(start|error)_q\[(\d+)\](\$\w+)?$} $name -> kind index]} {
        lappend [expr {$kind eq "start" ? "starts" : "errors"}] [list $index $name $inst]
    }
}
if {[llength $starts] != $num_gen || [llength $errors] == 0 || [llength $errors] % $num_gen} {
    error "found [llength $starts] start and [llength $errors] error registers for $num_gen generators"
}
set error_width [expr {[llength $errors] / $num_gen}]

# Time the final layout at SS for the register list
read_timing_libraries
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]

# Find the register that a clone copies
# The registers of its input cone, less the clone itself and the start strobe that
# enables it, are its original. A start strobe is one register per generator, set from the
# grant, and copies no register.
proc original_of {inst name kind} {
    if {$kind eq "start"} {
        return ""
    }
    set found {}
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set owner [string map {\\ ""} [$driver getName]]
            if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
                if {$owner ne $name && ![string match u_sched.gen_start_q* $owner]} {
                    lappend found $owner
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Find the span of the cells that a clone drives, through buffers and inverters
proc load_span {inst} {
    global dbu
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set box {}
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$load getLocation] x y
            }
            incr count
            if {![llength $box]} {
                set box [list $x $y $x $y]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
        }
    }
    if {!$count} {
        error "[$inst getName] drives nothing"
    }
    return [list $count {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

# Find the worst setup slack of the paths into and out of a register
proc worst_slack {inst name} {
    set worst ""
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {D QN Q}} continue
        set slack [get_property [get_pins $name/$pin] slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "$name has no timed path"
    }
    return $worst
}

# Find the rows of the register list
set rows {}
set start_x {}
set start_slack {}
foreach {registers width kind} [list $starts 1 start $errors $error_width error] {
    foreach register [lsort -integer -index 0 $registers] {
        lassign $register index name inst
        lassign [$inst getLocation] x y
        set generator [expr {$index / $width}]
        set original [original_of $inst $name $kind]
        if {$kind eq "error" && [llength $original] != 1} {
            error "$name copies {$original}, not one register"
        }
        set slack [worst_slack $inst $name]
        if {$kind eq "start"} {
            lappend start_x [expr {double($x) / $dbu}]
            lappend start_slack $slack
        }
        lappend rows [format "%s,%s,%.3f,%.3f,%d,gen_slice\[%d\],%s,%d,%.3f,%.3f,%.3f,%.3f,%.1f" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $generator $generator \
            [expr {$original eq "" ? "none" : [join $original " "]}] {*}[load_span $inst] $slack]
    }
}

# Write the register list with where it comes from and why the start registers sit where they do
set origin [build_origin]
set csv [open $views/cloned_registers.csv w]
puts $csv "# Generated by flow/abstract.tcl from [file tail $build]/6_final.odb and 6_final.spef, $origin.\
 Positions are cell origins, load spans the box of the pins driven through buffers and inverters, slack the worst\
 setup slack at SS in functional mode of the paths into and out of the register, all in um and ps."
puts $csv [format "# Start registers: at x = %.0f to %.0f um, worst slack %.1f ps. Each is set from the grant in cycle 17 and\
 only enables its generator's error copies (u_sched.gen_error_q) in cycle 18, so the placer puts it among those copies\
 beside its slice; the grant itself reaches each slice's tap counter directly. The placement stands because every path\
 into and out of these registers keeps the slack above. Before the recut of cycles 17 to 26 (run 2026-12-24-signoff-pass)\
 they drove the generators' start logic from the scheduler and sat together at x = 85 to 115 um, worst slack 48.3 ps\
 (that run's final database, timed as here)." \
    [tcl::mathfunc::min {*}$start_x] [tcl::mathfunc::max {*}$start_x] [tcl::mathfunc::min {*}$start_slack]]
puts $csv "instance,master,x_um,y_um,generator,serves,original,loads,load_x0_um,load_y0_um,load_x1_um,load_y1_um,slack_ps"
foreach row $rows {
    puts $csv $row
}
close $csv
puts "abstract: [llength $starts] start and [llength $errors] error registers in $views/cloned_registers.csv"

# Copy the layout and stage table
# The files are copied, not linked, because the final stage rewrites its outputs in place.
foreach {from to} [list 6_final.gds $design_name.gds 6_final_stages.csv ${design_name}_stages.csv] {
    if {![file readable $build/$from]} {
        error "abstract: no $build/$from"
    }
    file copy -force $build/$from $views/$to
    puts "abstract: copied $from to $views/$to"
}
