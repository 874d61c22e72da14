# Scan chains restitched in clock tree order, once the trees are built

source flow/scan_order.tcl

set block [ord::get_db_block]

# A scan hop between two leaf nets loses hold to the later capture clock and
# to the derate on the branches that the two leaves do not share. A hop is
# charged its length, change_charge um more when it changes leaf, and
# skew_weight um for every ps of skew above skew_allowance. The allowance
# leaves about 15 ps of the 28 ps that a typical hop within a leaf has at
# the fast corner, for the hold repair margin and for routing.
set skew_allowance 12.0
set skew_weight 4.0
set change_charge 3.0
set cluster_gap 8.0

# Clock arrival at a pin at the fast corner, early and late, in ps
proc fast_arrivals {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set time ""
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 1] eq "ff" && [lindex $key 2] eq "rise"} {
        set time [expr {$seconds * 1e12}]
      }
    }
    if {$time eq ""} {
      error "scan reorder: no fast clock arrival at $pin_name"
    }
    lappend times $time
  }
  return $times
}

# Tree outputs from a leaf net up to the clock port, nearest first, and the
# port at the root
proc clock_branch {net} {
  set pins {}
  while {[llength [$net getBTerms]] == 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "scan reorder: clock net [$net getName] has no driver"
    }
    lappend pins [$output getName]
    set inst [$output getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return [list $pins [[lindex [$net getBTerms] 0] getName]]
}

# Leaf nets of the scan flops, with their branches and mean arrivals. The
# late minus early arrival at a branch pin is what the timer gives back on
# a hop whose two clocks part there.
sta::worst_slack_cmd max
set leaf_flops [dict create]
set leaf_clock [dict create]
set leaf_branch [dict create]
set leaf_early [dict create]
set leaf_late [dict create]
set pessimism [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  foreach inst [read_chain_file $chain 3_3_scan_chain] {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {![dict exists $leaf_flops $leaf]} {
      lassign [clock_branch $net] branch clock
      foreach pin $branch {
        if {![dict exists $pessimism $pin]} {
          lassign [fast_arrivals $pin] early late
          dict set pessimism $pin [expr {$late - $early}]
        }
      }
      dict set leaf_clock $leaf $clock
      dict set leaf_branch $leaf [concat {*}[lmap pin $branch {list $pin 1}]]
      dict set leaf_early $leaf 0.0
      dict set leaf_late $leaf 0.0
    }
    if {[dict get $leaf_clock $leaf] ne [chain_clock $chain]} {
      error "scan reorder: [$inst getName] of chain $chain is clocked by [dict get $leaf_clock $leaf]"
    }
    lassign [fast_arrivals [$inst getName]/CLK] early late
    dict set leaf_early $leaf [expr {[dict get $leaf_early $leaf] + $early}]
    dict set leaf_late $leaf [expr {[dict get $leaf_late $leaf] + $late}]
    dict lappend leaf_flops $leaf $inst
  }
}
dict for {leaf flops} $leaf_flops {
  dict set leaf_early $leaf [expr {[dict get $leaf_early $leaf] / [llength $flops]}]
  dict set leaf_late $leaf [expr {[dict get $leaf_late $leaf] / [llength $flops]}]
}
puts "scan reorder: [dict size $leaf_flops] leaf nets, [dict size $pessimism] tree pins"

# Skew taken off hold by a hop from one leaf to another
proc leaf_skew {from to} {
  global leaf_early leaf_late leaf_branch pessimism skew_of
  if {![info exists skew_of($from,$to)]} {
    set shared 0.0
    set target [dict get $leaf_branch $to]
    foreach pin [dict keys [dict get $leaf_branch $from]] {
      if {[dict exists $target $pin]} {
        set shared [dict get $pessimism $pin]
        break
      }
    }
    set skew_of($from,$to) [expr {[dict get $leaf_late $to] - [dict get $leaf_early $from] - $shared}]
  }
  return $skew_of($from,$to)
}

# Hop cost between two places. The port buffers have no leaf.
proc hop_cost {from to} {
  global place_x place_y place_leaf skew_allowance skew_weight change_charge
  set cost [expr {abs($place_x($from) - $place_x($to)) + abs($place_y($from) - $place_y($to))}]
  if {$place_leaf($from) ne "" && $place_leaf($to) ne "" && $place_leaf($from) ne $place_leaf($to)} {
    set skew [leaf_skew $place_leaf($from) $place_leaf($to)]
    set cost [expr {$cost + $change_charge + $skew_weight * max(0.0, $skew - $skew_allowance)}]
  }
  return $cost
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [flop_centre $inst] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Clusters of a leaf, each flop within cluster_gap um of another. The tree
# builder sometimes puts registers 80 um apart on one leaf, and such a leaf
# walked in one piece costs a long wire.
proc leaf_clusters {flops gap} {
  set count [llength $flops]
  set places [lmap inst $flops {flop_centre $inst}]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[distance [lindex $places $i] [lindex $places $j]] > $gap} continue
      set from [lindex $group $j]
      set to [lindex $group $i]
      if {$from == $to} continue
      set group [lmap member $group {expr {$member == $from ? $to : $member}}]
    }
  }
  set clusters [dict create]
  foreach inst $flops member $group {
    dict lappend clusters $member $inst
  }
  return [dict values $clusters]
}

