# Global placement
source flow/common.tcl
read_db $build/2_pdn.odb
read_timing_libraries
set_dont_use $dont_use_cells
read_constraints $sdc_files
set_parasitic_layers
check_endpoints $build/3_place_setup.rpt

# Place timing driven
global_placement -timing_driven -routability_driven -density $place_density

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup before legalization, while cells can still move freely
repair_timing -setup -repair_tns 20 -verbose

# Connect the new cells' supplies
# Their rails join the grid only once they are legalized, so only the nets are checked here.
global_connect
check_supplies 0

# Report
estimate_parasitics -placement
report_placement $build/3_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/3_place_paths.rpt

write_db $build/3_place.odb
