# Hold top-up on the ECO's extraction, and nets that the timing ECO's
# router left in violation, routed again

read_db $::env(RESULTS)/5_3_eco.odb
source flow/corners.tcl
source flow/placement_setup.tcl
source flow/report.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Same capacity held back as at global route
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The ECO repairs hold on the global routes of the nets it changes, which
# read slower than their extraction: in r25 its buffers on four scan input
# paths gave +0 to +5 ps by that estimate and -5.6 ps at FF by extraction
# and at sign-off. Here the endpoints still short of the margin on the
# ECO's own extraction get delay buffers at their pins, enough for a wider
# margin, since the new nets are timed on their global routes. On r25's
# extraction 644 endpoints were within 12 ps at FF, so only those under 2 ps
# are taken.
global_route -start_incremental
estimate_parasitics -global_routing
foreach pass {1 2} {
  read_spef -corner ss $::env(RESULTS)/5_3_eco.spef
  read_spef -corner ff $::env(RESULTS)/5_3_eco.spef
  if {$pass == 1} {
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
  }
}

# Clock gates late on the extraction lose delay buffers that the tree stage
# put in front of them. The tree stage balances each gate on the placement
# estimate, which in r33 read the fabric tree's long trunks as slower than
# they route and gave each register-file gate five buffers. On extraction
# their registers then came 118 ps after the fabric registers' mean, past
# the 100 ps that sign-off allows port registers. As many buffers as the
# lateness suggests, at 20 ps each, come out from the gate's end of the
# chain, and the gate's clock pin moves to the chain's earlier net. A gate
# keeps its buffers when its enable has less setup slack than they give.
# Only gates with port registers behind them are taken: elsewhere a late
# gate is skew that setup into its registers may rely on. In r33 the step
# also took one buffer from each of two fetch-table gates, 40 ps late
# against a 40 ps tolerance, and on the final extraction setup into entry
# 2 fell from -14.8 to -40.9 ps and hold out of it to -6.9 ps at FF.
source flow/clock_balance.tcl
proc late_arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners ss]} {
      return [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return ""
}
proc tree_registers {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^ICG} $master]} {
        lappend gates $inst
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers [$iterm getName]
      }
    }
  }
  return [list $registers $gates]
}
proc mean_arrival_ps {pins} {
  set times {}
  foreach pin $pins {
    set time [late_arrival_ps $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set gate_cuts {}
foreach {clock tolerance_ps} {core_clk 40.0 fab_clk 50.0} {
  sta::worst_slack_cmd max
  set port_pins [dict create]
  foreach pin [port_registers $clock] {
    dict set port_pins $pin 1
  }
  lassign [tree_registers [[$block findBTerm $clock] getNet]] free gates
  set reference [mean_arrival_ps $free]
  foreach gate $gates {
    set registers [lindex [tree_registers [[$gate findITerm GCLK] getNet]] 0]
    set mean [mean_arrival_ps $registers]
    if {$mean eq ""} continue
    set late [expr {$mean - $reference}]
    if {$late <= $tolerance_ps} continue
    set ports 0
    foreach pin $registers {
      if {[dict exists $port_pins [string map {\\ ""} $pin]]} {
        incr ports
      }
    }
    if {$ports == 0} {
      puts [format "gate lateness: %s %.1f ps late, no port register, left alone" [$gate getName] $late]
      continue
    }
    set chain {}
    set iterm [$gate findITerm CLK]
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] != 2} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match clock_balance_* [$buffer getName]]} break
      lappend chain $buffer
      set iterm [$buffer findITerm A]
    }
    set count [expr {min([llength $chain], int($late / 20.0 + 0.5))}]
    set enable [find_timing_paths -path_delay max -to [get_pins [$gate getName]/ENA] -group_path_count 1]
    set enable_slack [get_property [lindex $enable 0] slack]
    if {$count == 0 || $enable_slack < $count * 30.0 + 10.0} {
      puts [format "gate lateness: %s %.1f ps late, %d buffers in front, enable slack %.1f ps, left alone" \
              [$gate getName] $late [llength $chain] $enable_slack]
      continue
    }
    lappend gate_cuts $gate [lrange $chain 0 [expr {$count - 1}]]
    puts [format "gate lateness: %s %.1f ps late, %d of %d buffers to come out" \
            [$gate getName] $late $count [llength $chain]]
  }
}

# The scan enable is free, as in the ECO, so that shift paths count too
unset_case_analysis [get_ports scan_en]
set summary [open $::env(REPORTS)/5_4_route_repair_summary.rpt w]
puts $summary "# before the hold top-up"
stage_summary $summary