# Chains of one clock, whole clusters west to east. A cluster is split only
# where a chain is full, so the lengths stay those of the scan stage.
proc cut_by_cluster {clock count gap} {
  global leaf_flops leaf_clock
  set by_x {}
  dict for {leaf flops} $leaf_flops {
    if {[dict get $leaf_clock $leaf] ne $clock} continue
    foreach cluster [leaf_clusters $flops $gap] {
      lappend by_x [list [lindex [centre_of $cluster] 0] $leaf $cluster]
    }
  }
  set parts {}
  foreach entry [lsort -real -index 0 $by_x] {
    lassign $entry - leaf cluster
    set flops [lmap inst $cluster {list [lindex [flop_centre $inst] 0] $inst}]
    lappend parts [list $leaf [lmap entry [lsort -real -index 0 $flops] {lindex $entry 1}]]
  }
  set total [tcl::mathop::+ {*}[lmap part $parts {llength [lindex $part 1]}]]
  set chains {}
  set chain {}
  set room [expr {$total / $count}]
  while {[llength $parts] > 0} {
    set parts [lassign $parts part]
    lassign $part leaf flops
    if {[llength $flops] <= $room || [llength $chains] == $count - 1} {
      lappend chain $part
      set room [expr {$room - [llength $flops]}]
    } else {
      lappend chain [list $leaf [lrange $flops 0 [expr {$room - 1}]]]
      set parts [linsert $parts 0 [list $leaf [lrange $flops $room end]]]
      set room 0
    }
    if {$room == 0 && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
      set done [llength $chains]
      set room [expr {($done + 1) * $total / $count - $done * $total / $count}]
    }
  }
  lappend chains $chain
  return $chains
}

# Cluster order of one chain, from the scan_in buffer (place 0) to the
# scan_out buffer (the last place), by reversals and moves of up to three
# clusters
proc order_clusters {path} {
  set last [expr {[llength $path] - 1}]
  foreach from $path {
    foreach to $path {
      if {$from != $to} {
        set cost($from,$to) [hop_cost $from $to]
      }
    }
  }
  set improved 1
  while {$improved} {
    set improved 0

    # Reversals, with running sums of the hops each way
    set forward {0.0}
    set backward {0.0}
    for {set k 0} {$k < $last} {incr k} {
      set a [lindex $path $k]
      set b [lindex $path [expr {$k + 1}]]
      lappend forward [expr {[lindex $forward end] + $cost($a,$b)}]
      lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
    }
    set best -1e-6
    set best_move {}
    for {set i 1} {$i < $last - 1} {incr i} {
      set before_first [lindex $path [expr {$i - 1}]]
      set first [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
        set second [lindex $path $j]
        set after_second [lindex $path [expr {$j + 1}]]
        set change [expr {$cost($before_first,$second) + $cost($first,$after_second)
                          + [lindex $backward $j] - [lindex $backward $i]
                          - $cost($before_first,$first) - $cost($second,$after_second)
                          - [lindex $forward $j] + [lindex $forward $i]}]
        if {$change < $best} {
          set best $change
          set best_move [list $i $j]
        }
      }
    }
    if {$best_move ne {}} {
      lassign $best_move i j
      set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
      set improved 1
      continue
    }

    # Moves of a stretch of one to three clusters to another gap
    for {set length 1} {$length <= 3} {incr length} {
      for {set i 1} {$i + $length - 1 < $last} {incr i} {
        set end [expr {$i + $length - 1}]
        set before [lindex $path [expr {$i - 1}]]
        set first [lindex $path $i]
        set final [lindex $path $end]
        set after [lindex $path [expr {$end + 1}]]
        set removed [expr {$cost($before,$after) - $cost($before,$first) - $cost($final,$after)}]
        for {set k 0} {$k < $last} {incr k} {
          if {$k >= $i - 1 && $k <= $end} continue
          set left [lindex $path $k]
          set right [lindex $path [expr {$k + 1}]]
          set change [expr {$removed + $cost($left,$first) + $cost($final,$right) - $cost($left,$right)}]
          if {$change < $best} {
            set best $change
            set best_move [list $i $end $k]
          }
        }
      }
    }
    if {$best_move ne {}} {
      lassign $best_move i end k
      set stretch [lrange $path $i $end]
      set rest [lreplace $path $i $end]
      if {$k > $end} {
        set k [expr {$k - [llength $stretch]}]
      }
      set path [linsert $rest [expr {$k + 1}] {*}$stretch]
      set improved 1
    }
  }
  return $path
}

