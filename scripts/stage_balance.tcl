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
# Scan inputs are left out, because shift paths belong to the shift mode.
set rows {}
foreach stage $pipeline_stages {
    lassign $stage name cycle
    set instances [dict get $members $name]
    if {![llength $instances]} {
        fail "stage $name matches no register"
        continue
    }
    set targets {}
    foreach full $instances {
        foreach pin [get_pins -of_objects [sta::find_instance $full] -filter "direction == input"] {
            if {[[$pin liberty_port] name] ni {SI SE}} {
                lappend targets $pin
            }
        }
    }
    set worst ""
    foreach path_end [find_timing_paths -to $targets -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end endpoint]] \
                [get_full_name [get_property $path_end startpoint]]]
        }
    }
    if {$worst eq ""} {
        fail "stage $name has no timed path"
        continue
    }
    lassign $worst slack endpoint startpoint
    lappend rows [list $name $cycle [llength $instances] [format %.1f $slack] [string map {\\ ""} $endpoint] \
        [string map {\\ ""} $startpoint]]
}

# Report the table
# The tap address and tap read stages are the pulse SRAM's read, which the stage-balance target excepts.
set sram_read_stages {tap_address tap_error}
# The target covers the peak path and the generators. The combine stages after them are reported,
# and their spread is printed beside the target's, but they are not judged.
set combine_stages {pair_sum correction difference output}
set line [string repeat - 100]
puts $line
puts [format "%-16s %5s %9s %10s  %s" stage cycle registers "slack ps" "worst endpoint"]
puts $line
foreach row $rows {
    lassign $row name cycle count slack endpoint
    set mark [expr {$name in $sram_read_stages ? "*" : ($name in $combine_stages ? "+" : " ")}]
    puts [format "%-16s %5d %9d %10.1f%s %s" $name $cycle $count $slack $mark $endpoint]
}
puts $line

set csv [open $csv_path w]
puts $csv "stage,cycle,registers,slack_ps,endpoint,startpoint"
foreach row $rows {
    puts $csv [join [lmap field $row {expr {[string match {*,*} $field] ? "\"$field\"" : $field}}] ,]
}
close $csv
puts "stage_balance: table in $csv_path"

# Judge the spread
puts "stage_balance: * SRAM read, + combine: reported but left out of the spread"
set with_combine [lmap row $rows {expr {[lindex $row 0] in $sram_read_stages ? [continue] : [lindex $row 3]}}]
if {[llength $with_combine]} {
    puts [format "stage_balance: spread with the combine stages %.1f ps, not judged" \
        [expr {[tcl::mathfunc::max {*}$with_combine] - [tcl::mathfunc::min {*}$with_combine]}]]
}
set balanced_rows [lmap row $rows {
    expr {[lindex $row 0] in $sram_read_stages || [lindex $row 0] in $combine_stages ? [continue] : $row}
}]
if {[llength $balanced_rows]} {
    set slacks [lmap row $balanced_rows {lindex $row 3}]
    set lowest [tcl::mathfunc::min {*}$slacks]
    set highest [tcl::mathfunc::max {*}$slacks]
    set spread [expr {$highest - $lowest}]
    puts [format "stage_balance: worst slacks from %.1f to %.1f ps, spread %.1f ps, limit %.0f ps" \
        $lowest $highest $spread $spread_max_ps]
    if {$spread > $spread_max_ps} {
        fail [format "spread %.1f ps is over %.0f ps" $spread $spread_max_ps]
    }
}
if {[llength $rows] != [llength $pipeline_stages]} {
    fail "[llength $rows] of [llength $pipeline_stages] stages timed"
}

puts "stage_balance: [expr {$failures ? "FAIL, $failures problems" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
