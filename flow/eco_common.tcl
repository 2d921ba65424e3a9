# Procedures shared by the stages of the functional ECO

# Read a database with the libraries, constraints and layer settings of the routed flow
proc open_eco_database {path} {
    global dont_use_cells sdc_files clock_routing_layers
    read_db $path
    read_corner_libraries
    set_dont_use $dont_use_cells
    set ::clock_tree_built 1
    read_constraints $sdc_files
    set_parasitic_layers
    set_routing_layers -clock $clock_routing_layers
}

# Find an instance by its name as written in a netlist
proc find_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name in the database"
}

proc find_pin {inst pin} {
    foreach candidate [list $pin [string map {[ \\[ ] \\]} $pin]] {
        set iterm [$inst findITerm $candidate]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no pin $pin"
}


proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove every fill and decap cell and return how many
# Every free site of a filled database holds fill or decap, so new cells have no room until
# they go. Both are put back after routing.
proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Return a set of the given names, and a set of the names of every other cell (the start cells)
proc split_cells {new_list} {
    set new_names [dict create]
    foreach name $new_list {
        dict set new_names $name 1
    }
    set start_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            dict set start_names [$inst getName] 1
        }
    }
    return [list $new_names $start_names]
}

# Mark the start cells dont_touch, or clear every mark
proc mark_start_cells {start_names mark} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$mark || [dict exists $start_names [$inst getName]]} {
            $inst setDoNotTouch $mark
        }
    }
}

# Print the worst setup and hold slack, write the worst endpoints of each path group, and
# return both slacks
proc report_worst {path count label} {
    set worst [list [sta::worst_slack -max] [sta::worst_slack -min]]
    puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $label {*}$worst]
    report_checks -path_delay max -group_path_count $count -format end > $path
    report_checks -path_delay min -group_path_count $count -format end >> $path
    return $worst
}

# Repair margins of the repair stages
# They leave the start paths alone: release 1.0.1 signed off with setup above 44 ps and hold
# above 9 ps, so only paths through the change fall below them.
set eco_setup_margin_ps 20
set eco_hold_margin_ps 8

# Legalize the new cells with every start cell locked
set new_cell_padding_sites 2
# A new cell keeps two sites clear of its neighbours. One that abuts a start cell changes that
# cell's pin access, and the router then stops on the start cell's old wire (DRT-1231). The
# gaps are filled after routing.
proc legalize_new {new_cells} {
    global new_cell_padding_sites
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $new_cells} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set patterns [lmap inst $new_cells {string map {[ ? ] ? \\ ""} [$inst getName]}]
    set_placement_padding -instances [get_cells $patterns] -left $new_cell_padding_sites -right $new_cell_padding_sites
    detailed_placement
    set_placement_padding -instances [get_cells $patterns] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Note where each cell stands, to check later that none of them moved
proc note_placement {{names {}}} {
    set cells [dict create]
    set every [expr {[dict size $names] == 0}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$every && ![dict exists $names [$inst getName]]} continue
        set box [$inst getBBox]
        dict set cells [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# Check that no start cell moved
proc moved_start_cells {} {
    global start_cells
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        set box [$inst getBBox]
        lassign [dict get $start_cells $name] x y orient master
        if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
            lappend moved $name
        }
    }
    return $moved
}

# Find the cells in the same row within two sites of a cell
proc cells_beside {inst} {
    set box [$inst getBBox]
    set reach [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        lappend found $other
    }
    return $found
}


# Route the changed nets alone
# The router keeps every other wire. In its first three iterations it routes only nets without
# wires and holds the rest; later ones may move old wires beside a violation. The global router,
# in incremental mode, routes only the nets made while that mode is open, so each net to route
# is made again under its own name, with its pins, signal type and non-default rule, and the
# global router gives it guides that reach every pin it now has (a net with a port keeps its net
# and its old guides). The nets whose wires cross a new cell join the changed ones from the
# start. The detailed router then runs once, every iteration. Where it stops with DRT-1231 (a
# pin without access point; the pin is read from this stage's log, which make names in
# ECO_LOG), the pin's net is written to a list, and make runs the stage again from the repaired
# database with that net's wires destroyed too.
proc drop_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc make_again {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $net
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial]}]
}

