# Functional ECO on the final database, fourth stage: timing repair on the routed layout
# The repair stage times the new nets with no wire, and routing around the start wires
# lengthens them: in build cfr_engine_eco12 the counters missed setup at SS by 75.7 ps once
# routed, and a configuration register that gained a distant load in the read multiplexer
# (u_regs.cfg_pol_scale, 3.3 fF before, 13.2 fF after) took a start path to tap_en[4] from
# +75.0 ps to -7.6 ps. This stage times the routed layout on its extraction and, with every
# start cell marked dont_touch, resizes new cells; puts a buffer between a start driver and its
# new loads where that driver is on a failing path; splits every net over a slew or load limit
# with buffers; and repairs hold with buffers. The nets of every cell that it adds or changes
# are routed again by the next stage.
source flow/common.tcl
source flow/eco_common.tcl
lappend analysis_corners $clock_slew_corner
open_eco_database $build/eco_routed.odb
foreach corner $analysis_corners {
    read_spef -corner $corner $build/eco_routed.spef
}
set block [ord::get_db_block]
set eco_isolation_buffer BUFx4_ASAP7_75t_L
set isolated 0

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

# Nets with a pin over the slew or load limit
# Sign-off holds each pin to Liberty's max_transition, 320 ps on every ASAP7 cell pin, and the
# search runs 8% under it, as in release 1.0.1's timing ECO.
set_max_transition [expr {320 * 0.92}] [current_design]
proc limit_nets {} {
    global build
    set path $build/eco_fix_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $path
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set nets {}
    foreach line $lines {
        if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
            if {[string match *VIOLATED* $line]} {
                error "eco: unparsed line in $path: $line"
            }
            continue
        }
        set pins [get_pins -quiet [string map {[ ? ] ?} $name]]
        if {[llength $pins] != 1} {
            error "eco: [llength $pins] pins match $name in $path"
        }
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pins]]]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

# Hang loads of a driver on new buffers, with the marks off, since the loads may be start
# cells: up to 16 loads on one buffer beside the driver, more in groups of up to 16 by their
# x position, each on a buffer at the group's centre
proc isolate {iterm loads reason} {
    global eco_isolation_buffer isolated start_names block
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set net [$iterm getNet]
    set net_name [$net getName]
    if {[llength $loads] <= 16} {
        set groups [list $loads]
        set places [list [center [$iterm getInst]]]
    } else {
        set sorted [lsort -command {apply {{a b} {
            expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
        }}} $loads]
        set count [expr {int(ceil([llength $sorted] / 16.0))}]
        set size [expr {int(ceil([llength $sorted] / double($count)))}]
        set groups {}
        set places {}
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            set group [lrange $sorted $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign [center [$load getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend groups $group
            lappend places [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    mark_start_cells $start_names 0
    foreach group $groups place $places {
        lassign $place x y
        insert_buffer -buffer_cell $eco_isolation_buffer -net $net_name -load_pins [lmap load $group {sta_pin $load}] \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
        puts "eco: $net_name drives [llength $group] loads through eco_isolate_$isolated ($reason)"
        incr isolated
    }
    mark_start_cells $start_names 1
}

# The driver's own loads on a net, and those of them that are new cells
proc net_loads {iterm} {
    global new_names
    set loads {}
    set new_loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lappend loads $load
        if {[dict exists $new_names [[$load getInst] getName]] && [[$load getMTerm] getSigType] ne "CLOCK"} {
            lappend new_loads $load
        }
    }
    return [list $loads $new_loads]
}

# Setup: new cells are resized or given a faster threshold voltage. Buffering and the other
# moves are skipped: a buffer move tried to disconnect a dont_touch start cell (ODB-0370).
set over_limits [limit_nets]
if {$worst_setup < $eco_setup_margin_ps} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal -skip_size_down -verbose
}

# A start driver on a path still under the margin whose net gained new loads drives them
# through a buffer beside it, so that the start net carries one pin more and no long wire.
set split_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        # Clock nets keep their tree: a new register's clock pin is hooked to its leaf on purpose.
        if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
        lassign [net_loads $iterm] loads new_loads
        if {![llength $new_loads]} continue
        if {[get_property [sta_pin $iterm] slack_max] >= $eco_setup_margin_ps} continue
        isolate $iterm $new_loads "setup"
        lappend split_nets [$net getName]
    }
}

# Slew and load: a net over a limit is split too, by the same buffers, since the resizer
# cannot buffer a net with dont_touch loads (RSZ-3006 on u_regs.tap_addr[3], whose net had been
# routed again, in build cfr_engine_eco18), and its buffer trees built from the global routes
# of an edited block failed (RSZ-0074 on one of its own buffers in the same build). A start
# driver's new loads go on the buffers if it has any, else all its loads; a new driver's loads
# all go (the scan enable of the new registers, one net of 67 pins, reached 667 ps at SS once
# routed in build cfr_engine_eco12). The list was taken on the routed extraction, before any
# change.
foreach net $over_limits {
    if {[$net getName] in $split_nets} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "eco: clock net [$net getName] is over a slew or load limit"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [net_loads $iterm] loads new_loads
        if {[dict exists $start_names [[$iterm getInst] getName]] && [llength $new_loads]} {
            set loads $new_loads
        }
        isolate $iterm $loads "over a limit"
        lappend split_nets [$net getName]
    }
}

# The split nets lose their extraction, which still holds the wires to the loads that moved
# behind a buffer: the routed parasitics are read again without them, so that they count with
# no wire until the next route.
if {[llength $split_nets]} {
    copy_spef_without $build/eco_routed.spef $build/eco_fix_kept.spef $split_nets
    foreach corner $analysis_corners {
        read_spef -corner $corner $build/eco_fix_kept.spef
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
