# Hold on a fresh extraction of the repaired layout, with delay buffers at
# the endpoints short of the margin

# The route repair times its hold top-up on the ECO's extraction, and only
# after its last timing query does it take tree buffers from the late
# fabric clock gates, which loads the fabric tree's upper nets more. In r34
# that moved the fabric registers of the crossing bus about 6 ps later: the
# hold from xbus_in[139] to u_xbus.stage1[139] read +7.2 ps at FF on the
# ECO's extraction, +1.1 ps on the final one and -0.8 ps at sign-off. This
# stage extracts the layout as the route repair left it and tops up hold
# where it is short, the same way.

read_db $::env(RESULTS)/5_4_route_repair.odb
source flow/corners.tcl
source flow/placement_setup.tcl
source flow/report.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Same capacity held back as at global route
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# New nets are estimated from their global routes and every other net
# keeps its extraction. Extraction drops the router's patches, so each wire
# is copied aside first and put back afterwards, as in the ECO.
global_route -start_incremental
estimate_parasitics -global_routing
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  lappend copies $net $copy
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_5_hold_fix_input.spef
foreach {net copy} $copies {
  $copy attach $net
}
unset copies
$block destroyParasitics [$block getNets]
foreach pass {1 2} {
  read_spef -corner ss $::env(RESULTS)/5_5_hold_fix_input.spef
  read_spef -corner ff $::env(RESULTS)/5_5_hold_fix_input.spef
  if {$pass == 1} {
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
  }
}

# The scan enable is free, so that shift paths count too
unset_case_analysis [get_ports scan_en]
set summary [open $::env(REPORTS)/5_5_hold_fix_summary.rpt w]
puts $summary "# before the hold fix"
stage_summary $summary

# Endpoints under 4 ps get a buffer at a time up to 6 ps, while setup
# keeps 15 ps after the next buffer's cost of about 30 ps. The margin is
# 2 ps wider than the route repair's: sign-off's extraction read the
# fabric input that this stage had left at +2.1 ps at +0.2 ps (r35), so
# an endpoint at the route repair's 2 ps margin here has no margin at
# sign-off.
set hold_margin_ps 4.0
set hold_target_ps 6.0
set setup_reserve_ps 15.0
set setup_cost_ps 30.0
set buffer_limit 3
set endpoint_limit 100

set short {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
if {[llength $short] / 2 > $endpoint_limit} {
  error "hold fix: [expr {[llength $short] / 2}] endpoints short of the hold margin, more than $endpoint_limit"
}
puts $summary "hold_fix_endpoints [expr {[llength $short] / 2}]"

if {[llength $short] > 0} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
  }

  # The legalizer's grid must exist before insert_buffer (see the ECO).
  # Every cell is locked, so nothing moves.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  unset held

  proc pin_slack {name delay} {
    set paths [find_timing_paths -path_delay $delay -to [get_pins $name] -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
  }
  set added_total 0
  set fixed 0
  foreach {name slack} $short {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
    set hold $slack
    set setup [pin_slack $name max]
    set added 0
    while {$hold < $hold_target_ps && $added < $buffer_limit &&
           $setup - $setup_cost_ps >= $setup_reserve_ps} {
      set buffer hold_fix_$added_total
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
      incr added_total
      incr added
      set setup [pin_slack $name max]
      set hold [pin_slack $name min]
    }
    if {$hold >= $hold_margin_ps} {
      incr fixed
    }
    puts [format "hold fix: %s from %.1f ps to %.1f ps, %d buffers, setup %.1f ps" \
            $name $slack $hold $added $setup]
  }
  puts $summary "hold_fix_reached_by_estimate $fixed"
  puts $summary "hold_fix_buffers $added_total"
  puts $summary "# after the hold fix, new nets on their global routes"
  stage_summary $summary

  # Legalize only the new buffers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset locked
  check_placement -verbose

  # New nets and those whose load went to a buffer are routed again
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts $summary "hold_fix_nets $touched"
  global_route -end_incremental
  global_connect
  detailed_route \
    -output_drc $::env(REPORTS)/5_5_hold_fix_drc.rpt \
    -droute_end_iter 30 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts $summary "router_violations $violations"
  if {$violations != 0} {
    error "hold fix: $violations router violations left"
  }
  check_antennas -report_file $::env(REPORTS)/5_5_hold_fix_antennas.rpt
} else {
  global_route -end_incremental
}
set_case_analysis 0 [get_ports scan_en]

write_db $::env(RESULTS)/5_5_hold_fix.odb
close $summary