# Nearest neighbour walk through the flops of a cluster, from a point
proc nearest_walk {flops start} {
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach inst $flops {
      set gap [distance [flop_centre $inst] $here]
      if {$gap < $best_distance} {
        set best_distance $gap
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

# Flop order of one chain, places 1 to count between the port buffers. A
# stretch of up to three flops moves next to one of the eight flops nearest
# its first, or a stretch within one leaf is reversed, while that lowers
# the cost.
proc refine_chain {count} {
  global place_x place_y place_leaf

  # Eight nearest flops, from a grid of 5 um squares
  for {set node 1} {$node <= $count} {incr node} {
    lappend cells([expr {int(floor($place_x($node) / 5.0))}],[expr {int(floor($place_y($node) / 5.0))}]) $node
  }
  for {set node 1} {$node <= $count} {incr node} {
    set column [expr {int(floor($place_x($node) / 5.0))}]
    set row [expr {int(floor($place_y($node) / 5.0))}]
    set found {}
    for {set reach 1} {[llength $found] < 9 && $reach <= 8} {incr reach} {
      set found {}
      for {set c [expr {$column - $reach}]} {$c <= $column + $reach} {incr c} {
        for {set r [expr {$row - $reach}]} {$r <= $row + $reach} {incr r} {
          if {[info exists cells($c,$r)]} {
            lappend found {*}$cells($c,$r)
          }
        }
      }
    }
    set ranked {}
    foreach other $found {
      if {$other != $node} {
        lappend ranked [list [expr {abs($place_x($node) - $place_x($other)) + abs($place_y($node) - $place_y($other))}] $other]
      }
    }
    set near($node) [lmap entry [lrange [lsort -real -index 0 $ranked] 0 7] {lindex $entry 1}]
  }

  set path {}
  for {set node 0} {$node <= $count + 1} {incr node} {
    lappend path $node
    set where($node) $node
  }
  set last [expr {$count + 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set node 1} {$node <= $count} {incr node} {

      # Stretch moves
      set moved 0
      for {set length 1} {$length <= 3 && !$moved} {incr length} {
        set i $where($node)
        set end [expr {$i + $length - 1}]
        if {$end >= $last} break
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$end + 1}]]
        set final [lindex $path $end]
        set removed [expr {[hop_cost $before $after] - [hop_cost $before $node] - [hop_cost $final $after]}]
        foreach other $near($node) {
          foreach k [list [expr {$where($other) - 1}] $where($other)] {
            if {$k < 0 || $k >= $last || ($k >= $i - 1 && $k <= $end)} continue
            set left [lindex $path $k]
            set right [lindex $path [expr {$k + 1}]]
            set change [expr {$removed + [hop_cost $left $node] + [hop_cost $final $right] - [hop_cost $left $right]}]
            if {$change < -1e-6} {
              set stretch [lrange $path $i $end]
              set path [lreplace $path $i $end]
              if {$k > $end} {
                incr k -$length
              }
              set path [linsert $path [expr {$k + 1}] {*}$stretch]
              set low [expr {min($i, $k + 1)}]
              set high [expr {max($end, $k + $length)}]
              for {set index $low} {$index <= $high} {incr index} {
                set where([lindex $path $index]) $index
              }
              set moved 1
              set improved 1
              break
            }
          }
          if {$moved} break
        }
      }

      # Reversal of a stretch within one leaf, which joins this flop's
      # successor to a near flop
      set i [expr {$where($node) + 1}]
      if {$i >= $last} continue
      set first [lindex $path $i]
      foreach other $near($node) {
        set j $where($other)
        if {$j <= $i || $j >= $last} continue
        set stretch [lrange $path $i $j]
        set same 1
        foreach member $stretch {
          if {$place_leaf($member) ne $place_leaf($first)} {
            set same 0
            break
          }
        }
        if {!$same} continue
        set after [lindex $path [expr {$j + 1}]]
        set change [expr {[hop_cost $node $other] + [hop_cost $first $after] - [hop_cost $node $first] - [hop_cost $other $after]}]
        if {$change < -1e-6} {
          set path [lreplace $path $i $j {*}[lreverse $stretch]]
          for {set index $i} {$index <= $j} {incr index} {
            set where([lindex $path $index]) $index
          }
          set improved 1
          break
        }
      }
    }
  }
  return [lrange $path 1 end-1]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
}

