# Layout picture
source flow/common.tcl
read_db $build/3_detail.odb

# Show cells, macros and pins over the lower metals
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true

# Name the area, because a window that was never shown has no size.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.1 $build/3_detail.png
exit
