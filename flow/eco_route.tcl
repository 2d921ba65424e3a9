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
# Routing blockages from earlier attempts
# Where an earlier attempt of this stage ended with a wire too close to a macro's edge, a
# blockage along that edge keeps the router's vias off it in this attempt (below). The blockages
# are removed before the database is written; the router has kept every wire clear of them.
set blocks_file $build/${prefix}_blocks.txt
set blockages {}
if {[file exists $blocks_file]} {
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    foreach line [read_names $blocks_file] {
        lassign $line layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco: no layer $layer_name in $blocks_file"
        }
        lappend blockages [odb::dbObstruction_create $block $layer \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    puts "eco: [llength $blockages] routing blockages from earlier attempts"
}

set nets_routed [route_changed $nets $new_cells $prefix]
set violations [router_violations $build/${prefix}_drc.rpt]

# A violation between a wire and a macro that the router could not clear
# The router leaves a via's enclosure too close to a macro's edge (build cfr_engine_eco of run
# 2026-12-26-eco-make: M2 beside the east edge of u_tracker.u_map.macro_256x64, 15 nm off it).
# A blockage over the spot alone moved the violation 0.17 um along the edge in the next attempt,
# so the stage writes a blockage along the macro's whole edge on that layer, from 0.05 um inside
# the macro out to the far side of the violation, and starts again from its input (the make rule
# allows six attempts). Any other violation stops the stage.
if {$violations && [info exists ::env(ECO_LOG)]} {
    set dbu [$block getDbUnitsPerMicron]
    set file [open $build/${prefix}_drc.rpt]
    set text [read $file]
    close $file
    set more {}
    set other 0
    foreach item [regexp -all -inline -indices -line {^\s*violation type:} $text] {
        set start [lindex $item 0]
        set next [string first "violation type:" $text [expr {$start + 16}]]
        set entry [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
        if {![regexp {srcs:([^\n]*)} $entry match sources]
            || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $entry match x0 y0 x1 y1 layer_name]} {
            error "eco: unread violation in $build/${prefix}_drc.rpt: $entry"
        }
        set strip {}
        if {[regexp {inst:(\S+)} $sources match inst_name] && [string match "*net:*" $sources]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}] \
                    mx0 my0 mx1 my1
                if {abs($x0 - $mx1) < 0.002} {
                    set strip [list [expr {$mx1 - 0.05}] $my0 $x1 $my1]
                } elseif {abs($x1 - $mx0) < 0.002} {
                    set strip [list $x0 $my0 [expr {$mx0 + 0.05}] $my1]
                } elseif {abs($y0 - $my1) < 0.002} {
                    set strip [list $mx0 [expr {$my1 - 0.05}] $mx1 $y1]
                } elseif {abs($y1 - $my0) < 0.002} {
                    set strip [list $mx0 $y0 $mx1 [expr {$my0 + 0.05}]]
                }
            }
        }
        if {[llength $strip]} {
            lappend more [format "%s %.4f %.4f %.4f %.4f" $layer_name {*}$strip]
        } else {
            incr other
        }
    }
    if {!$other && [llength $more]} {
        set previous [expr {[file exists $blocks_file] ? [read_names $blocks_file] : {}}]
        write_names $blocks_file [lsort -unique [concat $previous $more]]
        puts "eco: restart with [llength $more] more routing blockages: $more"
        error "eco: restart"
    }
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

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