# Chain order
set chains [concat [cut_by_cluster core_clk 14 $cluster_gap] [cut_by_cluster fab_clk 2 $cluster_gap]]
set orders {}
set total_changes 0
set total_excess 0.0
for {set chain 0} {$chain < 16} {incr chain} {
  set parts [lindex $chains $chain]
  set count [llength $parts]
  set start [pin_centre [[$block findInst scan_in_buffer_$chain] findITerm Y]]
  set end [pin_centre [[$block findInst scan_out_buffer_$chain] findITerm A]]

  # Clusters, starting from a snake up the west half and down the east half
  array unset place_x
  array unset place_y
  array unset place_leaf
  lassign $start place_x(0) place_y(0)
  set place_leaf(0) ""
  set centres {}
  for {set node 1} {$node <= $count} {incr node} {
    lassign [lindex $parts $node-1] place_leaf($node) flops
    lassign [centre_of $flops] place_x($node) place_y($node)
    lappend centres [list $node $place_x($node) $place_y($node)]
  }
  lassign $end place_x([expr {$count + 1}]) place_y([expr {$count + 1}])
  set place_leaf([expr {$count + 1}]) ""
  set centres [lsort -real -index 1 $centres]
  set middle [expr {$count / 2}]
  set path [concat 0 \
    [lmap entry [lsort -real -index 2 [lrange $centres 0 [expr {$middle - 1}]]] {lindex $entry 0}] \
    [lmap entry [lsort -real -decreasing -index 2 [lrange $centres $middle end]] {lindex $entry 0}] \
    [expr {$count + 1}]]
  set path [order_clusters $path]

  # Flops cluster by cluster, then flop by flop
  set order {}
  set here $start
  foreach node [lrange $path 1 end-1] {
    set walk [nearest_walk [lindex $parts $node-1 1] $here]
    set order [concat $order $walk]
    set here [flop_centre [lindex $walk end]]
  }
  array unset place_x
  array unset place_y
  array unset place_leaf
  lassign $start place_x(0) place_y(0)
  set place_leaf(0) ""
  set node 1
  foreach inst $order {
    lassign [flop_centre $inst] place_x($node) place_y($node)
    set place_leaf($node) [[[$inst findITerm CLK] getNet] getName]
    incr node
  }
  lassign $end place_x($node) place_y($node)
  set place_leaf($node) ""
  set order [lmap node [refine_chain [llength $order]] {lindex $order $node-1}]
  set order [end_clear $order]
  lappend orders $order

  # Leaf changes and their skew for the log
  set changes 0
  set excess 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set from_leaf [[[$from findITerm CLK] getNet] getName]
    set to_leaf [[[$to findITerm CLK] getNet] getName]
    if {$from_leaf ne $to_leaf} {
      incr changes
      set excess [expr {$excess + max(0.0, [leaf_skew $from_leaf $to_leaf] - $skew_allowance)}]
    }
  }
  incr total_changes $changes
  set total_excess [expr {$total_excess + $excess}]
  puts [format "scan reorder: chain %2d %4d flops in %3d clusters, %3d leaf changes, %4.0f ps of skew over the allowance" \
    $chain [llength $order] $count $changes $excess]
}
puts [format "scan reorder: %d leaf changes, %.0f ps of skew over the allowance" $total_changes $total_excess]

# Restitch. Every SI and scan_out buffer comes off its net first, so a
# flop that changed chains is never left on two.
for {set chain 0} {$chain < 16} {incr chain} {
  foreach inst [lindex $orders $chain] {
    [$inst findITerm SI] disconnect
  }
  [[$block findInst scan_out_buffer_$chain] findITerm A] disconnect
}
set chain_wire 0.0
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $orders $chain]
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [[$block findInst scan_out_buffer_$chain] findITerm A] connect $net
  set chain_wire [expr {$chain_wire + [write_chain_file $chain $order scan_chain]}]
}

# Repair buffers that drove SI pins only are left without loads, and go.
# They are deleted through the timer, which keeps its graph and parasitics
# in step.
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
puts "scan reorder: $removed buffers without loads removed"
