# Leaf buffers moved onto the tree net that brings their registers to the
# clock's mean arrival

# The tree builder clusters the registers of a clock into leaves and joins
# the leaves by an H-tree whose last level can span the core: in r12 one
# BUFx24 of the core register tree drove ten leaves from 9 um to 110 um
# away, and the four farthest saw 240 ps of input slew and 80 ps of wire.
# Their registers were clocked up to 100 ps after the others, and the
# port registers among them (the fetch's write valid and beat registers,
# the residual queue's commit register) missed the port skew limit of 5%
# of the period around the port registers' mean by 17 ps at sign-off.
#
# Each round measures, at the slow corner, the mean clock arrival of every
# leaf's registers against the mean of all registers of its clock, and
# gives each leaf that is off by more than its clock's tolerance (a dict of
# clock and ps) a new input net: a net of the same clock's tree, ahead of
# the same clock gate (or of none), driven by a tree buffer that drives no
# registers itself, chosen by its arrival, plus a wire charge for the
# distance, nearest the leaf's goal. A net takes at most two leaves a round,
# since a net that gains many loads moves all of its own sinks. The moves of
# a round are then measured together, and a leaf that came out further from
# the mean than before goes back to its net and does not try that net again.
# On r12's tree, a first version without the cap and the measurement chased
# itself (476 moves in four rounds at a 20 ps tolerance); this one kept 56
# moves in four rounds, and the worst port register came from 93 ps after
# the port registers' mean to 35 ps, with the core sink spread from 136 ps to
# 86 ps (placement estimate, slow corner).

# Every buffer output of a clock's tree, with the clock gate it lies behind
# ("" for none), and whether it drives registers only (a leaf)
proc clock_tree_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  set todo [list [list [[$block findBTerm $clock] getNet] ""]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set loads [lmap load [$output getITerms] {
          expr {[$load getIoType] eq "INPUT" ? [[[$load getInst] getMaster] getName] : [continue]}
        }]
        set leaf [expr {[llength $loads] > 0 &&
                        [llength [lsearch -all -regexp $loads {^(BUF|INV|ICG)}]] == 0 &&
                        ![string match *_clock_buffer [$inst getName]]}]
        lappend found [list $inst $output $gate $leaf]
        lappend todo [list $output $gate]
      } elseif {[regexp {^ICG} $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend todo [list $output [$inst getName]]
        }
      }
    }
  }
  return $found
}

proc leaf_register_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

proc retap_clock_leaves {tolerances rounds estimate} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set wire_ps_per_um 0.5
  set moved 0
  set tried {}
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set moves {}
    set references {}
    dict for {clock tolerance_ps} $tolerances {
      set nets [clock_tree_nets $clock]
      set leaves {}
      set all_pins {}
      foreach entry $nets {
        lassign $entry inst output gate leaf
        if {!$leaf} continue
        set pins [leaf_register_pins $inst]
        set mean [mean_of $pins]
        if {$mean eq ""} continue
        lappend leaves [list $inst $gate $mean [llength $pins]]
        if {![dict exists $tried [$inst getName]]} {
          dict set tried [$inst getName] {}
        }
        lappend all_pins {*}$pins
      }
      set reference [mean_of $all_pins]
      dict set references $clock $reference
      set worst 0.0
      foreach leaf $leaves {
        lassign $leaf inst gate mean
        set worst [expr {max($worst, abs($mean - $reference))}]
      }
      puts [format "clock leaves: round %d, %s %d leaves, mean %.1f ps, worst leaf %.1f ps off" \
              $round $clock [llength $leaves] $reference $worst]
      # Taps: outputs of tree buffers that drive no registers
      set taps {}
      foreach entry $nets {
        lassign $entry inst output gate leaf
        if {$leaf || [string match clock_balance_* [$inst getName]]} continue
        set time [lindex [slow_arrival [$inst getName]/Y] 1]
        if {$time eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list $output $gate $time [expr {$x / $units}] [expr {$y / $units}]]
      }
      set given {}
      set round_moves {}
      foreach leaf $leaves {
        lassign $leaf inst gate mean count
        set error [expr {$mean - $reference}]
        if {abs($error) <= $tolerance_ps} continue
        set input [$inst findITerm A]
        set current [$input getNet]
        set input_time [lindex [slow_arrival [$inst getName]/A] 1]
        lassign [$inst getLocation] x y
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
        # The leaf input should see the measured time less the error
        set goal [expr {$input_time - $error}]
        set best {}
        set best_cost 1e9
        foreach tap $taps {
          lassign $tap net tap_gate time tap_x tap_y
          if {$tap_gate ne $gate || $net eq $current ||
              [lsearch -exact [dict get $tried [$inst getName]] [$net getName]] >= 0 ||
              ([dict exists $given $net] && [dict get $given $net] >= 2)} continue
          set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
          set cost [expr {abs($time + $wire_ps_per_um * $distance - $goal) + 0.05 * $distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
          }
        }
        if {$best eq {}} continue
        $input disconnect
        $input connect $best
        dict incr given $best
        dict lappend tried [$inst getName] [$best getName]
        lappend round_moves [list $inst $current $error]
      }
      lappend moves {*}$round_moves
    }
    if {[llength $moves] == 0} break
    # The moves are measured together, and a leaf that came out further
    # from its mean than before goes back to its net
    eval $estimate
    sta::worst_slack_cmd max
    set undone 0
    foreach move $moves {
      lassign $move inst previous error
      set clock [lindex [slow_arrival [lindex [leaf_register_pins $inst] 0]] 0]
      set now [expr {[mean_of [leaf_register_pins $inst]] - [dict get $references $clock]}]
      set input [$inst findITerm A]
      if {abs($now) < abs($error)} {
        puts [format "clock leaves: %s (%d registers) to %s, %+.1f ps to %+.1f ps" [$inst getName] \
                [llength [leaf_register_pins $inst]] [[$input getNet] getName] $error $now]
        incr moved
      } else {
        $input disconnect
        $input connect $previous
        incr undone
      }
    }
    puts "clock leaves: round $round, [expr {[llength $moves] - $undone}] leaves kept on new nets, $undone put back"
    if {$undone > 0} {
      eval $estimate
    }
  }
  return $moved
}