set hold_margin_ps 2.0
set hold_target_ps 4.0
set setup_reserve_ps 15.0
set buffer_limit 3
set endpoint_limit 100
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

# The legalizer's grid must exist before insert_buffer, or it stops with a
# floating-point exception, as in the ECO. Every cell is locked, so nothing
# moves.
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

# Clock gates whose enable or registers still miss setup on the ECO's
# extraction are clocked later, as in the ECO: in r34 the enable of the
# fetch table's entry 11 read -7.4 ps after the ECO's setup repair. This
# comes before the hold top-up, which then sees the later clocks.
source flow/gate_enables.tcl
set late_gate_delay_buffers [delay_late_gate_enables 10.0 25.0 late_gate_delay]
puts $summary "late_gate_delay_buffers $late_gate_delay_buffers"

set short {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
if {[llength $short] / 2 > $endpoint_limit} {
  error "route repair: [expr {[llength $short] / 2}] endpoints short of the hold margin, more than $endpoint_limit"
}


# One buffer at a time, each measured, while setup keeps its reserve after
# the next buffer's cost. A buffer is not taken out again: remove_buffers
# stops in the incremental global router (GRT-0013) on a net of the ECO.
proc pin_slack {name delay} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $name] -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
set setup_cost_ps 30.0
set top_up 0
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
    set buffer hold_top_up_$top_up
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -location $location -buffer_name $buffer -net_name ${buffer}_net
    incr top_up
    incr added
    set setup [pin_slack $name max]
    set hold [pin_slack $name min]
  }
  if {$hold >= $hold_margin_ps} {
    incr fixed
  }
  puts [format "hold top-up: %s from %.1f ps to %.1f ps, %d buffers, setup %.1f ps" \
          $name $slack $hold $added $setup]
}

# Tie cells next to their loads. The floorplan leaves one tie cell of each
# kind, and since the late selects keep their module, a constant input of
# one of them stays a load of that cell: in r28 the TIELO drove the return
# queue's select 9, 240 um away, at 3.5 ns of slew, which the ECO's
# repair_design does not mend on a tie net. Every load, the constant output
# ports included, gets its own tie cell beside it. This comes after the
# hold top-up, since the next timing query after repair_tie_fanout stopped
# in the parasitics estimate (EST-0104).
foreach pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$pin] 0]
}
set tie_cells 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr tie_cells
  }
}
puts $summary "tie_cells $tie_cells"

# The gates found late above move to their earlier nets here, after the
# last timing query, since a timing query after cells that leave by the
# database stops in the parasitics estimate (EST-0104).
set gate_buffers_removed 0
set gate_nets {}
foreach {gate chain} $gate_cuts {
  set earlier [[[lindex $chain end] findITerm A] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $clock_pin connect $earlier
  set wire [$earlier getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend gate_nets [$earlier getName]
  incr gate_buffers_removed [llength $chain]
}
puts $summary "gate_buffers_removed $gate_buffers_removed"

set_case_analysis 0 [get_ports scan_en]
puts $summary "hold_top_up_endpoints [expr {[llength $short] / 2}]"
puts $summary "hold_top_up_reached_by_estimate $fixed"
puts $summary "hold_top_up_buffers [llength [get_cells -quiet hold_top_up_*]]"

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

# New nets and those whose load went to a buffer are routed again. In the
# first version only new nets lost their wires (r29), and the old nets'
# wires, which still ended at the moved pins, were left to the router.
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
puts $summary "hold_top_up_nets $touched"
incr touched [llength $gate_nets]
global_route -end_incremental
global_connect

# Nets named by the markers of a router report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return $nets
}

# The incremental route of the ECO stopped with a few shorts and end-of-line
# markers between a rerouted net and its neighbour (r25: 39 on M2). Both
# nets of each marker lose their wires and are routed again from their
# guides, at most three times.
set report $::env(REPORTS)/5_3_eco_drc.rpt
set rerouted 0
set violations ""
for {set pass 1} {$pass <= 3} {incr pass} {
  set nets [violation_nets $report]
  if {[dict size $nets] == 0 && ($pass > 1 || $touched == 0)} break
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr rerouted [dict size $nets]
  set report $::env(REPORTS)/5_4_route_repair_drc_$pass.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter 30 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route repair: pass $pass, [dict size $nets] nets routed again, $violations violations left"
  if {$violations == 0} break
}
check_antennas -report_file $::env(REPORTS)/5_4_route_repair_antennas.rpt

write_db $::env(RESULTS)/5_4_route_repair.odb

puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations [expr {$violations eq "" ? 0 : $violations}]"
close $summary
