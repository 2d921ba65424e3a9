# Functional ECO on the final database, third stage: route the changed nets, refill and report
source flow/common.tcl
source flow/eco_common.tcl
lappend analysis_corners $clock_slew_corner
open_eco_database $build/eco_repaired.odb
set block [ord::get_db_block]

set nets [lmap name [read_names $build/eco_route_nets.txt] {
    set net [$block findNet $name]
    expr {$net eq "NULL" ? [error "eco: no net $name"] : $net}
}]
set new_cells [lmap name [concat [read_names $build/eco_added_cells.txt] [read_names $build/eco_repair_cells.txt]] {
    find_instance $name
}]
set nets_routed [route_changed $nets $new_cells eco_route]
set violations [router_violations $build/eco_route_drc.rpt]

# Fill the rows again
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies
write_db $build/5_3_eco.odb

# Report
set_max_transition 320 [current_design]
extract_routed $build/5_3_eco.spef
file delete $build/5_3_eco.rpt
report_filled_placement $build/5_3_eco.rpt
report_corner_timing $build/5_3_eco.rpt
set report [open $build/5_3_eco.rpt a]
puts $report [format "%-28s %d" "router violations" $violations]
puts $report [format "%-28s slew %d  load %d" "pins over Liberty limits" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report [exec cat $build/eco_counts.txt]
puts $report [format "%-28s %d" "cells added by the repair" [llength [read_names $build/eco_repair_cells.txt]]]
puts $report [format "%-28s %d" "nets routed again" $nets_routed]
close $report
report_clock_pin_slew $build/5_3_eco.rpt SS
set over [report_clock_pin_slew $build/5_3_eco.rpt]
puts [exec cat $build/5_3_eco.rpt]
if {$violations} {
    error "eco: $violations router violations"
}
if {$over} {
    error "eco: $over clock pins over $clock_pin_slew_limit_ps ps at $clock_slew_corner after the last route"
}
