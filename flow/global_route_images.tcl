# Routing congestion by region, and its picture

set report_dir $::env(REPORTS)
set heatmap_file $report_dir/5_1_global_route_congestion.csv
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $heatmap_file

# Each row of the dump is a box in um and its usage in percent of capacity
set cells {}
set data [open $heatmap_file]
while {[gets $data line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 5 || ![string is double -strict [lindex $fields 0]]} continue
  lassign $fields x0 y0 x1 y1
  lappend cells [list $x0 $y0 $x1 $y1 [lindex $fields end]]
}
close $data

set report [open $::congestion_report w]
puts $report [format "%-14s %8s %8s %8s %10s" region gcells mean_pct max_pct over_100]
foreach {name box} $::congestion_regions {
  lassign $box left bottom right top
  set count 0
  set total 0.0
  set peak 0.0
  set over 0
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 usage
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    incr count
    set total [expr {$total + $usage}]
    set peak [expr {max($peak, $usage)}]
    if {$usage > 100.0} {
      incr over
    }
  }
  set mean [expr {$count ? $total / $count : 0.0}]
  puts $report [format "%-14s %8d %8.1f %8.1f %10d" $name $count $mean $peak $over]
}
close $report

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -resolution 0.2 $report_dir/5_1_global_route_congestion.png
