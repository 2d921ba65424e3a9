# Functional ECO on the final database, second stage: timing repair with new cells alone
# Every start cell is marked dont_touch, so the resizer can only size the new cells and add
# buffers. Timing reads the start database's extracted parasitics for each net that the edits
# left alone, and placement estimates for the new and changed nets. This session runs no global
# route: the resizer builds its buffer trees from the global router's routes when it has them,
# and on an edited block those failed (RSZ-0074 in the development runs, with either source of
# parasitics).
source flow/common.tcl
source flow/eco_common.tcl
set start_build $::env(ECO_START_BUILD)
open_eco_database $build/eco_edited.odb
set block [ord::get_db_block]

lassign [split_cells [read_names $build/eco_added_cells.txt]] added start_names
set start_cells [note_placement $start_names]
set changed_nets [read_names $build/eco_changed_nets.txt]

# Clock nets keep their start parasitics: estimates of a clock leaf moved its registers' clock
# arrival by several picoseconds and showed hold misses on start paths (build cfr_engine_eco9).
# The new registers' clock pins are missing from those parasitics, so their clock wires count
# as none until the nets are routed and extracted.
set estimated_nets [lmap name $changed_nets {
    set net [$block findNet $name]
    expr {[$net getSigType] eq "CLOCK" || [string match clknet_* $name] ? [continue] : $name}
}]
set missing [copy_spef_without $start_build/6_final.spef $build/eco_start_kept.spef $estimated_nets]
set missing [lmap name $missing {expr {[string match eco_* $name] ? [continue] : $name}}]
if {[llength $missing]} {
    error "eco: [llength $missing] changed nets are not in the start parasitics: [lrange $missing 0 4]"
}
puts "eco: [llength $changed_nets] changed nets, [llength $estimated_nets] of them left out of the start parasitics"
# The new and changed nets count with no wire here: read_spef drops the resizer's estimates of
# every net, and with the resizer's estimates of the changed nets read as a second file after
# the start parasitics, 348 start paths into an SRAM showed hold misses of up to 44.6 ps
# (build cfr_engine_eco13), so that file is not used. The
# routed repair (flow/eco_fix.tcl) times the new nets on their extraction: in build
# cfr_engine_eco12 the counters missed setup at SS by 75.7 ps once routed, against +44.8 ps here.
estimate_parasitics -placement
foreach corner $analysis_corners {
    read_spef -corner $corner $build/eco_start_kept.spef
}
lassign [report_worst $build/eco_repair_before.rpt 5 "before the repair"] worst_setup worst_hold

# Repair, within the margins of flow/eco_common.tcl; what routing then takes from the new paths
# is repaired on the routed layout (flow/eco_fix.tcl)
mark_start_cells $start_names 1
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_case_analysis [get_ports $scan_enable_port]
# Setup: new cells are resized or given a faster threshold voltage. Buffering and the other
# moves are skipped: a buffer move tried to disconnect a dont_touch start cell (ODB-0370 in
# build cfr_engine_eco13), and the resizer crashed in buffer removal on a dont_touch buffer
# (signal 11 in UnbufferMove).
if {[sta::worst_slack -max] < $eco_setup_margin_ps} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal -skip_size_down -verbose
}
# The hold repair only adds buffers, and it must reconnect the pin of a start register, which a
# dont_touch cell refuses (RSZ-3009), so the marks go before it. The check below still fails the
# stage if any start cell was resized or moved.
mark_start_cells $start_names 0
if {[sta::worst_slack -min] < $eco_hold_margin_ps} {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
}
set_case_analysis 0 [get_ports $scan_enable_port]
set repair_cells [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
puts "eco: [llength $repair_cells] cells added by the repair"

# Legalize every new cell, the resized ones among them, with the start cells locked
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_names [$inst getName]] ? [continue] : $inst}}]
legalize_new $new_cells
set moved [moved_start_cells]
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved or changed in the repair: [lrange $moved 0 4]"
}

set route_nets $changed_nets
foreach inst $repair_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend route_nets [$net getName]
        }
    }
}
set route_nets [lsort -unique [lmap name $route_nets {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
write_names $build/eco_route_nets.txt $route_nets
write_names $build/eco_repair_cells.txt [lmap inst $repair_cells {$inst getName}]
# The slack reads the resizer's last parasitics; the route stage extracts and times again.
puts [format "eco: after the repair, worst setup %.1f ps, worst hold %.1f ps, %d nets to route" \
    [sta::worst_slack -max] [sta::worst_slack -min] [llength $route_nets]]
write_db $build/eco_repaired.odb
