source $::env(FLOW_DIR)/scripts/setup.tcl
if {![gui::enabled]} { error "final_images.tcl saves its pictures from the GUI: run openroad -gui" }
read_db $outline_dir/final.odb

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 1400.0}]

# ROUTED LAYOUT
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $report_dir/final_routed.png
