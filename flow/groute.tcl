# Global route
source flow/common.tcl
read_db $build/4_cts.odb
read_corner_libraries
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_files
set_parasitic_layers
set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route
# Congestion is allowed here so that the database and its report are kept. Detailed routing
# refuses to start unless the overflow below is zero.
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_groute_congestion.rpt \
    -allow_congestion -verbose
set overflow [marker_count "Global route"]

# Report
estimate_parasitics -global_routing
report_placement $build/5_1_groute.rpt
report_corner_timing $build/5_1_groute.rpt
set report [open $build/5_1_groute.rpt a]
puts $report [format "%-28s %d" "congested edges" $overflow]
close $report
puts "congested edges: $overflow"

# Report the trunk's guide length by layer
set block [ord::get_db_block]
set trunk_layers [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {$name ni $tree_clocks && ![regexp {_(feed|arm)_\d+} $name]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr trunk_layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
}
set report [open $build/5_1_groute.rpt a]
dict for {layer length} [lsort -stride 2 $trunk_layers] {
    puts $report [format "%-28s %.1f um" "trunk guides on $layer" [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/5_1_groute_paths.rpt

write_db $build/5_1_groute.odb
