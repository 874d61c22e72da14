# Global routing on M2 to M7, repair on its parasitics, congestion by region

read_db $::env(RESULTS)/4_2_cts_repair.odb
source flow/corners.tcl
source flow/placement_setup.tcl

# M6 and M7 at their extracted capacitance. The crossing bus fills M6 over
# the macro row, so a long M6 or M7 net there has neighbours on both sides,
# which the kit's values (0.176 and 0.147 fF/um) leave out. Fitted per
# layer on the extracted r08 layout they are 0.202 and 0.194. The lower
# layers and every resistance stay as the kit gives them, since there the
# estimate is already at or above extraction.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.02E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.94E-01

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Capacity held back for the detailed router: the platform's quarter on the
# lower layers, less on M5 to M7. Over the SRAMs the via stacks under the M8
# straps already take about a fifth of the M6 tracks, and the first run
# overflowed there (225 on M6, most of it crossing-bus bits over the
# western pair) and in the base chroma channel, with M6 and M7 at 20% and
# 8% use overall.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The router gets a limited number of rip-up rounds and keeps what overflow
# is left, so a congested placement ends with its congestion report and
# heat map instead of hours of rounds. The overflow is kept in the database,
# and detailed routing refuses to start while it is not zero. A route that
# printed no congestion table has no overflow figure, so the stage stops
# rather than read that as none.
proc total_overflow {route_log} {
  set overflow {}
  foreach {line total} [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log] {
    set overflow $total
  }
  if {$overflow eq {}} {
    error "global route: no congestion table in the router's output"
  }
  return $overflow
}

pin_access
utl::teeStringBegin
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS)/5_1_global_route_congestion.rpt \
  -allow_congestion \
  -verbose
set overflow [total_overflow [utl::teeStringEnd]]
puts "global route: overflow $overflow"

# Gate balance, slew, setup and hold on global-route parasitics, each
# change rerouted incrementally. The scan enable is free during repair, as
# at the tree. Repair waits while routes overflow, since their parasitics
# mean little.
estimate_parasitics -global_routing
set balance_buffers 0
set leaf_delay_buffers 0
set port_balance_buffers 0
set port_groups_moved 0

# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read, so it is read again on these parasitics. The
# clocks it creates anew are ideal until they are propagated again.
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
source flow/clock_leaves.tcl
if {$overflow == 0} {
  unset_case_analysis [get_ports scan_en]

  # The legalizer's grid must exist before a buffer is inserted here, or
  # insert_buffer stops with a floating-point exception in the legalizer
  detailed_placement
  global_route -start_incremental

  # The routed layers put the top of the tree, with its long wires, about
  # 35 ps faster than the placement estimate did (r06), so the gates are
  # balanced again here.
  set balance_buffers [balance_clock_gates {core_clk fab_clk} 10.0 3 {estimate_parasitics -global_routing}]

  # Early leaves are delayed on these parasitics too, within 25 ps of the
  # core clock's mean (40% of its port skew limit) and 50 ps of the fabric
  # clock's. Late leaves were moved onto earlier nets at the tree.
  set leaf_delay_buffers [delay_early_leaves {core_clk 25.0 fab_clk 50.0} 3 {estimate_parasitics -global_routing}]

  # Port registers within 30 ps of their clock's mean, 60% of the core
  # clock's port skew limit at 1.0 ns. The rest is for extraction: r16's
  # core port registers spread from 45 ps early to 21 ps late at sign-off
  # (r12: the worst 93 ps late by this estimate, 79 by sign-off). On r16's
  # tree at this point they ran from 26 ps early to 36 ps late (the fetch's
  # read address registers), and four late groups split onto buffers of
  # their own brought the latest to 30 ps.
  #
  # Late groups stay where they are here. Moving one onto an earlier net
  # stopped the run in the parasitics estimate (EST-0104) in r26 and r28,
  # after a move, a move back or a delay buffer in front of a moved leaf.
  # The ECO balances both sides again on extraction, within 40 ps.
  lassign [balance_port_registers {core_clk 30.0 fab_clk 50.0} 4 {estimate_parasitics -global_routing} 0] \
    port_balance_buffers port_groups_moved

  # Extraction in r06 found 397 pins over the 320 ps slew limit that the
  # estimate had passed, so slew and load are repaired with a margin. A net
  # of more than 64 loads is split as well. In r08 one buffer drove 130
  # gates of the fetch rotator's fine shift select, and that net's comb of
  # M2 and M3 with a via stack at every pin had 44% more resistance than
  # the estimate, so its far end saw 345 ps at FF where the estimate read
  # 238.
  set_max_fanout 64 [current_design]
  repair_design -slew_margin 20 -cap_margin 20

  # r08 read 14 ps less setup slack extracted than here
  repair_timing -setup -setup_margin 15 -verbose

  # Setup repair resizes and removes buffers up to the bare limit, which in
  # r08 left a NAND2x1 at 309 ps by estimate and 340 ps extracted, so the
  # margin is restored before hold repair
  repair_design -slew_margin 20 -cap_margin 20

  # Extraction in r06 read FF hold 15 ps worse than the global-route
  # estimate. Most of that was the gates' shift, which is balanced above,
  # and the margin covers the rest.
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS)/5_1_global_route_congestion_repair.rpt \
    -verbose
  set overflow [total_overflow [utl::teeStringEnd]]
  puts "global route: overflow $overflow after repair"
  set_case_analysis 0 [get_ports scan_en]
  check_placement -verbose
  global_connect
}

