# Timing ECO on the routed database that reroutes only the nets it changes

read_db $::env(RESULTS)/5_2_detail_route.odb
source flow/corners.tcl
source flow/placement_setup.tcl
source flow/report.tcl
set block [ord::get_db_block]

# Wire contents as opcodes and data, to tell later which wires the router
# changed
proc wire_signature {wire} {
  set codes {}
  set count [$wire count]
  for {set i 0} {$i < $count} {incr i} {
    lappend codes [$wire getOpcode $i] [$wire getData $i]
  }
  return $codes
}

# Timing on extracted parasitics. The SDC takes the port budgets'
# reference from the clock tree's timing when it is read, so the SPEF is
# read before it and again after it, as in the final stage.
proc time_on_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach pass {1 2} {
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    if {$pass == 1} {
      set ::clock_tree_built 1
      read_constraints $::env(FUNC_SDC)
      set_propagated_clock [all_clocks]
    }
  }
}

# Slew and load misses per corner
proc electrical_summary {channel tag} {
  foreach corner {ss ff} {
    foreach check {slew capacitance} {
      set report $::env(REPORTS)/5_3_eco_${check}_${tag}_$corner.rpt
      report_check_types -max_$check -violators -scenes $corner > $report
      set stream [open $report]
      set misses [regexp -all -line {\(VIOLATED\)$} [read $stream]]
      close $stream
      puts $channel "max_${check}_${corner}_misses $misses"
    }
  }
}

# Same capacity held back as at global route
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# Nets that the repairs change are estimated from their new global routes,
# and every other net keeps its extracted parasitics. The estimate is made
# first, since it sets that source for the changed nets, and the SPEF then
# replaces it on every net.
global_route -start_incremental
estimate_parasitics -global_routing

# Extraction rewrites every wire in its own order and drops the router's
# patches (126,271 RECT shapes left 2,008 in the DEF of r08), and the
# detailed router must find the routed wires as they were. Each wire is
# copied aside first and put back afterwards.
set signatures [dict create]
set copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  dict set signatures [$net getName] [wire_signature $wire]
  set copy [odb::dbWire_create $block]
  $copy append $wire
  lappend copies $net $copy
}
time_on_extraction $::env(RESULTS)/5_3_eco_input.spef
foreach {net copy} $copies {
  $copy attach $net
}
unset copies
$block destroyParasitics [$block getNets]

# Timing before the changes
set summary [open $::env(REPORTS)/5_3_eco_summary.rpt w]
puts $summary "# before the ECO"
stage_summary $summary
electrical_summary $summary before
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS)/5_3_eco_paths_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS)/5_3_eco_paths_before.rpt

# Cells and net connections before the changes
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Slew and load, setup and hold, on those parasitics. The scan enable is
# free here as at global route, so that shift paths get hold repair too.
# A net that repair changes, a resized cell's included, is timed on its
# global route, which reads faster than its extraction will. With a setup
# margin of 5 ps, repair reported +5.2 ps on r08 and the extraction after
# routing -5.6 ps, so the setup margin is 15 ps.
#
# The port registers are put within 40 ps of their clock's mean first, on
# these parasitics, which read each register's arrival within 0.2 ps of
# sign-off on r16. At global route they were brought within 30 ps by the
# estimate, but extraction moved the metadata registers about 20 ps
# earlier there (r16), and the limit is 50 ps at 1.0 ns.
source flow/clock_balance.tcl
source flow/clock_leaves.tcl

# The legalizer's grid must exist before insert_buffer, or it stops with a
# floating-point exception (r25). Every cell is locked, so nothing moves.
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

lassign [balance_port_registers {core_clk 40.0 fab_clk 80.0} 3 {}] port_balance_buffers port_groups_moved
puts "eco: port balance added $port_balance_buffers buffers and moved $port_groups_moved groups"

# Clock gates whose enable or registers miss setup on these parasitics are
# clocked later, where their registers have the slack for it. A BUFx2 in the tree
# adds about 25 ps at SS.
source flow/gate_enables.tcl
set gate_delay_buffers [delay_late_gate_enables 10.0 25.0]

