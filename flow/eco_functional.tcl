# Functional ECO on the final database, first stage: the netlist and placement edits
# The repair (flow/eco_repair.tcl) and the routing (flow/eco_route.tcl) follow in sessions of
# their own, each from the database that the one before writes.
source flow/common.tcl
source flow/eco_common.tcl
lappend analysis_corners $clock_slew_corner
set start_build $::env(ECO_START_BUILD)
open_eco_database $start_build/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $build/eco_patch.tcl

# Find the cells whose outputs reach no load or port
proc unloaded_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set loaded 1
            }
        }
        if {$outputs && !$loaded} {
            lappend cells $inst
        }
    }
    return $cells
}
set unloaded_at_start [lmap inst [unloaded_cells] {$inst getName}]
puts "eco: [llength $unloaded_at_start] cells of the start database drive nothing and are left alone"

# Note the start placement
set start_cells [note_placement]

# Remove fill and decap
set fill_removed [remove_fill]
puts "eco: $fill_removed fill and decap cells removed"

# Resolve an endpoint of the patch to a net of the database
set patch_nets [dict create]
foreach name $eco_nets {
    dict set patch_nets $name [odb::dbNet_create $block $name]
}
set touched_nets {}
proc endpoint_net {endpoint} {
    global patch_nets block touched_nets
    switch [llength $endpoint] {
        1 {
            return [dict get $patch_nets [lindex $endpoint 0]]
        }
        2 {
            set port [$block findBTerm [lindex $endpoint 1]]
            if {$port eq "NULL"} {
                error "eco: no port [lindex $endpoint 1]"
            }
            set net [$port getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[find_pin [[lindex $loads 0] getInst] Y] getNet]
            }
        }
        3 {
            set iterm [find_pin [find_instance [lindex $endpoint 1]] [lindex $endpoint 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_net_[string map {. _ [ _ ] _ $ _} [lindex $endpoint 1]]]
                $iterm connect $net
            }
        }
    }
    lappend touched_nets [$net getName]
    return $net
}

# Copy the cones of the new and changed registers
set added_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin endpoint} $pins {
        [find_pin $inst $pin] connect [endpoint_net $endpoint]
    }
    lappend added_cells $inst
}
puts "eco: [llength $added_cells] cone cells copied"

set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name master_name d qn
    if {![dict exists $scan_swap $master_name]} {
        error "eco: $master_name of $name has no scan twin"
    }
    # The database holds register names with their brackets escaped, as read from the netlist.
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm D] connect [endpoint_net $d]
    [$inst findITerm QN] connect [dict get $patch_nets $qn]
    lappend new_flops $inst
    lappend added_cells $inst
}
puts "eco: [llength $new_flops] registers added"

set freed_nets {}
foreach entry $eco_changed_registers {
    lassign $entry name d
    set inst [find_instance $name]
    set pin [$inst findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [endpoint_net $d]
    lappend freed_nets [$old getName]
    lappend touched_nets [$old getName]
}
puts "eco: [llength $eco_changed_registers] registers take their new cones"

# Remove the gates left dead
# The old input nets of the changed registers seed a worklist, and each cell whose outputs
# reach no load or port goes, which can free the cells before it.
set dead_cells {}
set worklist $freed_nets
while {[llength $worklist]} {
    set worklist [lassign $worklist name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [$driver getName] in $unloaded_at_start} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
                set live 1
            }
        } else {
            lappend inputs [$other getName]
        }
    }
    if {$live} continue
    lappend dead_cells [list [$driver getName] [$master getName]]
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
            $iterm disconnect
            if {![llength [$output getITerms]]} {
                odb::dbNet_destroy $output
            }
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        set other [$block findNet $input]
        if {$other eq "NULL"} continue
        if {[llength [$other getITerms]] + [llength [$other getBTerms]] == 0} {
            odb::dbNet_destroy $other
        } else {
            lappend worklist $input
            lappend touched_nets $input
        }
    }
}

puts "eco: [llength $dead_cells] dead cells removed"
set report [open $build/eco_removed.tsv w]
puts $report "# instance\tmaster"
foreach entry $dead_cells {
    puts $report [join $entry "\t"]
}
close $report
# The frozen check's exceptions, which the ECO's sign-off configuration includes: each cell
# removed here, by name (brackets and escapes match any character). Fill and decap are not
# named: sign-off's frozen check does not count them as changes, and an exception that matches
# no change fails it (build cfr_engine_eco12).
set except {}
foreach entry $dead_cells {
    lappend except "\"[string map {[ ? ] ? \\ ?} [lindex $entry 0]]\""
}
set report [open $build/frozen_removed.toml w]
puts $report "# Written by flow/eco_functional.tcl: the cells that the ECO removes"
puts $report "\[frozen\]"
puts $report "except = \[[join $except ", "]\]"
close $report

