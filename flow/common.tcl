# Shared OpenROAD setup
source flow/settings.tcl
set_thread_count 8
set build $::env(BUILD)

proc read_physical_libraries {} {
    global tech_lef lef_dir vt_flavors macro_masters
    read_lef $tech_lef
    foreach flavor $vt_flavors {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
}

# Cells come first, so that the session keeps their ps and fF units.
proc read_timing_libraries {} {
    global lib_dir vt_flavors cell_groups corner macro_masters
    # Silence the kit's known Liberty warning (a timing group on an output port).
    suppress_message STA 1212
    foreach flavor $vt_flavors {
        foreach group $cell_groups {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] end]
        }
    }
    foreach master $macro_masters {
        read_liberty $lib_dir/$master.lib
    }
}

# Read SDC files in which a get_* pattern that matches nothing is an error.
proc read_constraints {sdc_files} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list @ $command] {
            set flags {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set arg [lindex $args $i]
                if {$arg in {-filter -of_objects -hsc}} {
                    lappend flags $arg [lindex $args [incr i]]
                } elseif {[string match -* $arg]} {
                    lappend flags $arg
                } else {
                    lappend patterns {*}$arg
                }
            }
            if {"-quiet" ni $flags} {
                foreach pattern $patterns {
                    if {[catch {::loose_@ {*}$flags $pattern} found] || ![llength $found]} {
                        error "@ $pattern matches nothing"
                    }
                }
            }
            return [::loose_@ {*}$args]
        }]
    }
    set failed [catch {
        foreach sdc $sdc_files {
            read_sdc $sdc
        }
    } message]
    foreach command $commands {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

proc set_parasitic_layers {} {
    global platform_dir upper_layer_resistance min_routing_layer max_routing_layer min_clock_routing_layer
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
}

# Fail on any endpoint that no constraint reaches.
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        puts $text
        error "check_setup found problems, see $report"
    }
    puts "check_setup: clean"
}

# Fail on a supply pin that is not on its own net, or with grid, not joined to the grid.
proc check_supplies {{grid 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    if {$grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
    puts "supply pins: all connected"
}

# Write slack, cell counts, utilization and the Vt mix
proc report_placement {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 taps 0 macros 0 flops 0 buffers 0 L 0 R 0 SL 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        if {[regexp {^(SDF|DFF)} $name]} {
            dict incr counts flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
            dict incr counts $flavor
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set flavored [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set report [open $path w]
    puts $report [format "%-28s %s" "corner" "SS, func mode"]
    puts $report [format "%-28s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "%-28s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "%-28s %d" "setup violations" [sta::endpoint_violation_count max]]
    foreach key {cells flops buffers taps macros} {
        puts $report [format "%-28s %d" $key [dict get $counts $key]]
    }
    puts $report [format "%-28s %.1f um2" "cell area with taps" $cell_area]
    puts $report [format "%-28s %.1f um2" "macro area" $macro_area]
    puts $report [format "%-28s %.1f um2" "core area" $core_area]
    puts $report [format "%-28s %.1f%%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $report [format "%-28s LVT %d  RVT %d  SLVT %d (%.1f%%)" "Vt mix" [dict get $counts L] \
        [dict get $counts R] [dict get $counts SL] [expr {$flavored ? 100.0 * [dict get $counts SL] / $flavored : 0}]]
    close $report
    puts [exec cat $path]
}

# Read the cell and macro views of every analysis corner
# The macros have one typical view, which stands for every corner.
proc read_corner_libraries {} {
    global lib_dir vt_flavors cell_groups analysis_corners macro_masters
    suppress_message STA 1212
    define_corners {*}$analysis_corners
    foreach corner $analysis_corners {
        foreach flavor $vt_flavors {
            foreach group $cell_groups {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] end]
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# Append setup and hold slack at each corner to a report
proc report_corner_timing {path} {
    global analysis_corners
    set report [open $path a]
    foreach corner $analysis_corners {
        foreach {check side} {setup max hold min} {
            puts $report [format "%-28s WNS %8.1f ps  TNS %10.1f ps" "$check at $corner" \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    puts $report [format "%-28s setup %d  hold %d" "violating endpoints" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    close $report
    puts [exec cat $path]
}

# Find the clock port that reaches a clock pin through buffers and clock gates
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach input {CLK A} {
            if {[set found [$inst findITerm $input]] ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
}

# Count the markers that a tool left in one category of the block
# The global router adds its category only when it leaves congestion.
proc marker_count {category_name} {
    set category [[ord::get_db_block] findMarkerCategory $category_name]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

# Count the violations in a report of the detailed router
proc router_violations {path} {
    if {![file exists $path]} {
        error "the router wrote no report $path"
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# Write cell counts and utilization of a filled layout, leaving fill out
proc report_filled_placement {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 fill 0 taps 0 macros 0]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch -glob -- [$master getType] {
            BLOCK* {
                dict incr counts macros
            }
            CORE_SPACER {
                dict incr counts fill
                continue
            }
            CORE_WELLTAP {
                dict incr counts taps
            }
            default {
                if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
                    dict incr counts fill
                    continue
                }
                dict incr counts cells
            }
        }
        set used [expr {$used + $area}]
    }
    set core [$block getCoreArea]
    set report [open $path w]
    dict for {key value} $counts {
        puts $report [format "%-28s %d" $key $value]
    }
    puts $report [format "%-28s %.1f%%" "utilization" [expr {100.0 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
    close $report
}

# Name the commit and run that a generated table comes from
# The commit is the checkout's, marked when tracked files differ from it outside runs/, which
# make signoff SIGNOFF_ARGS=--record rewrites, and the run is the one that make names with RUN.
proc build_origin {} {
    if {[catch {exec git rev-parse --short=7 HEAD 2>/dev/null} commit]} {
        set commit "unknown (not a git checkout)"
    } elseif {[catch {exec git status --porcelain --untracked-files=no -- . :!runs 2>/dev/null} changes]} {
        append commit " (its state could not be read)"
    } elseif {$changes ne ""} {
        append commit " with uncommitted changes"
    }
    set run [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : "not named"}]
    return "commit $commit, run $run"
}

# Clock-pin slew of every register and SRAM at one corner, slowest first, in ps
proc clock_pin_slews {corner} {
    set scenes [sta::find_scenes $corner]
    set pins [concat [all_registers -clock_pins] \
        [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock"]]
    set slews {}
    foreach pin $pins {
        set worst 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
                if {![string is double -strict $slew]} {
                    error "no slew at $corner for [get_full_name $pin]: $slew"
                }
                set worst [expr {max($worst, $slew)}]
            }
        }
        lappend slews [list [get_full_name $pin] $worst]
    }
    return [lsort -real -decreasing -index 1 $slews]
}

# Append the slowest clock pins at a corner to a report, and count those over the limit
proc report_clock_pin_slew {path {corner ""}} {
    global clock_slew_corner clock_pin_slew_limit_ps
    if {$corner eq ""} {
        set corner $clock_slew_corner
    }
    set slews [clock_pin_slews $corner]
    set over [llength [lmap entry $slews {expr {[lindex $entry 1] > $clock_pin_slew_limit_ps ? 1 : [continue]}}]]
    set report [open $path a]
    puts $report [format "%-28s %.1f ps at %s, %d of %d pins over %s ps" "clock-pin slew" \
        [lindex $slews 0 1] $corner $over [llength $slews] $clock_pin_slew_limit_ps]
    foreach entry [lrange $slews 0 2] {
        puts $report [format "%-28s %.1f ps  %s" "" [lindex $entry 1] [lindex $entry 0]]
    }
    close $report
    return $over
}

