#!/bin/sh
# Stage balance check \
exec env STAGE_DB="${1:-build/cfr_engine/3_detail.odb}" STAGE_SPEF="${2:-}" openroad -exit -no_init -threads 4 "$0"

set database [file normalize $::env(STAGE_DB)]
set spef [expr {$::env(STAGE_SPEF) eq "" ? "" : [file normalize $::env(STAGE_SPEF)]}]
set csv_path [file rootname $database]_stages.csv
set spread_max_ps 136.0

cd [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) build/cfr_engine
}
source flow/common.tcl
set_thread_count 4
source flow/stages.tcl
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc matches {pattern name} {
    return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Read the design
foreach path [concat $database $spef] {
    if {![file readable $path]} {
        error "stage_balance: cannot read $path"
    }
}
puts "stage_balance: database $database"
read_db $database
set block [ord::get_db_block]
read_timing_libraries

# Time the clocks through the tree once one is built
# A built tree shows as a buffer or inverter on the clk_cfr port's net.
set clock_tree_built 0
foreach iterm [[[$block findBTerm clk_cfr] getNet] getITerms] {
    if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set clock_tree_built 1
    }
}
read_constraints $sdc_files
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "stage_balance: clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"

# Annotate parasitics
if {$spef ne ""} {
    puts "stage_balance: parasitics from $spef"
    read_spef $spef
} else {
    puts "stage_balance: parasitics estimated from placement"
    set_parasitic_layers
    estimate_parasitics -placement
}

# Cut the SRAM read arcs
# Every output pin of a macro is disabled, so that no path starts at an SRAM read.
set macro_outputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
        set_disable_timing $pin
        incr macro_outputs
    }
}
puts "stage_balance: $macro_outputs SRAM output pins cut"

# Sort the registers into stages
# Names are compared without their escapes and flop suffix.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set registers [$inst getName] [regsub {\$_\w+$} [string map {\\ ""} [$inst getName]] ""]
    }
}
set stage_of {}
set members {}
foreach stage $pipeline_stages {
    lassign $stage name cycle patterns
    dict set members $name {}
    foreach pattern $patterns {
        set found 0
        dict for {full plain} $registers {
            if {![matches $pattern $plain]} continue
            incr found
            if {[dict exists $stage_of $full] && [dict get $stage_of $full] ne $name} {
                fail "$plain is in stages [dict get $stage_of $full] and $name"
                continue
            }
            if {![dict exists $stage_of $full]} {
                dict set stage_of $full $name
                dict lappend members $name $full
            }
        }
        if {!$found} {
            fail "stage $name: $pattern matches no register"
        }
    }
}

# Check that every register of the units has a stage
set strays {}
dict for {full plain} $registers {
    foreach unit $stage_units {
        if {[matches $unit* $plain] && ![dict exists $stage_of $full]} {
            lappend strays $plain
        }
    }
}
if {[llength $strays]} {
    fail "[llength $strays] registers of the staged units have no stage: [lrange $strays 0 4]"
}

# Find the worst setup path into each stage
# Scan inputs are left out, because shift paths belong to the shift mode. SRAM pins are left out,
# because paths into and out of the SRAMs are excepted from the balance.
proc stage_targets {instances} {
    set targets {}
    foreach full $instances {
        set inst [sta::find_instance $full]
        if {[[[[ord::get_db_block] findInst $full] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[[$pin liberty_port] name] ni {SI SE}} {
                lappend targets $pin
            }
        }
    }
    return $targets
}

# Trace the combinational fan-in of a register input
# Returns the cells passed and the registers, macros and ports where the cone starts.
proc fanin_cone {iterm} {
    set cells {}
    set sources {}
    set todo [list $iterm]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo sink]
        set net [$sink getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} {
                lappend sources port:[$bterm getName]
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend sources $inst
                continue
            }
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend todo $input
                }
            }
        }
    }
    return [list [lsort -unique $cells] [lsort -unique $sources]]
}

