# Placed design and flow settings against the floorplan and scan targets.
# Reads the database named by CHECK_INPUT and reports every miss before it
# fails. CHECK_CHAIN_FILES and CHECK_SCAN_ORDER name other chain files and
# another chain plan than the flow's.

read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_floorplan: ok    $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Outline: 1.25:1, long side west to east
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check [near [expr {$die_width / $die_height}] 1.25 0.01] \
  [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Outline and utilization. The outline was sized at RTL freeze (69e7a90)
# for 52% of that scan netlist (51.9% in run r08) and is fixed since, so it
# is held to those dimensions. The timing changes after freeze took cells
# out, so the present utilization is reported at floorplan and after
# placement, not checked.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sized_on [odb::dbDoubleProperty_find $block scan_netlist_cell_area_um2]
check {$sized_on ne "NULL"} "floorplan records the scan netlist area"
if {$sized_on ne "NULL"} {
  set floorplan_utilization [expr {100.0 * ([$sized_on getValue] + $macro_area) / $core_area}]
  puts [format "check_floorplan: utilization at floorplan %.1f%%" $floorplan_utilization]
}
check [expr {[near $die_width 231.876 0.0005] && [near $die_height 185.490 0.0005]}] \
  [format "outline fixed at RTL freeze (231.876 x 185.490 um): %.3f x %.3f um" $die_width $die_height]
puts [format "check_floorplan: utilization after placement %.1f%% (cells, taps and macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Routing layers: signals on M1 to M7, power straps on M8 and M9
set top_level [$block getMaxRoutingLayer]
set bottom_level [$block getMinRoutingLayer]
check {$top_level > 0 && $top_level <= [[$tech findLayer M7] getRoutingLevel] && $bottom_level >= 1} \
  "signal routing levels $bottom_level to $top_level, M7 at most"
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set layers [lsort [dict keys $layers]]
  check {"M8" in $layers && "M9" in $layers} "$net_name straps on $layers"
}

# Macro row: four mirrored pairs, pin edges facing a 12 um channel, pairs 1 um
# apart, base chroma and base luma the eastern pairs
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}

set row {}
foreach stream {rc rl bc bl} {
  set west [macro_box u_linebuf.u_${stream}0.u_macro]
  set east [macro_box u_linebuf.u_${stream}1.u_macro]
  if {$west eq {} || $east eq {}} {
    check 0 "line-buffer pair $stream present"
    continue
  }
  lappend row $west $east
  check {[lindex $west 4] eq "MY" && [lindex $east 4] eq "R0"} \
    "pair $stream faces its channel ([lindex $west 4] [lindex $east 4])"
  set channel [expr {[lindex $east 0] - [lindex $west 2]}]
  check [near $channel 12.0 0.5] [format "pair %s channel %.3f um" $stream $channel]
}
if {[llength $row] == 8} {
  set row_bottom [lindex $row 0 1]
  set row_top [lindex $row 0 3]
  set row_left [lindex $row 0 0]
  set row_right [lindex $row end 2]
  set level 1
  foreach box $row {
    if {![near [lindex $box 1] $row_bottom 0.001]} {
      set level 0
    }
  }
  check $level "line-buffer macros in one row"
  set ordered 1
  foreach {pair_east next_west} [lrange $row 1 end-1] {
    if {![near [expr {[lindex $next_west 0] - [lindex $pair_east 2]}] 1.0 0.05]} {
      set ordered 0
    }
  }
  check $ordered "pairs back to back 1 um apart, west to east rc rl bc bl"
  set end_room [expr {min([lindex $row 0 0] - [microns [$core xMin]], [microns [$core xMax]] - $row_right)}]
  check {$end_room >= 10.0} [format "row ends leave %.3f um for the 2 um keep-out and 8 um column" $end_room]
  set middle [expr {($row_bottom + $row_top) / 2}]
  check {abs($middle - $die_height / 2) <= 0.1 * $die_height} \
    [format "row centre %.1f um, die middle %.1f um" $middle [expr {$die_height / 2}]]
}

# Metadata pair south-east, slot RAMs south-west, all macros legal
foreach name {u_meta.u_ram0.u_macro u_meta.u_ram1.u_macro} {
  set box [macro_box $name]
  check {$box ne {} && [lindex $box 3] < $row_bottom && [lindex $box 0] > $die_width / 2} "$name south-east"
}
foreach name {u_ingest.u_slot_ram_bl.u_macro u_ingest.u_slot_ram_el.u_macro} {
  set box [macro_box $name]
  check {$box ne {} && [lindex $box 3] < $row_bottom && [lindex $box 2] < $die_width / 2} "$name south-west"
}
check {[llength $macros] == 12} "[llength $macros] macros"
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
  }
}
check $legal "macros fixed and inside the core"

