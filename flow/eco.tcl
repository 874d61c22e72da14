# Timing ECO on the routed database, with extracted parasitics

read_db $::env(RESULTS)/5_2_detail_route.odb
source flow/corners.tcl
source flow/placement_setup.tcl
source flow/report.tcl
source flow/clock_balance.tcl

# Parasitics, then the SDC, whose port budgets take their reference from
# the tree's timing, then the parasitics again for the SDC's loads
set block [ord::get_db_block]
set spef $::env(RESULTS)/5_3_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $spef
read_spef -corner ff $spef

set summary [open $::env(REPORTS)/5_3_eco_summary.rpt w]
puts $summary "# before the ECO"
stage_summary $summary

# Cells before the changes, so that only new and resized ones move
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Gate balance, slew, setup and hold, on the extracted parasitics. The
# margins cover the change of every wire in the new route: in a trial on
# r08 the setup repair reached +5.2 ps from -33.4 ps.
set balance_buffers [balance_clock_gates {core_clk fab_clk} 15.0 2 {}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 6 -verbose
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move while the rest are locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# With only the changed nets' wires removed, the detailed router read the
# other wires back as new routes, found 2.8 million violations in its first
# pass and crashed. So every wire goes, and the whole block is routed
# again, globally and in detail, around the moved and added cells.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set overflow 0
foreach {line total} [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log] {
  set overflow $total
}
if {$overflow != 0} {
  error "eco: global route left an overflow of $overflow"
}
global_connect

detailed_route \
  -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS)/5_3_eco_antennas.rpt
write_db $::env(RESULTS)/5_3_eco.odb

# Timing after the reroute, extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
puts $summary "# after the ECO"
stage_summary $summary
puts $summary "clock_balance_buffers $balance_buffers"
puts $summary "hold_buffers [llength [get_cells -quiet hold*]]"
puts $summary "router_violations $violations"
close $summary
puts [read [open $::env(REPORTS)/5_3_eco_summary.rpt]]
