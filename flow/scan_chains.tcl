# Scan chains, stitched by placement

read_db $::env(RESULTS)/3_2_place.odb
source flow/corners.tcl
source flow/placement_setup.tcl
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan flops of each clock. A walk from the clock port passes through clock
# gates and any buffer, so a gated flop belongs to the clock at its root.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks $inst
      } elseif {[string match DFF* $master] || [[$inst getMaster] isBlock]} {
        continue
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set core_flops [clock_sinks core_clk]
set fabric_flops [clock_sinks fab_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan chains: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops, $scan_flops scan flops"
if {[llength $core_flops] + [llength $fabric_flops] != $scan_flops} {
  error "scan chains: [expr {$scan_flops - [llength $core_flops] - [llength $fabric_flops]}] scan flops reach neither clock port"
}

# Order by location. The flops of one clock are cut into as many upright
# strips as the clock has chains. Each chain climbs the west half of its
# strip and comes down the east half, so both of its ends lie at the south
# edge with the scan pins. Within a half the flops go back and forth in
# bands four rows high.
set band_height 1.08

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc snake {flops band_height upward} {
  set rows {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {int(floor($y / $band_height))}]
    lappend rows [list $band $x $inst]
  }
  set order {}
  set bands [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 $rows $band]
    set members [lsort -real -index 1 $members]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc cut_chains {flops count band_height} {
  set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
      [snake [lrange $strip 0 [expr {$middle - 1}]] $band_height 1] \
      [snake [lrange $strip $middle end] $band_height 0]]
    lappend chains $order
  }
  return $chains
}

source flow/scan_order.tcl
set chains [concat [cut_chains $core_flops 14 $band_height] [cut_chains $fabric_flops 2 $band_height]]
set chains [lmap order $chains {end_clear $order}]

# Stitching. Each SI takes the QN of the flop before it, and the chain runs
# from its scan_in port buffer to its scan_out port buffer. scan_out was tied
# low in the RTL, so its port leaves the tie net for its own.
proc port_buffer {name bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [port_buffer scan_in_buffer_$chain $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block scan_in_$chain]
  [$in_buffer findITerm Y] connect $net

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_buffer [port_buffer scan_out_buffer_$chain $out_port]
  [$out_buffer findITerm A] connect $net
  $out_port disconnect
  set port_net [odb::dbNet_create $block scan_out_$chain]
  $out_port connect $port_net
  [$out_buffer findITerm Y] connect $port_net

  lappend chain_lengths [llength $order]
}
global_connect

# Every scan flop sits in exactly one chain
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan chains: [$inst getName] is in no chain"
  }
  incr stitched
}
if {$stitched != [tcl::mathop::+ {*}$chain_lengths]} {
  error "scan chains: $stitched scan flops, [tcl::mathop::+ {*}$chain_lengths] chain places"
}

# Chain order as placed, which the clock tree stage replaces
set wire_total 0.0
for {set chain 0} {$chain < 16} {incr chain} {
  set wire_total [expr {$wire_total + [write_chain_file $chain [lindex $chains $chain] 3_3_scan_chain]}]
}

# Port buffers onto legal sites, then the new wires against slew and
# capacitance, with the scan enable free as in placement
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained

write_db $::env(RESULTS)/3_3_scan_chains.odb

source flow/report.tcl
set summary [open $::env(REPORTS)/3_3_scan_chains_summary.rpt w]
puts $summary "chains 16"
puts $summary "chain_lengths $chain_lengths"
puts $summary [format "chain_wire_um %.0f" $wire_total]
stage_summary $summary
close $summary
puts [read [open $::env(REPORTS)/3_3_scan_chains_summary.rpt]]
