# Scan chain order files, and the reorder by clock branch after the tree

proc flop_centre {inst} {
  set box [$inst getBBox]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
}

# Chain order for the shift simulation. SDFH has QN only, so the value held
# in a flop is the scan_in bit inverted once per flop before it, and
# scan_out is scan_in inverted when the chain is odd in length. Returns the
# flop to flop distance in um.
proc write_chain_file {chain order prefix} {
  set length [llength $order]
  set clock [expr {$chain < 12 ? "core_clk" : "fab_clk"}]
  set file [open $::env(RESULTS)/${prefix}_$chain.txt w]
  puts $file "# chain $chain, clock $clock, $length flops, from scan_in\[$chain\] to scan_out\[$chain\]"
  puts $file "# scan_out\[$chain\] inverted: [expr {$length % 2 ? "yes" : "no"}]"
  puts $file "# position instance held_value (+ as shifted in, - inverted)"
  set wire 0.0
  set previous {}
  set position 0
  foreach inst $order {
    set name [string map {\\ {}} [$inst getName]]
    puts $file [format "%d %s %s" $position $name [expr {$position % 2 ? "-" : "+"}]]
    set here [flop_centre $inst]
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    incr position
  }
  close $file
  puts [format "scan chains: chain %2d %s %4d flops, %.0f um flop to flop" $chain $clock $length $wire]
  return $wire
}

proc read_chain_file {chain prefix} {
  set block [ord::get_db_block]
  set order {}
  set file [open $::env(RESULTS)/${prefix}_$chain.txt]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    set name [string map {[ \\[ ] \\]} [lindex [split $line] 1]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chains: $name of chain $chain not found"
    }
    lappend order $inst
  }
  close $file
  return $order
}

# Nearest neighbour walk through a few flops, from a point
proc nearest_walk {flops start} {
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach inst $flops {
      lassign [flop_centre $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set here [flop_centre $inst]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# The chains as placed come from the scan stage's files, and the final
# order goes to scan_chain_N.txt
proc reorder_chains {count} {
  set block [ord::get_db_block]
  set total_wire 0.0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [read_chain_file $chain 3_3_scan_chain]
    set in_net [[[lindex $members 0] findITerm SI] getNet]
    set out_pin [[$block findInst scan_out_buffer_$chain] findITerm A]

    # Leaves of the tree, west half upward and east half downward
    set leaves [dict create]
    foreach inst $members {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {leaf flops} $leaves {
      set x 0.0
      set y 0.0
      foreach inst $flops {
        lassign [flop_centre $inst] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
      }
      lappend centres [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    }
    set centres [lsort -real -index 1 $centres]
    set middle [expr {[llength $centres] / 2}]
    set visits [concat \
      [lsort -real -index 2 [lrange $centres 0 [expr {$middle - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $centres $middle end]]]

    # A chain that ended on a synchronizer's first stage would drive scan_out
    # from it, so such a flop never comes last
    set order {}
    set here [flop_centre [lindex $members 0]]
    foreach visit $visits {
      set walk [nearest_walk [dict get $leaves [lindex $visit 0]] $here]
      set order [concat $order $walk]
      set here [flop_centre [lindex $order end]]
    }
    set order [end_clear $order]

    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
    $out_pin disconnect
    set net $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    $out_pin connect $net
    set total_wire [expr {$total_wire + [write_chain_file $chain $order scan_chain]}]
  }
  remove_unloaded_buffers
  return $total_wire
}

# Repair buffers that drove SI pins only are left without loads by the
# reorder, and go. They are deleted through the timer, which keeps its
# graph and parasitics in step.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      delete_instance [get_cells [$inst getName]]
      if {$net ne "NULL"} {
        delete_net [get_nets [$net getName]]
      }
      incr removed
      set found 1
    }
  }
  puts "scan chains: $removed buffers without loads removed"
}

# The first stage of a synchronizer must feed its second stage only, so it
# never ends a chain, where it would drive scan_out. Such a flop swaps places
# with the nearest flop before it that is no first stage.
proc end_clear {order} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [string match *_sync.stage1* [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chains: a chain of first stages only"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
