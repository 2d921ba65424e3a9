# Detailed placement
source flow/common.tcl
read_db $build/3_place.odb
read_timing_libraries
set_dont_use $dont_use_cells
read_constraints $sdc_files
set_parasitic_layers

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -placement
check_endpoints $build/3_detail_setup.rpt
report_placement $build/3_detail.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/3_detail_paths.rpt

write_db $build/3_detail.odb
