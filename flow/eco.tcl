# Timing ECO on the routed layout
source flow/common.tcl
read_db $build/5_2_route.odb
read_corner_libraries
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_files
set_parasitic_layers
set_routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# Read the sign-off parasitics, or extract them afresh
set spef_files {}
foreach corner $analysis_corners {
    set found [glob -nocomplain build/signoff/[file tail $build]/parasitics/$corner*.spef]
    if {[llength $found] == 1} {
        lappend spef_files $corner [lindex $found 0]
    }
}
if {[llength $spef_files] != 2 * [llength $analysis_corners] ||
    [file mtime [lindex $spef_files 1]] < [file mtime $build/5_2_route.odb]} {
    set spef_files {}
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/5_3_eco_start.spef
    foreach corner $analysis_corners {
        lappend spef_files $corner $build/5_3_eco_start.spef
    }
}
foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
    puts "parasitics at $corner: $spef"
}
report_filled_placement $build/5_3_eco_start.rpt
report_corner_timing $build/5_3_eco_start.rpt

# Decide whether there is anything to mend
set violations [router_violations $build/5_2_route_drc.rpt]
set setup_endpoints [sta::endpoint_violation_count max]
set hold_endpoints [sta::endpoint_violation_count min]
set repairs {}
foreach {check count} [list setup $setup_endpoints hold $hold_endpoints] {
    if {$count > $eco_max_endpoints} {
        puts "eco: $count $check endpoints fail, over the $eco_max_endpoints an ECO takes, so $check is left alone"
    } elseif {$count > 0} {
        lappend repairs $check
    }
}
if {![llength $repairs]} {
    puts "eco: nothing to repair, the routed layout passes through unchanged"
} else {
    # Note every cell's master and place
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair
    global_route -start_incremental
    unset_case_analysis [get_ports $scan_enable_port]
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $repair_setup_margin_ps -verbose
    }
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $hold_margin_ps -verbose
    }
    set_case_analysis 0 [get_ports $scan_enable_port]

    # Move only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Drop every signal wire and route again on the guides
    # Rerouting only the touched nets stopped the router with DRT-0206 (a broken net), so every
    # signal net is routed afresh on its guides, which the incremental route keeps for the rest.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    puts "eco: $touched nets to route again"
    global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt
    detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
    set violations [router_violations $build/5_3_eco_drc.rpt]
}

# Fill the rows
# The taps stay, and fill goes in after routing as in the platform's own flow.
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

write_db $build/5_3_eco.odb

# Report
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_3_eco.spef
foreach corner $analysis_corners {
    read_spef -corner $corner $build/5_3_eco.spef
}
report_filled_placement $build/5_3_eco.rpt
report_corner_timing $build/5_3_eco.rpt
set report [open $build/5_3_eco.rpt a]
puts $report [format "%-28s %d" "router violations" $violations]
close $report