# Place the new cells beside the cells they connect to
# Each cell starts at the mean of its neighbours' pins, relaxed through the cone. A net of more
# than 20 pins counts by its driver alone, so that a wide enable does not pull to the middle.
foreach inst $added_cells {
    dict set positions $inst {}
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $added_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set others [$net getITerms]
            if {[llength $others] > 20} {
                set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $positions $neighbour]} {
                    set position [dict get $positions $neighbour]
                    if {$position eq ""} continue
                } else {
                    set position [center $neighbour]
                }
                set sum_x [expr {$sum_x + [lindex $position 0]}]
                set sum_y [expr {$sum_y + [lindex $position 1]}]
                incr count
            }
        }
        if {$count} {
            dict set positions $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# Spread the new cells over bins that have room
# The configuration registers sit in a dense, fully routed part of the strip, and new cells
# packed into its small gaps left the router violations that it could not mend. Each new cell,
# with its padding, goes to the nearest bin of 16 rows square whose cells would stay under 70%
# of its area, macros counting in full.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set site_width [$row_height getWidth]
set row_height [$row_height getHeight]
set bin_size [expr {16 * $row_height}]
set bin_density 0.70
set bins_x [expr {int(ceil(double([$core dx]) / $bin_size))}]
set bins_y [expr {int(ceil(double([$core dy]) / $bin_size))}]
set bin_used [dict create]
proc add_area {box} {
    global core bin_size bins_x bins_y bin_used
    for {set bx [expr {max(0, ([$box xMin] - [$core xMin]) / $bin_size)}]} {$bx <= min($bins_x - 1, ([$box xMax] - [$core xMin]) / $bin_size)} {incr bx} {
        for {set by [expr {max(0, ([$box yMin] - [$core yMin]) / $bin_size)}]} {$by <= min($bins_y - 1, ([$box yMax] - [$core yMin]) / $bin_size)} {incr by} {
            set x0 [expr {max([$box xMin], [$core xMin] + $bx * $bin_size)}]
            set x1 [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin_size)}]
            set y0 [expr {max([$box yMin], [$core yMin] + $by * $bin_size)}]
            set y1 [expr {min([$box yMax], [$core yMin] + ($by + 1) * $bin_size)}]
            if {$x1 > $x0 && $y1 > $y0} {
                dict incr bin_used "$bx $by" [expr {($x1 - $x0) * ($y1 - $y0)}]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $positions $inst]} continue
    add_area [$inst getBBox]
}
set capacity [expr {$bin_density * $bin_size * $bin_size}]
set moved_to_room 0
dict for {inst position} $positions {
    if {$position eq ""} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    set master [$inst getMaster]
    set area [expr {([$master getWidth] + 2 * $new_cell_padding_sites * $site_width) * [$master getHeight]}]
    set home_x [expr {min(max(([lindex $position 0] - [$core xMin]) / $bin_size, 0), $bins_x - 1)}]
    set home_y [expr {min(max(([lindex $position 1] - [$core yMin]) / $bin_size, 0), $bins_y - 1)}]
    set chosen ""
    for {set ring 0} {$ring < max($bins_x, $bins_y) && $chosen eq ""} {incr ring} {
        set best ""
        for {set bx [expr {$home_x - $ring}]} {$bx <= $home_x + $ring} {incr bx} {
            for {set by [expr {$home_y - $ring}]} {$by <= $home_y + $ring} {incr by} {
                if {$bx < 0 || $by < 0 || $bx >= $bins_x || $by >= $bins_y} continue
                if {max(abs($bx - $home_x), abs($by - $home_y)) != $ring} continue
                set used [expr {[dict exists $bin_used "$bx $by"] ? [dict get $bin_used "$bx $by"] : 0}]
                if {$used + $area > $capacity} continue
                if {$best eq "" || $used < [lindex $best 1]} {
                    set best [list "$bx $by" $used]
                }
            }
        }
        set chosen [lindex $best 0]
    }
    if {$chosen eq ""} {
        error "eco: no bin has room for [$inst getName]"
    }
    dict incr bin_used $chosen [expr {round($area)}]
    lassign $chosen bx by
    if {$bx != $home_x || $by != $home_y} {
        incr moved_to_room
        set position [list [expr {[$core xMin] + ($bx + 0.5) * $bin_size}] [expr {[$core yMin] + ($by + 0.5) * $bin_size}]]
    }
    set x [expr {round(min(max([lindex $position 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}]
    set y [expr {round(min(max([lindex $position 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: [dict size $positions] new cells placed, $moved_to_room of them in a bin with room beside their own"
legalize_new $added_cells
set moved [moved_start_cells]
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved or changed: [lrange $moved 0 4]"
}

# Find the ungated clk_cfr leaves
# A leaf qualifies when buffers alone lead from it to the clock port, so that no stage gate
# can hold its registers.
proc ungated_leaf {net} {
    set leaf_net $net
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk_cfr"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}
set leaves [dict create]
set largest_leaf 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net] || ![ungated_leaf $net]} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    dict set leaves $net [list [center $driver] $sinks 0]
    set largest_leaf [expr {max($largest_leaf, $sinks)}]
}
puts "eco: [dict size $leaves] ungated clk_cfr leaves, the largest with $largest_leaf clock pins"

# Hang each new register on the nearest leaf that has room
# A leaf takes at most two new registers and never more clock pins than the largest leaf of the
# start tree, so that its slew stays near the tree's own.
set leaf_added_max 2
foreach inst $new_flops {
    lassign [center $inst] x y
    set best ""
    dict for {net entry} $leaves {
        lassign $entry position sinks added
        if {$added >= $leaf_added_max || $sinks + $added >= $largest_leaf} continue
        set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no ungated clk_cfr leaf has room for [$inst getName]"
    }
    set net [lindex $best 0]
    [$inst findITerm CLK] connect $net
    dict set leaves $net [lreplace [dict get $leaves $net] 2 2 [expr {[lindex [dict get $leaves $net] 2] + 1}]]
    lappend touched_nets [$net getName]
    puts [format "eco: %s on leaf %s, %.1f um away" [$inst getName] [$net getName] \
        [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
}

# Stitch the new registers into the clk_cfr chains
# Each goes in after the nearest chain member that is not a chain's last, so that its shift
# wires stay short, and the chain table is written again.
set chain_file [open $start_build/scan_chains.tsv]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line "\t"] chain position clock name
    dict lappend chains $chain [list $name $clock]
}
close $chain_file
set members {}
dict for {chain entries} $chains {
    if {[lindex $entries 0 1] ne "clk_cfr"} continue
    foreach entry [lrange $entries 0 end-1] {
        set inst [find_instance [lindex $entry 0]]
        lappend members [list $inst $chain [center $inst]]
    }
}
set inserted [dict create]
foreach inst $new_flops {
    lassign [center $inst] x y
    set best ""
    foreach member $members {
        lassign [lindex $member 2] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [lindex $member 0] $distance]
        }
    }
    dict lappend inserted [lindex $best 0] $inst
}
# The shift path from a member to its successor may hold hold buffers, which stay on the
# member's side: the first new register takes the net at the successor's scan input.
set successor_of [dict create]
dict for {chain entries} $chains {
    for {set index 0} {$index < [llength $entries] - 1} {incr index} {
        dict set successor_of [lindex $entries $index 0] [lindex $entries [expr {$index + 1}] 0]
    }
}

# Give the new registers a scan-enable buffer of their own
# It hangs on the first net of the scan-enable tree, whose loads are buffer inputs, so that no
# net of the tree's leaves, each with hundreds of scan-flop pins, is routed again.
set enable_root [endpoint_net [list port $scan_enable_port]]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco_scan_enable_buffer]
[$enable_buffer findITerm A] connect $enable_root
set eco_scan_enable [odb::dbNet_create $block eco_scan_enable]
[$enable_buffer findITerm Y] connect $eco_scan_enable
lassign [center [lindex $new_flops 0]] x y
$enable_buffer setLocation $x $y
$enable_buffer setPlacementStatus PLACED
legalize_new [list $enable_buffer]
lappend added_cells $enable_buffer

dict for {member flops} $inserted {
    set successor [find_pin [find_instance [dict get $successor_of [$member getName]]] SI]
    set previous [$successor getNet]
    lappend touched_nets [$previous getName]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $eco_scan_enable
        set previous [[$inst findITerm QN] getNet]
    }
    $successor disconnect
    $successor connect $previous
}
set table [open $build/scan_chains.tsv w]
puts $table "# chain\tposition\tclock\tinstance"
set chain_counts {}
dict for {chain entries} $chains {
    set position 0
    foreach entry $entries {
        puts $table "$chain\t$position\t[lindex $entry 1]\t[lindex $entry 0]"
        incr position
        set inst [find_instance [lindex $entry 0]]
        if {[dict exists $inserted $inst]} {
            foreach flop [dict get $inserted $inst] {
                puts $table "$chain\t$position\t[lindex $entry 1]\t[$flop getName]"
                incr position
            }
        }
    }
    lappend chain_counts $position
}
close $table
puts "eco: chain lengths now $chain_counts"

foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend touched_nets [$net getName]
        }
    }
}
set changed_nets {}
foreach name [lsort -unique $touched_nets] {
    if {[$block findNet $name] ne "NULL"} {
        lappend changed_nets $name
    }
}
write_names $build/eco_added_cells.txt [lmap inst $added_cells {$inst getName}]
write_names $build/eco_changed_nets.txt $changed_nets
set counts [open $build/eco_counts.txt w]
puts $counts [format "%-28s %d" "fill and decap removed" $fill_removed]
puts $counts [format "%-28s %d" "registers added" [llength $new_flops]]
puts $counts [format "%-28s %d" "dead cells removed" [llength $dead_cells]]
puts $counts [format "%-28s %d" "cells added by the edits" [llength $added_cells]]
close $counts
puts "eco: [llength $added_cells] cells added, [llength $changed_nets] nets to route"
write_db $build/eco_edited.odb
