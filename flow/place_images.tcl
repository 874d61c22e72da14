# Layout and density pictures of the placed block

set report_dir $::env(REPORTS)
set resolution 0.2

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution $resolution $report_dir/3_place_layout.png

gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild
save_image -resolution $resolution $report_dir/3_place_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
save_image -resolution $resolution $report_dir/3_place_congestion.png