proc access_nets {routed} {
    set log [open $::env(ECO_LOG)]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set nets {}
    foreach {match pin} $pins {
        set cut [string last / $pin]
        set inst [find_instance [string map {\\ ""} [string range $pin 0 [expr {$cut - 1}]]]]
        set iterm [find_pin $inst [string range $pin [expr {$cut + 1}] end]]
        # The pin's own net, or if that is routed again already, the nets of its cell and of
        # the cells beside it
        set net [$iterm getNet]
        if {[signal_net $net] && $net ni $routed} {
            if {$net ni $nets} {
                lappend nets $net
            }
            continue
        }
        foreach cell [concat [list $inst] [cells_beside $inst]] {
            foreach other [$cell getITerms] {
                set net [$other getNet]
                if {[signal_net $net] && $net ni $routed && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# Find the nets whose wires on M1, V1 or M2 cross a new cell or pass within 36 nm of it
# Such a wire ran over fill before the ECO. The router holds it in its first iterations and
# then could not move it off a new cell's pins and blockages (668 violations left in build
# cfr_engine_eco9), so these nets are routed again from the first round.
proc nets_over_cells {cells} {
    set block [ord::get_db_block]
    set bin 2000
    set halo 36
    set boxes [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend boxes "$bx $by" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set layers [dict create M1 1 V1 1 M2 1]
    set found {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || ![dict exists $layers [$layer getName]]} continue
                set sx0 [$shape xMin]; set sy0 [$shape yMin]; set sx1 [$shape xMax]; set sy1 [$shape yMax]
                for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
                    for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
                        if {![dict exists $boxes "$bx $by"]} continue
                        foreach b [dict get $boxes "$bx $by"] {
                            lassign $b x0 y0 x1 y1
                            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { set hit 1; break }
                        }
                    }
                }
            }
        }
        rename $itr ""
        if {$hit} { lappend found $net }
    }
    return $found
}

# Route nets globally afresh, each made again, and return them with the kept nets
# The kept nets lose only their wires: their pins have not changed, so their old guides still
# reach every pin, and the detailed router routes them there. Made again, a net that only
# crossed a new cell could come back on low layers: the output of _77684_ (gen_slice[0]), on
# M6 in release 1.0.1, came back on M2 to M4 over 50 um more and took a start path from +84.3
# to +19.4 ps (build cfr_engine_eco18).
proc route_globally {nets kept report} {
    global build
    global min_routing_layer max_routing_layer routing_adjustment
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    # A kept net without old guides is made again like the others.
    set nets [concat $nets [lmap net $kept {expr {[llength [$net getGuides]] ? [continue] : $net}}]]
    set kept [lmap net $kept {expr {[llength [$net getGuides]] ? $net : [continue]}}]
    global_route -start_incremental
    set nets [lmap net $nets {
        if {[llength [$net getBTerms]]} {
            drop_wires [list $net]
            set net
        } else {
            make_again $net
        }
    }]
    global_route -end_incremental -congestion_report_file $build/${report}_congestion.rpt
    drop_wires $kept
    puts "eco: [llength $nets] nets routed globally again, [llength $kept] on their old guides"
    set nets [concat $nets $kept]
    # A net of fewer than two pins has nothing to route.
    set missing [lmap net $nets {
        expr {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? [continue] : [$net getName]}
    }]
    if {[llength $missing]} {
        error "eco: [llength $missing] nets have no route guides after the global route: [lrange $missing 0 4]"
    }
    return $nets
}

proc route_changed {nets new_cells report} {
    global build
    set block [ord::get_db_block]
    set routed [lsort -unique [lmap net $nets {expr {[signal_net $net] ? $net : [continue]}}]]
    set over {}
    # ECO_OVER_CELLS=0 leaves the nets that cross new cells to the router, for a diagnostic run
    # (build cfr_engine_eco16 stopped with DRT-1231 on another pin at each attempt).
    if {![info exists ::env(ECO_OVER_CELLS)] || $::env(ECO_OVER_CELLS)} {
        set over [lmap net [nets_over_cells $new_cells] {expr {[signal_net $net] && $net ni $routed ? $net : [continue]}}]
    }
    puts "eco: [llength $over] more nets have wires over the new cells"
    set kept $over
    # Nets that an earlier attempt of this stage found at a pin without access point
    set extra_file $build/${report}_extra.txt
    set extra {}
    if {[file exists $extra_file]} {
        set extra [lmap name [read_names $extra_file] {
            set net [$block findNet $name]
            expr {$net eq "NULL" ? [error "eco: no net $name"] : $net}
        }]
        set extra [lmap net $extra {expr {$net ni $routed && $net ni $kept ? $net : [continue]}}]
        puts "eco: [llength $extra] more nets from earlier attempts' pins without access point"
        set kept [concat $kept $extra]
    }
    # ECO_ROUTE_ALL=1 routes every signal net, for a diagnostic run.
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
        set routed [lmap net [$block getNets] {expr {[signal_net $net] ? $net : [continue]}}]
        set kept {}
    }
    set routed [route_globally $routed $kept $report]
    drop_wires $routed
    puts "eco: routing [llength $routed] nets"
    # One run of the detailed router, every iteration. Its first iterations route only nets
    # without wires and hold every other; later ones rip up around the violations.
    set failed [catch {detailed_route -output_drc $build/${report}_drc.rpt -verbose 1} message]
    if {!$failed} {
        return [llength $routed]
    }
    if {![string match *DRT-1231* $message] || ![info exists ::env(ECO_LOG)]} {
        error $message
    }
    # DRT-1231: a pin without access point in a window of the router, on a net that was not
    # routed again (gen_slice[1].u_gen.product_ii_c20[0][12]/SE in builds cfr_engine_eco9 and
    # eco11). The design cannot be edited again once the router has read it (signal 11 in build
    # cfr_engine_eco9), so the pins' nets are written for the next attempt of this stage, which
    # starts again from the repaired database and destroys their wires too.
    set more [access_nets $routed]
    if {![llength $more]} {
        error "eco: DRT-1231 on a pin whose cell and neighbours have no net left to route again"
    }
    write_names $extra_file [lsort [lmap net [concat $extra $more] {$net getName}]]
    puts "eco: restart with [llength $more] more nets: [lmap net $more {$net getName}]"
    error "eco: restart"
}