# Keep-out: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "$intruders cells inside the 2 um macro keep-out"

# Pins by edge: north AXI4, east composer, replay and bus exit, west bus entry,
# south the rest. North and south on M5, east and west on M4.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } else {
    set edge west
  }
  switch -glob $name {
    axi_* { set expected north }
    pix_* - meta_out_* - xbus_out* { set expected east }
    xbus_in* { set expected west }
    default { set expected south }
  }
  set expected_layer [expr {$expected in {north south} ? "M5" : "M4"}]
  if {$edge ne $expected || $layer ne $expected_layer} {
    lappend misplaced "$name ($edge $layer)"
  }
  if {[string match xbus_* $name] && [llength $row] == 8} {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $row_bottom || $y > $row_top} {
      lappend misplaced "$name outside the row height"
    }
  }
}
check {[llength $misplaced] == 0} "pin sides and layers [lrange $misplaced 0 4]"

# Crossing-bus columns: each stage in its 8 um column beside the row end
if {[llength $row] == 8} {
  set columns [dict create \
    stage1 [list [expr {$row_left - 10.0}] [expr {$row_left - 2.0}]] \
    stage2 [list [expr {$row_right + 2.0}] [expr {$row_right + 10.0}]]]
  set found [dict create stage1 0 stage2 0]
  set outside [dict create stage1 0 stage2 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_xbus.* $name] || ![string match *DF* [[$inst getMaster] getName]]} continue
    set stage [expr {[string match u_xbus.stage1* $name] ? "stage1" : "stage2"}]
    dict incr found $stage
    set box [$inst getBBox]
    lassign [dict get $columns $stage] left right
    if {[microns [$box xMin]] < $left - 0.001 || [microns [$box xMax]] > $right + 0.001 ||
        [microns [$box yMin]] < $row_bottom - 0.001 || [microns [$box yMax]] > $row_top + 0.001} {
      dict incr outside $stage
    }
  }
  dict for {stage count} $found {
    check {$count == 576 && [dict get $outside $stage] == 0} \
      "crossing-bus $stage: $count flops, [dict get $outside $stage] outside the column"
  }
}

# Write queues above their channels, in the north band
if {[llength $row] == 8} {
  foreach stream {rc rl bc bl} index {0 1 2 3} {
    set pair_left [lindex $row [expr {2 * $index}] 0]
    set pair_right [lindex $row [expr {2 * $index + 1}] 2]
    set flops 0
    set outside 0
    foreach inst [$block getInsts] {
      if {![string match u_linebuf.u_${stream}_queue.* [$inst getName]]} continue
      if {![string match *DF* [[$inst getMaster] getName]]} continue
      incr flops
      set box [$inst getBBox]
      if {[microns [$box yMin]] < $row_top || [microns [$box xMax]] < $pair_left || [microns [$box xMin]] > $pair_right} {
        incr outside
      }
    }
    check {$flops > 0 && $outside == 0} "write queue $stream: $flops flops, $outside outside the band above its pair"
  }
}

# Scan: every flop is a scan flop but the four reset synchronizer flops
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
set synchronizers [llength [lsearch -all -glob $plain u_*_reset.u_sync.*]]
check {$scan_flops > 0 && [llength $plain] == 4 && $synchronizers == 4} \
  "$scan_flops scan flops, [llength $plain] plain flops ($synchronizers in the reset synchronizers)"

# Scan chain plan: chains 0 to 13 on core_clk, 14 and 15 on fab_clk, and
# the longest chain at most 2% above the mean of all 16
set planned {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend planned [expr {$chain < 14 ? "core_clk" : "fab_clk"}]
}
if {[info exists ::env(CHECK_SCAN_ORDER)]} {
  source $::env(CHECK_SCAN_ORDER)
} else {
  source flow/scan_order.tcl
}
set flow_plan {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend flow_plan [chain_clock $chain]
}
check {$flow_plan eq $planned} "flow puts chains 0 to 13 on core_clk and 14 and 15 on fab_clk"

