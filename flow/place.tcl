# Repair, detailed placement and placement reports at the slow corner

read_db $::env(RESULTS)/3_1_global_place.odb
source flow/setup.tcl
source flow/placement_setup.tcl
read_constraints $::env(FUNC_SDC)

# Port branches of the reset. Each domain's reset gates the ready and valid
# outputs of its links as well as every synchronous reset. The placer puts
# the reset inverter at the middle of its 9,000 loads, far from the output
# gates, which left them 155 ps short. The output gates get a copy of that
# inverter of their own, placed at its driver beside the synchronizer.
set block [ord::get_db_block]
set gate_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set port_buffer [get_cells [[$driver getInst] getName]]
  foreach buffer_input [get_pins -of_objects $port_buffer -filter "direction == input"] {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]]
    foreach gate_input [get_pins -of_objects $gate -filter "direction == input"] {
      set sources [get_full_name [get_fanin -to $gate_input -flat -startpoints_only -only_cells]]
      if {[lsearch -glob $sources u_*_reset.u_sync.q*] >= 0} {
        dict lappend gate_pins [get_full_name [get_nets -of_objects $gate_input]] [get_full_name $gate_input]
      }
    }
  }
}
set branch 0
dict for {net_name pins} $gate_pins {
  set inverter [[[$block findNet $net_name] getFirstOutput] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} continue
  foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} {
      set source_net [$iterm getNet]
    }
  }
  incr branch
  # The net's name differs from the inverter's, since a netlist with a wire
  # and a cell of one name stops the sign-off netlist reader
  set copy [odb::dbInst_create $block [$inverter getMaster] port_reset_$branch]
  set copy_net [odb::dbNet_create $block port_reset_${branch}_n]
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  $copy setLocation {*}[[[$source_net getFirstOutput] getInst] getLocation]
  $copy setPlacementStatus PLACED
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "place: port_reset_$branch drives [llength $pins] output gates of $net_name"
}
global_connect
estimate_parasitics -placement

# Slew, capacitance and long wires. The scan enable is held at 0 in this
# mode, which would leave its 10,000 loads on one wire, so it is freed while
# repair builds its tree for shift mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup on legal positions, then legal again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Repair cells need their supplies, and every rail must reach the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constrained

write_db $::env(RESULTS)/3_2_place.odb

# Reports
set report_dir $::env(REPORTS)
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell counts and utilization, counted as sign-off counts them: placed
# cells leave out taps, fill and decap, utilization keeps taps and macros.
set placed_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER} ||
            [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr placed_cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $report_dir/3_place_summary.rpt w]
puts $summary [format "placed_cells %d" $placed_cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" $utilization]

# Worst slack and total negative slack per clock group
foreach group {core_clk fab_clk} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts $summary [format "%s_wns_ps %.1f" $group $worst]
  puts $summary [format "%s_tns_ps %.1f" $group $total]
  puts $summary [format "%s_failing_endpoints %d" $group $failing]
}
puts $summary [format "design_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "design_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [read [open $report_dir/3_place_summary.rpt]]

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/3_place_paths.rpt
report_tns > $report_dir/3_place_tns.rpt
report_wns >> $report_dir/3_place_tns.rpt
report_design_area >> $report_dir/3_place_tns.rpt
source flow/path_classes.tcl
report_path_classes $report_dir/3_place_classes.rpt

# Pictures of the placed block and its placement density, drawn by the GUI
gui::show "source flow/place_images.tcl" false