# Extract and time, as sign-off does
proc extract_routed {spef} {
    global rcx_rules analysis_corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $analysis_corners {
        read_spef -corner $corner $spef
    }
}

# Copy a parasitics file without the named nets
# Each named net that the edits did not create must be found in the file, so that a difference
# in how names are written cannot leave its old parasitics in place. The file escapes dots and
# dollars as well as brackets, so names compare without escapes. Returns the names not found.
proc copy_spef_without {source target names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted [string map {\\ ""} $name] 1
    }
    set ids [dict create]
    set in_map 0
    set in_net 0
    set input [open $source]
    set output [open $target w]
    while {[gets $input line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line match id name]} {
            dict set ids $id [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET (\S+) } $line match id]} {
            set in_map 0
            set name [expr {[dict exists $ids $id] ? [dict get $ids $id] : [string map {\\ ""} $id]}]
            set in_net [expr {[dict exists $wanted $name] ? 1 : 2}]
            dict unset wanted $name
        }
        if {$in_net != 1} {
            puts $output $line
        }
        if {$in_net && $line eq "*END"} {
            set in_net 3
        }
    }
    close $input
    close $output
    return [dict keys $wanted]
}

# Write and read lists of names, one a line
proc write_names {path names} {
    set file [open $path w]
    puts $file [join $names "\n"]
    close $file
}

proc read_names {path} {
    set file [open $path]
    set names [lmap line [split [read $file] "\n"] {expr {$line eq "" ? [continue] : $line}}]
    close $file
    return $names
}