# Clock of each scan flop, from its port through the tree's buffers and gates
set clock_of [dict create]
foreach port {core_clk fab_clk} {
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
        dict set clock_of [$inst getName] $port
      } elseif {![string match DFF* $master] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set flops_on [dict create core_clk 0 fab_clk 0]
dict for {name port} $clock_of {
  dict incr flops_on $port
}
check {[dict size $clock_of] == $scan_flops} \
  "[dict get $flops_on core_clk] scan flops on core_clk, [dict get $flops_on fab_clk] on fab_clk, [expr {$scan_flops - [dict size $clock_of]}] on neither"
set mean_length [expr {$scan_flops / 16.0}]
set longest 0
foreach port {core_clk fab_clk} {
  set count [llength [lsearch -all $flow_plan $port]]
  set longest [expr {$count ? max($longest, ([dict get $flops_on $port] + $count - 1) / $count) : 1e9}]
}
check {$longest <= 1.02 * $mean_length} \
  [format "flow's chains at most %.0f flops, %.1f%% above the mean of %.1f" \
    $longest [expr {100.0 * ($longest / $mean_length - 1)}] $mean_length]

# Stitched chains, traced from scan_in to scan_out through buffers. They
# must keep to the plan and match the chain files that the scan shift
# simulation reads (CHECK_CHAIN_FILES, by default the flow's final ones).
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "check_floorplan: no scan input is connected yet, so the chains themselves are checked from the chains stage on"
} else {
  set broken {}
  set mixed {}
  set synchronizer_ends {}
  set lengths {}
  set on_chain [dict create]
  set traced {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set order {}
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {1} {
      if {[llength $loads] != 1} {
        lappend broken "$chain ([llength $loads] loads after [llength $order] flops)"
        break
      }
      set load [lindex $loads 0]
      if {[string match scan_out* $load]} {
        if {$load ne "scan_out\[$chain\]"} {
          lappend broken "$chain (ends at $load)"
        }
        break
      }
      if {[dict exists $on_chain $load]} {
        lappend broken "$chain ([$load getName] also on chain [dict get $on_chain $load])"
        break
      }
      dict set on_chain $load $chain
      lappend order $load
      set name [$load getName]
      if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne [lindex $planned $chain]} {
        lappend mixed "$chain ($name)"
      }
      set loads [scan_loads [[$load findITerm QN] getNet]]
    }
    if {[llength $order] > 0 && [string match *_sync.stage1* [[lindex $order end] getName]]} {
      lappend synchronizer_ends $chain
    }
    lappend lengths [llength $order]
    lappend traced $order
  }
  check {[llength $broken] == 0} "every chain runs from its scan_in to its scan_out [lrange $broken 0 3]"
  check {[llength $mixed] == 0} "every chain keeps to its planned clock [lrange $mixed 0 3]"
  check {[dict size $on_chain] == $scan_flops} "[dict size $on_chain] of $scan_flops scan flops on the chains"
  check {[llength $synchronizer_ends] == 0} "no chain ends on a synchronizer's first stage $synchronizer_ends"
  set even 1
  foreach port {core_clk fab_clk} {
    set own {}
    foreach length $lengths clock $planned {
      if {$clock eq $port} {
        lappend own $length
      }
    }
    if {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own] > 1} {
      set even 0
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$even && $longest <= 1.02 * $mean_length} \
    "chain lengths $lengths, within one flop per clock, the longest [format %.1f%% [expr {100.0 * ($longest / $mean_length - 1)}]] above the mean"

  # Chain files, one name a line after the comment lines
  if {[info exists ::env(CHECK_CHAIN_FILES)]} {
    set prefix $::env(CHECK_CHAIN_FILES)
  } elseif {[info exists ::env(RESULTS)]} {
    set prefix $::env(RESULTS)/scan_chain
  } else {
    set prefix ""
  }
  set differ {}
  for {set chain 0} {$chain < 16} {incr chain} {
    if {$prefix eq "" || ![file exists ${prefix}_$chain.txt]} {
      lappend differ "$chain (no file)"
      continue
    }
    set listed {}
    set file [open ${prefix}_$chain.txt]
    while {[gets $file line] >= 0} {
      if {![string match #* $line]} {
        lappend listed [lindex [split $line] 1]
      }
    }
    close $file
    set names [lmap inst [lindex $traced $chain] {string map {\\ {}} [$inst getName]}]
    if {$names ne $listed} {
      lappend differ $chain
    }
  }
  check {[llength $differ] == 0} "chain files ${prefix}_N.txt list the stitched order [lrange $differ 0 3]"
}

# Placement legal
set legal [expr {[catch {check_placement} message] == 0}]
check $legal "check_placement"

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: passed"
