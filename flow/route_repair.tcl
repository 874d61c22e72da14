# Nets that the timing ECO's router left in violation, routed again

read_db $::env(RESULTS)/5_3_eco.odb
source flow/corners.tcl
source flow/placement_setup.tcl
set block [ord::get_db_block]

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
  if {[dict size $nets] == 0} break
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

set summary [open $::env(REPORTS)/5_4_route_repair_summary.rpt w]
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations [expr {$violations eq "" ? 0 : $violations}]"
close $summary
