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
# is made again under its own name, with its pins and signal type, and the global router gives
# it guides that reach every pin it now has (a net with a port keeps its net and its old
# guides). The nets whose wires cross a new cell join the changed ones from the start. A pass
# of the detailed router can stop with DRT-1231 (the pin is read from this stage's log, which
# make names in ECO_LOG) or leave violations; the nets of that pin's cell and its neighbours,
# or the nets that the violations name, then join the next pass on their old guides. The stage
# stops after eight passes.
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
        foreach cell [concat [list $inst] [cells_beside $inst]] {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {[signal_net $net] && $net ni $routed && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

proc named_nets {path} {
    set file [open $path]
    set lines [regexp -all -inline -line {^\s*srcs:.*$} [read $file]]
    close $file
    set nets {}
    foreach line $lines {
        foreach source [regexp -all -inline {\S+} $line] {
            if {![string match net:* $source]} continue
            set net [[ord::get_db_block] findNet [string range $source 4 end]]
            if {[signal_net $net] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc violation_nets {path routed} {
    return [lmap net [named_nets $path] {expr {$net in $routed ? [continue] : $net}}]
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

# Route nets globally afresh, each made again, and return them
proc route_globally {nets report} {
    global build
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
    set routed [lsort -unique [lmap net $nets {expr {[signal_net $net] ? $net : [continue]}}]]
    set over [lmap net [nets_over_cells $new_cells] {expr {[signal_net $net] && $net ni $routed ? $net : [continue]}}]
    puts "eco: [llength $over] more nets have wires over the new cells"
    set routed [concat $routed $over]
    # ECO_ROUTE_ALL=1 routes every signal net, for a diagnostic run.
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
        set routed [lmap net [[ord::get_db_block] getNets] {expr {[signal_net $net] ? $net : [continue]}}]
    }
    set routed [route_globally $routed $report]
    set pending $routed
    set last_iteration 1
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
        set last_iteration 15
    }
    # Every pass runs the router's first two iterations alone, in which it routes only nets
    # without wires and holds every other, and writes the result. Its third iteration moves its
    # windows, and there it stopped with DRT-1231 on a pin whose access points all lay just
    # outside a window, which loses the whole run (builds cfr_engine_eco9 and later). After a
    # pass, the wires of every net that a violation names are destroyed, and those nets are
    # routed again in the next pass around the others.
    for {set pass 1} {$pass <= 8} {incr pass} {
        drop_wires $pending
        puts "eco: routing pass $pass, [llength $pending] nets to route, [llength $routed] in all"
        file delete {*}[glob -nocomplain $build/${report}_drc.rpt-*.rpt]
        set failed [catch {detailed_route -output_drc $build/${report}_drc.rpt -drc_report_iter_step 1 \
            -verbose 1 -droute_end_iter $last_iteration} message]
        if {$failed} {
            if {![string match *DRT-1231* $message] || ![info exists ::env(ECO_LOG)]} {
                error $message
            }
            # The pin's cell and its neighbours, and the nets that the last iteration's
            # violations name, join; the pass's own nets are still to route.
            set named [access_nets $routed]
            set reports [lsort -dictionary [glob -nocomplain $build/${report}_drc.rpt-*.rpt]]
            if {[llength $reports]} {
                lappend named {*}[named_nets [lindex $reports end]]
            }
            puts "eco: pass $pass stopped on a pin without access point"
        } else {
            set violations [router_violations $build/${report}_drc.rpt]
            if {!$violations} {
                puts "eco: pass $pass routed clean"
                return [llength $routed]
            }
            set named [named_nets $build/${report}_drc.rpt]
            set pending {}
            puts "eco: pass $pass left $violations violations"
        }
        set more {}
        foreach net [lsort -unique $named] {
            if {$net in $routed} {
                if {$net ni $pending} {
                    lappend pending $net
                }
            } else {
                lappend more $net
            }
        }
        # Nets that join route on their old guides: making a net again after the detailed
        # router has read the design crashed it (signal 11 in the second pass of build
        # cfr_engine_eco9).
        if {[llength $more]} {
            set pending [concat $pending $more]
            set routed [lsort -unique [concat $routed $more]]
        }
        puts "eco: [llength $more] nets join, [llength $pending] to route again"
    }
    error "eco: the changed nets are not routed clean after eight passes"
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