# Check that a wire stage carries no logic
# Each register input may see only buffers and inverters, plus its own enable and synchronous reset:
# at most two other cells and one source register besides the reset synchronizer, or two where the
# second is an enable, which shows as the register's own output in the cone.
proc logic_in_cone {register cells sources} {
    set gates [llength [lmap inst $cells {
        expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] ? [continue] : $inst}
    }]]
    set holds [expr {$register in $sources}]
    set others {}
    foreach inst $sources {
        if {[string match port:* $inst]} {
            lappend others $inst
        } elseif {$inst ne $register && ![string match u_rst_cfr.* [$inst getName]]} {
            lappend others [$inst getName]
        }
    }
    if {$gates > 2 || [llength $others] > 1 + $holds} {
        return "$gates gates and sources [lrange $others 0 3]"
    }
    return ""
}

# Time the logic stages first, then the wire stages on their data paths alone
# The wire stages are timed with the reset synchronizer's output cut, since their registers'
# synchronous reset is not the wire that the stage carries.
set rows {}
set wire_rows {}
foreach pass {logic wire} {
    foreach stage $pipeline_stages {
        lassign $stage name cycle patterns kind
        if {($kind eq "wire") != ($pass eq "wire")} continue
        if {$pass eq "wire" && ![info exists reset_cut]} {
            set reset_cut [get_pins -of_objects [get_cells u_rst_cfr.rst*] -filter "direction == output"]
            set_disable_timing $reset_cut
        }
        set instances [dict get $members $name]
        if {![llength $instances]} {
            fail "stage $name matches no register"
            continue
        }
        set targets [stage_targets $instances]
        set worst ""
        foreach path_end [find_timing_paths -to $targets -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set points [get_property $path_end points]
                set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set worst [list $slack [get_full_name [get_property $path_end endpoint]] \
                    [get_full_name [get_property $path_end startpoint]] $delay]
            }
        }
        if {$worst eq ""} {
            fail "stage $name has no timed path"
            continue
        }
        lassign $worst slack endpoint startpoint delay
        set row [list $name $cycle [llength $instances] [format %.1f $slack] [string map {\\ ""} $endpoint] \
            [string map {\\ ""} $startpoint]]
        if {$kind ne "wire"} {
            lappend rows $row
            continue
        }

        # Measure the longest wire of a wire stage, register to register
        set longest 0.0
        foreach pin $targets {
            if {[get_property $pin lib_pin_name] eq "CLK"} continue
            set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set iterm [$register findITerm [get_property $pin lib_pin_name]]
            lassign [fanin_cone $iterm] cells sources
            set problem [logic_in_cone $register $cells $sources]
            if {$problem ne ""} {
                fail "wire stage $name: [get_full_name $pin] has logic in its cone, $problem"
                break
            }
            lassign [$register getLocation] sink_x sink_y
            foreach driver $sources {
                if {[string match port:* $driver]} continue
                if {$driver eq $register || [string match u_rst_cfr.* [$driver getName]]} continue
                lassign [$driver getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
                set longest [expr {max($longest, $distance / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
            }
        }
        lappend wire_rows [concat $row [format %.1f $delay] [format %.1f $longest]]
    }
}

# Count the excepted SRAM paths of each stage
# A stage's SRAM inputs are those of the SRAMs sorted into it; its SRAM reads are the inputs of
# its registers that an SRAM output reaches through logic. Both are left out of its slack.
set sram_reads {}
set sram_writes {}
dict for {full plain} $registers {
    set inst [$block findInst $full]
    if {![[$inst getMaster] isBlock]} continue
    if {[dict exists $stage_of $full]} {
        dict incr sram_writes [dict get $stage_of $full]
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set load_master [$load_inst getMaster]
            if {[$load_master isBlock] || [$load_master isSequential]} {
                if {[dict exists $stage_of [$load_inst getName]]} {
                    dict set reached [$load_inst getName]/[[$load getMTerm] getName] [dict get $stage_of [$load_inst getName]]
                }
                continue
            }
            foreach output [$load_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
if {[info exists reached]} {
    dict for {pin stage} $reached {
        dict incr sram_reads $stage
    }
}
proc sram_excepted {name} {
    global sram_reads sram_writes
    set parts {}
    if {[dict exists $sram_writes $name]} {
        lappend parts "inputs of [dict get $sram_writes $name] SRAMs"
    }
    if {[dict exists $sram_reads $name]} {
        lappend parts "[dict get $sram_reads $name] register inputs read from SRAMs"
    }
    return [join $parts "; "]
}

# Report the tables
set line [string repeat - 100]
puts $line
puts [format "%-16s %5s %9s %10s  %s" stage cycle registers "slack ps" "worst endpoint"]
puts $line
foreach row $rows {
    lassign $row name cycle count slack endpoint
    puts [format "%-16s %5d %9d %10.1f  %s" $name $cycle $count $slack $endpoint]
}
puts $line
puts "stage_balance: wire stages, reported apart from the spread"
puts [format "%-16s %5s %9s %10s %10s %10s" stage cycle registers "slack ps" "delay ps" "wire um"]
foreach row $wire_rows {
    lassign $row name cycle count slack endpoint startpoint delay longest
    puts [format "%-16s %5d %9d %10.1f %10.1f %10.1f" $name $cycle $count $slack $delay $longest]
}
puts $line

# Find the spread over every logic stage
if {[llength $rows]} {
    set slacks [lmap row $rows {lindex $row 3}]
    set lowest [tcl::mathfunc::min {*}$slacks]
    set highest [tcl::mathfunc::max {*}$slacks]
    set spread [expr {$highest - $lowest}]
}

# Write the table with the commit and run that it comes from
set origin [build_origin]
set csv [open $csv_path w]
puts $csv "# Generated by scripts/stage_balance.tcl from [file tail $database] and\
 [expr {$spef eq "" ? "placement estimates" : [file tail $spef]}], $origin. Worst setup slack\
 into each stage at SS in the functional mode, in ps; SRAM inputs and paths from SRAM outputs are excepted, as\
 sram_excepted says for each stage; wire stages give their path delay and longest register-to-register distance in um."
if {[info exists spread]} {
    puts $csv [format "# Spread over %d logic stages: %.1f ps, from %.1f to %.1f ps, limit %.0f ps; wire stages are not in it." \
        [llength $rows] $spread $lowest $highest $spread_max_ps]
}
puts $csv "stage,cycle,kind,registers,slack_ps,endpoint,startpoint,delay_ps,wire_um,sram_excepted"
foreach row [lsort -integer -index 1 [concat $rows $wire_rows]] {
    lassign $row name cycle count slack endpoint startpoint delay longest
    set kind [expr {$delay eq "" ? "logic" : "wire"}]
    set fields [list $name $cycle $kind $count $slack $endpoint $startpoint $delay $longest [sram_excepted $name]]
    puts $csv [join [lmap field $fields {expr {[string match {*,*} $field] ? "\"$field\"" : $field}}] ,]
}
close $csv
puts "stage_balance: table in $csv_path"
foreach row [lsort -integer -index 1 [concat $rows $wire_rows]] {
    set excepted [sram_excepted [lindex $row 0]]
    if {$excepted ne ""} {
        puts "stage_balance: [lindex $row 0] excepts $excepted"
    }
}

# Judge the spread over every logic stage
if {[info exists spread]} {
    puts [format "stage_balance: worst slacks of %d logic stages from %.1f to %.1f ps, spread %.1f ps, limit %.0f ps" \
        [llength $rows] $lowest $highest $spread $spread_max_ps]
    if {$spread > $spread_max_ps} {
        fail [format "spread %.1f ps is over %.0f ps" $spread $spread_max_ps]
    }
}
if {[llength $rows] + [llength $wire_rows] != [llength $pipeline_stages]} {
    fail "[expr {[llength $rows] + [llength $wire_rows]}] of [llength $pipeline_stages] stages timed"
}

puts "stage_balance: [expr {$failures ? "FAIL, $failures problems" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
