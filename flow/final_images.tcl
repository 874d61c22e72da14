# Pictures of the routed block

set report_dir $::env(REPORTS)
set resolution 0.1

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -resolution $resolution $report_dir/6_1_final_layout.png

# Clock nets alone over the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -resolution $resolution $report_dir/6_1_final_clock.png