# Setup repair keeps every buffer. Removing one stopped the ECO of r31 in
# the incremental router (GRT-0013, a merged net missing from its
# structures).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize only new and resized cells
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
unset locked
check_placement -verbose

# Touched nets: new ones, those whose pins changed, and those on a cell
# that is new, resized or moved
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets touched"

# The stage is meant for the last few misses. A repair this large belongs
# in the global-route stage, where every net is routed afterwards.
set touched_limit 2000
if {[dict size $touched] > $touched_limit} {
  error "eco: [dict size $touched] nets touched, more than $touched_limit"
}

# Wires of the touched nets only
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The congestion table is printed only with -verbose, and the check
# stops when it is missing.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow ""
foreach {line total} [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log] {
  set overflow $total
}
if {$overflow eq ""} {
  error "eco: incremental global route printed no congestion table"
}
if {$overflow != 0 || [string match "*GRT-0115*" $route_log]} {
  error "eco: incremental global route left an overflow of $overflow"
}
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net
# that kept its wire next to a changed cell. That net loses its wire too,
# and the router starts again.
set rerouted_for_access {}
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
      -droute_end_iter 30 \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 3} {
    error "eco: detailed route stopped with $message"
  }
  set nets {}
  foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log] {
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright [string trimleft $word "('\""] ".,;:)'\""]
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] == 0} {
    error "eco: DRT-1231 names no net or pin"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched [$net getName] $net
    lappend rerouted_for_access [$net getName]
  }
}
set route_seconds [expr {[clock seconds] - $route_start}]
set violations [detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS)/5_3_eco_antennas.rpt

# Written before the second extraction, which would drop the patches
write_db $::env(RESULTS)/5_3_eco.odb

# Untouched nets whose wires the router changed in its repair passes. A
# net that is gone was taken out by buffer removal.
set untouched_changed 0
dict for {name codes} $signatures {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $codes} {
    incr untouched_changed
  }
}

# Timing after the changes
time_on_extraction $::env(RESULTS)/5_3_eco.spef
puts $summary "# after the ECO"
stage_summary $summary
electrical_summary $summary after
puts $summary "hold_buffers [llength [get_cells -quiet hold*]]"
puts $summary "changed_cells $changed_cells"
puts $summary "touched_nets [dict size $touched]"
puts $summary "nets_rerouted_for_pin_access [llength $rerouted_for_access]"
puts $summary "untouched_nets_with_changed_wires $untouched_changed"
puts $summary "router_attempts $attempt"
puts $summary "detailed_route_seconds $route_seconds"
puts $summary "router_violations $violations"
puts $summary "port_balance_buffers $port_balance_buffers"
puts $summary "port_groups_moved $port_groups_moved"
puts $summary "gate_delay_buffers $gate_delay_buffers"
foreach clock {core_clk fab_clk} {
  lassign [report_port_skew $clock [port_registers $clock] final] times reference
  set offsets [lmap time [dict values $times] {expr {$time - $reference}}]
  puts $summary [format "%s_port_early_ps %.1f" $clock [expr {-[tcl::mathfunc::min {*}$offsets]}]]
  puts $summary [format "%s_port_late_ps %.1f" $clock [tcl::mathfunc::max {*}$offsets]]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS)/5_3_eco_paths_after.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS)/5_3_eco_paths_after.rpt

# LVT cells with slack back to RVT, on the same parasitics. Extraction has
# dropped the router's patches from this session's database, so the swaps
# are written out, and the final stage applies them to the routed database.
# The slew limit keeps the 10% margin of the repair above under the
# 320 ps of the kit's cells.
source flow/vt_recovery.tcl
set swaps [recover_rvt {60 30} 10.0 288.0]
set channel [open $::env(RESULTS)/5_3_eco_rvt_swaps.tcl w]
dict for {name master} $swaps {
  puts $channel [list swap_master $name $master]
}
close $channel
puts $summary "# after the return to RVT"
stage_summary $summary
puts $summary "rvt_swaps [dict size $swaps]"
close $summary
puts [read [open $::env(REPORTS)/5_3_eco_summary.rpt]]
