# Functional ECO on the final database, third and fifth stage: route the changed nets, refill
# and report
# ECO_ROUND 1 routes the repaired database (eco_repaired.odb) into eco_routed.odb; ECO_ROUND 2
# routes the nets of the routed repair (eco_fixed.odb, flow/eco_fix.tcl) into 5_3_eco.odb.
source flow/common.tcl
source flow/eco_common.tcl
lappend analysis_corners $clock_slew_corner
set round $::env(ECO_ROUND)
if {$round == 1} {
    set input eco_repaired
    set net_list eco_route_nets.txt
    set cell_lists {eco_added_cells.txt eco_repair_cells.txt}
    set prefix eco_route
    set output eco_routed
} elseif {$round == 2} {
    set input eco_fixed
    set net_list eco_fix_nets.txt
    set cell_lists {eco_fix_cells.txt}
    set prefix eco_route2
    set output 5_3_eco
} else {
    error "ECO_ROUND is $round, not 1 or 2"
}
open_eco_database $build/$input.odb
set block [ord::get_db_block]

set nets [lmap name [read_names $build/$net_list] {
    set net [$block findNet $name]
    expr {$net eq "NULL" ? [error "eco: no net $name"] : $net}
}]
set new_cells {}
foreach list $cell_lists {
    lappend new_cells {*}[lmap name [read_names $build/$list] {find_instance $name}]
}
set nets_routed [route_changed $nets $new_cells $prefix]
set violations [router_violations $build/${prefix}_drc.rpt]

# Fill the rows again
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies
write_db $build/$output.odb

# Report
set_max_transition 320 [current_design]
extract_routed $build/$output.spef
file delete $build/$output.rpt
report_filled_placement $build/$output.rpt
report_corner_timing $build/$output.rpt
set report [open $build/$output.rpt a]
puts $report [format "%-28s %d" "router violations" $violations]
puts $report [format "%-28s slew %d  load %d" "pins over Liberty limits" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report [exec cat $build/eco_counts.txt]
puts $report [format "%-28s %d" "cells added by the repair" [llength [read_names $build/eco_repair_cells.txt]]]
if {$round == 2} {
    puts $report [format "%-28s %d" "cells added on the route" [llength [read_names $build/eco_fix_added.txt]]]
    puts $report [format "%-28s %d" "cells changed on the route" \
        [expr {[llength [read_names $build/eco_fix_cells.txt]] - [llength [read_names $build/eco_fix_added.txt]]}]]
}
puts $report [format "%-28s %d" "nets routed again" $nets_routed]
close $report
report_clock_pin_slew $build/$output.rpt SS
set over [report_clock_pin_slew $build/$output.rpt]
puts [exec cat $build/$output.rpt]
if {$violations} {
    error "eco: $violations router violations"
}
if {$over} {
    error "eco: $over clock pins over $clock_pin_slew_limit_ps ps at $clock_slew_corner after the last route"
}
