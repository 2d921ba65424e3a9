# Functional ECO on the final database, fourth stage: timing repair on the routed layout
# The repair stage times the new nets on placement estimates, which routing around the start
# wires lengthens: in build cfr_engine_eco12 the counters missed setup at SS by 75.7 ps once
# routed, and a configuration register that gained a distant load in the read multiplexer
# (u_regs.cfg_pol_scale, 3.3 fF before, 13.2 fF after) took a start path to tap_en[4] from
# +75.0 ps to -7.6 ps. This stage times the routed layout on its extraction and, with every
# start cell marked dont_touch, resizes new cells, puts a buffer between a start driver on a
# failing path and the new loads it gained, and repairs hold with buffers. The nets of every
# cell that it adds or changes are routed again by the next stage.
source flow/common.tcl
source flow/eco_common.tcl
lappend analysis_corners $clock_slew_corner
open_eco_database $build/eco_routed.odb
foreach corner $analysis_corners {
    read_spef -corner $corner $build/eco_routed.spef
}
set block [ord::get_db_block]
set eco_isolation_buffer BUFx4_ASAP7_75t_L

# The timing pin of a cell's pin, by a pattern that stands for the brackets in its name
proc sta_pin {iterm} {
    set pattern [string map {[ ? ] ? \\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pins [get_pins $pattern]
    if {[llength $pins] != 1} {
        error "eco: [llength $pins] pins match $pattern"
    }
    return $pins
}

# Fill and decap come out again, so that new and resized cells have free sites
set fill [remove_fill]
puts "eco: $fill fill and decap cells removed"

lassign [split_cells [concat [read_names $build/eco_added_cells.txt] [read_names $build/eco_repair_cells.txt]]] \
    new_names start_names
set start_cells [note_placement $start_names]
set before [note_placement]
lassign [report_worst $build/eco_fix_before.rpt 10 routed] worst_setup worst_hold

mark_start_cells $start_names 1
unset_case_analysis [get_ports $scan_enable_port]
# The resizer updates the global router's nets when it changes a cell, so the incremental
# global route is open around it (without it, swapping a cell crashed in addDirtyNet).
global_route -start_incremental

# Slew, load and fanout: the scan enable of the new registers is one new net, which reached
# 667 ps at SS once routed in build cfr_engine_eco12. Sign-off holds each pin to Liberty's
# max_transition, 320 ps on every ASAP7 cell pin, and the search runs 8% under it, as in
# release 1.0.1's timing ECO.
set_max_transition [expr {320 * 0.92}] [current_design]
repair_design -verbose

# Setup: new cells are resized or given a faster threshold voltage. Buffering and the other
# moves are skipped: a buffer move tried to disconnect a dont_touch start cell (ODB-0370).
if {$worst_setup < $eco_setup_margin_ps} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal -skip_size_down -verbose
}

# A start driver on a path still under the margin whose net gained new loads drives them
# through a buffer beside it, so that the start net carries one pin more and no long wire.
set isolated 0
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        # Clock nets keep their tree: a new register's clock pin is hooked to its leaf on purpose.
        if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
        set new_loads [lmap load [$net getITerms] {
            expr {$load ne $iterm && [dict exists $new_names [[$load getInst] getName]] &&
                  [[$load getMTerm] getSigType] ne "CLOCK" ? $load : [continue]}
        }]
        if {![llength $new_loads]} continue
        if {[get_property [sta_pin $iterm] slack_max] >= $eco_setup_margin_ps} continue
        set pins [lmap load $new_loads {sta_pin $load}]
        lassign [center $inst] x y
        insert_buffer -buffer_cell $eco_isolation_buffer -net [$net getName] -load_pins $pins \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
        puts "eco: [$net getName] drives [llength $new_loads] new loads through eco_isolate_$isolated"
        incr isolated
    }
}

# Hold: buffers alone, with the marks off, since the repair reconnects start registers' pins
mark_start_cells $start_names 0
if {[sta::worst_slack -min] < $eco_hold_margin_ps} {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
}
set_case_analysis 0 [get_ports $scan_enable_port]
global_route -end_incremental

# Legalize the cells that this stage added or changed, with every other cell locked
set fix_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend fix_cells $inst
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 3]} {
        lappend fix_cells $inst
    }
}
puts "eco: [llength $fix_cells] cells added or changed, $isolated isolation buffers"
legalize_new $fix_cells
set moved [moved_start_cells]
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved or changed in the repair: [lrange $moved 0 4]"
}

# The nets to route again: every net of a cell that this stage added or changed
set route_nets {}
foreach inst $fix_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            lappend route_nets [$net getName]
        }
    }
}
set route_nets [lsort -unique $route_nets]
set added [lmap inst $fix_cells {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
write_names $build/eco_fix_nets.txt $route_nets
write_names $build/eco_fix_cells.txt [lmap inst $fix_cells {$inst getName}]
write_names $build/eco_fix_added.txt $added
puts [format "eco: after the repair, worst setup %.1f ps, worst hold %.1f ps, %d cells added, %d nets to route" \
    [sta::worst_slack -max] [sta::worst_slack -min] [llength $added] [llength $route_nets]]
write_db $build/eco_fixed.odb
