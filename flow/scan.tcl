# Scan stitching
source flow/common.tcl
read_db $build/3_detail.odb
read_timing_libraries
set_dont_use $dont_use_cells
read_constraints $sdc_files
set_parasitic_layers
set block [ord::get_db_block]

# Sort scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni $scan_chain_clocks} {
        error "scan flop [$inst getName] is clocked from '$clock', which takes no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [$inst getName] [$box xMin] [$box yMin] $inst]
}

# Deal each clock's flops into its chains
# Each chain takes one horizontal band of equal count, lowest band first, so that it runs
# from its west pin to its east pin, and is ordered by x within the band.
set chains [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    set indices [lsearch -all -exact $scan_chain_clocks $clock]
    set members [lsort -integer -index 2 [lsort -integer -index 1 [dict get $flops $clock]]]
    set total [llength $members]
    set count [llength $indices]
    for {set position 0} {$position < $count} {incr position} {
        set band [lrange $members [expr {$position * $total / $count}] [expr {($position + 1) * $total / $count - 1}]]
        dict set chains [lindex $indices $position] [lsort -integer -index 1 [lsort -integer -index 2 $band]]
    }
}

# Keep synchronizer first stages off the chain ends
# A first stage that drives the scan output would feed more than its second stage.
dict for {index chain} $chains {
    set last [llength $chain]
    while {[incr last -1] >= 0 && [string match $synchronizer_first_stage [lindex $chain $last 0]]} {}
    if {$last < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    dict set chains $index [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# Find the buffer that drives a scan output from the tie cell
proc output_buffer {port} {
    set net [$port getNet]
    set buffer ""
    set stage $net
    while 1 {
        set driver ""
        foreach iterm [$stage getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "[$port getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            break
        }
        if {![string match BUF* $master]} {
            error "[$port getName] is driven through $master [$driver getName], not from a tie cell"
        }
        if {$buffer eq ""} {
            set buffer $driver
        }
        set stage [[$driver findITerm A] getNet]
    }
    if {$buffer eq ""} {
        error "[$port getName] is driven by its tie cell with no buffer"
    }
    return $buffer
}

# Remove buffers and ties that drive nothing, with the nets left empty
proc remove_unloaded {insts} {
    set removed 0
    foreach inst $insts {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return $removed
            }
            lappend nets $net
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }
    return $removed
}

# Stitch each chain from its scan input to its scan output
set removed 0
set list_file [open $build/scan_chains.tsv w]
puts $list_file "# chain\tposition\tclock\tinstance"
dict for {index chain} [lsort -integer -stride 2 $chains] {
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port pair for chain $index"
    }
    set previous [$scan_in getNet]
    set position 0
    foreach member $chain {
        set inst [lindex $member 3]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $list_file "$index\t$position\t[lindex $scan_chain_clocks $index]\t[$inst getName]"
        incr position
    }

    # Replace the tie-off of the scan output
    set buffer [output_buffer $scan_out]
    set buffer_input [$buffer findITerm A]
    set tie_chain {}
    set stage [$buffer_input getNet]
    while 1 {
        set driver ""
        foreach iterm [$stage getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        lappend tie_chain $driver
        if {[string match TIELO* [[$driver getMaster] getName]]} break
        set stage [[$driver findITerm A] getNet]
    }
    $buffer_input disconnect
    $buffer_input connect $previous
    incr removed [remove_unloaded $tie_chain]
    puts [format "chain %d: %-9s %5d flops, %s to %s" $index [lindex $scan_chain_clocks $index] [llength $chain] \
        [lindex $chain 0 0] [lindex $chain end 0]]
}
close $list_file
puts "tie-off cells removed: $removed"

# Repair the new scan nets and the scan enable, and legalize
# The functional SDC holds scan_en at 0, and the resizer leaves a constant net alone, so the
# enable is freed while repairing: otherwise its one port drives every scan flop's SE unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -placement
check_endpoints $build/3_scan_setup.rpt
report_placement $build/3_scan.rpt

write_db $build/3_scan.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/3_scan.v
