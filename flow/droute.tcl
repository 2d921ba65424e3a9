# Detailed route
source flow/common.tcl

# Refuse a congested global route
set report [open $build/5_1_groute.rpt]
set text [read $report]
close $report
if {![regexp -line {^congested edges\s+(\d+)$} $text -> overflow]} {
    error "$build/5_1_groute.rpt gives no count of congested edges"
}
if {$overflow > 0} {
    error "global route left $overflow congested edges, see $build/5_1_groute_congestion.rpt"
}

read_db $build/5_1_groute.odb
read_corner_libraries
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_files
set_parasitic_layers
set_routing_layers -clock $clock_routing_layers

# Route
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
set violations [router_violations $build/5_2_route_drc.rpt]

# Write the database before extraction, which drops the router's patches
write_db $build/5_2_route.odb

# Report
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_2_route.spef
foreach corner $analysis_corners {
    read_spef -corner $corner $build/5_2_route.spef
}
report_filled_placement $build/5_2_route.rpt
report_corner_timing $build/5_2_route.rpt
set report [open $build/5_2_route.rpt a]
puts $report [format "%-28s %d" "router violations" $violations]
close $report
puts "router violations: $violations"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/5_2_route_paths.rpt
