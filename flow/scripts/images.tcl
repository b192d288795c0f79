# Sourced in the grt session, because the congestion map needs the router's own data
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 1400.0}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $report_dir/5_placement.png

gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution $resolution $report_dir/5_congestion.png