estimate_parasitics -global_routing
check_constrained

odb::dbIntProperty_create [ord::get_db_block] global_route_overflow $overflow
write_db $::env(RESULTS)/5_1_global_route.odb

# Reports
source flow/report.tcl
set summary [open $::env(REPORTS)/5_1_global_route_summary.rpt w]
stage_summary $summary
puts $summary "hold_buffers [llength [get_cells -quiet hold*]]"
puts $summary "global_route_overflow $overflow"
puts $summary "clock_balance_buffers $balance_buffers"
puts $summary "leaf_delay_buffers $leaf_delay_buffers"
puts $summary "port_balance_buffers $port_balance_buffers"
puts $summary "port_groups_moved $port_groups_moved"
foreach clock {core_clk fab_clk} {
  lassign [report_port_skew $clock [port_registers $clock] repaired] times reference
  set offsets [lmap time [dict values $times] {expr {$time - $reference}}]
  puts $summary [format "%s_port_early_ps %.1f" $clock [expr {-[tcl::mathfunc::min {*}$offsets]}]]
  puts $summary [format "%s_port_late_ps %.1f" $clock [tcl::mathfunc::max {*}$offsets]]
}
close $summary
source flow/path_classes.tcl
report_path_classes $::env(REPORTS)/5_1_global_route_classes.rpt

# Congestion by region, from the routing heat map: the channel of each
# line-buffer pair, the bus columns, and the bands north and south of the
# macro row
set block [ord::get_db_block]
set regions {}
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
               [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
foreach stream {rc rl bc bl} {
  lassign [macro_box u_linebuf.u_${stream}0.u_macro] - bottom west_edge top
  lassign [macro_box u_linebuf.u_${stream}1.u_macro] east_edge
  lappend regions channel_$stream [list $west_edge $bottom $east_edge $top]
}
lassign [macro_box u_linebuf.u_rc0.u_macro] row_left row_bottom - row_top
lassign [macro_box u_linebuf.u_bl1.u_macro] - - row_right
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_right [expr {[$die xMax] / $units}]
set die_top [expr {[$die yMax] / $units}]
lappend regions column_west [list 0 $row_bottom $row_left $row_top]
lappend regions column_east [list $row_right $row_bottom $die_right $row_top]
lappend regions north_band [list 0 $row_top $die_right $die_top]
lappend regions south_band [list 0 0 $die_right $row_bottom]
set ::congestion_regions $regions
set ::congestion_report $::env(REPORTS)/5_1_global_route_regions.rpt
gui::show "source flow/global_route_images.tcl" false
puts [read [open $::env(REPORTS)/5_1_global_route_summary.rpt]]
puts [read [open $::congestion_report]]
