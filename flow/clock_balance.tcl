# Clock gate balancing against the free register tree

# The tree builder puts the clock gates on the root's tree and their
# registers on trees of their own, and balances the two by estimate only.
# In r06 the registers behind the fetch's steering gates were clocked up to
# 100 ps before the free registers, which cost setup into them and hold out
# of them. We measure each gate's registers against the free ones and put
# delay buffers in front of the gate's clock pin, so that its enable gets
# the same time back.

# Clock arrival in ps at the slow corner, on whichever clock reaches the pin
proc slow_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners ss]} {
      return [list $clock [expr {[dict get $corners ss] * 1e12}]]
    }
  }
  return {}
}

# Register clock pins below a net, through the tree's buffers and
# inverters. Clock gates end the walk and are returned apart, and SRAMs,
# which are clocked early on purpose, are left out.
proc clock_sinks {net} {
  set sinks {}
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
        lappend sinks [$iterm getName]
      }
    }
  }
  return [list $sinks $gates]
}

proc mean_of {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + [lindex $arrival 1]}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# Each round measures every gate and adds, in front of each gate that is
# early by more than the tolerance, as many buffers as the measured step
# suggests. The estimate command refreshes the parasitics between rounds.
proc balance_clock_gates {clocks tolerance_ps rounds estimate} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set step_ps 20.0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set inserted 0
    foreach clock $clocks {
      lassign [clock_sinks [[$block findBTerm $clock] getNet]] free gates
      set reference [mean_of $free]
      foreach gate $gates {
        set gated [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        set mean [mean_of $gated]
        if {$mean eq ""} continue
        set early [expr {$reference - $mean}]
        if {$round == 0} {
          puts [format "clock balance: %s %s early by %.1f ps" $clock [$gate getName] $early]
        }
        if {$early <= $tolerance_ps} continue
        set count [expr {max(1, int($early / $step_ps + 0.5))}]
        lassign [$gate getLocation] x y
        for {set n 0} {$n < $count} {incr n} {
          set name clock_balance_$added
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
            -load_pins [get_pins [$gate getName]/CLK] \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name $name -net_name ${name}_clock
          [[$gate findITerm CLK] getNet] setSigType CLOCK
          incr added
          incr inserted
        }
      }
      puts [format "clock balance: round %d, %s free registers at %.1f ps" $round $clock $reference]
    }
    puts "clock balance: round $round added $inserted buffers"
    if {$inserted == 0} break
    eval $estimate
  }
  return $added
}

# Leaves early against their clock's registers, delayed like the gates. On
# the routed tree a leaf's wire can differ from the placement estimate by
# tens of ps: in r13 the gated and the free registers were in line at the
# tree, but sign-off found a slot-RAM descriptor register 75 ps and the
# metadata head registers 60 ps before the port registers' mean, over the
# 62.5 ps port skew limit. Each leaf whose registers come more than the
# tolerance before the mean of all registers of its clock gets delay buffers
# in front of its input, as many as the measured step suggests. The
# tolerances are a dict of clock and ps.
proc delay_early_leaves {tolerances rounds estimate} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set step_ps 20.0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set inserted 0
    dict for {clock tolerance_ps} $tolerances {
      set leaves {}
      set all_pins {}
      set nets [list [[$block findBTerm $clock] getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^BUF} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend nets $output
            set pins {}
            foreach load [$output getITerms] {
              if {[$load getIoType] ne "INPUT"} continue
              if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend pins [$load getName]
              } else {
                set pins {}
                break
              }
            }
            if {[llength $pins]} {
              lappend leaves [list $inst $pins]
              lappend all_pins {*}$pins
            }
          } elseif {[regexp {^ICG} $master]} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
              lappend nets $output
            }
          }
        }
      }
      set reference [mean_of $all_pins]
      set worst 0.0
      foreach leaf $leaves {
        lassign $leaf inst pins
        set early [expr {$reference - [mean_of $pins]}]
        set worst [expr {max($worst, $early)}]
        if {$early <= $tolerance_ps} continue
        set count [expr {max(1, int(($early - $tolerance_ps / 2) / $step_ps + 0.5))}]
        lassign [$inst getLocation] x y
        for {set n 0} {$n < $count} {incr n} {
          set name leaf_delay_$added
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
            -load_pins [get_pins [$inst getName]/A] \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name $name -net_name ${name}_clock
          [[$inst findITerm A] getNet] setSigType CLOCK
          incr added
          incr inserted
        }
        if {$round == 0} {
          puts [format "leaf delay: %s %s early by %.1f ps, %d buffers" $clock [$inst getName] $early $count]
        }
      }
      puts [format "leaf delay: round %d, %s registers at %.1f ps, %d leaves, earliest leaf %.1f ps before" \
              $round $clock $reference [llength $leaves] $worst]
    }
    puts "leaf delay: round $round added $inserted buffers"
    if {$inserted == 0} break
    eval $estimate
  }
  return $added
}

# Port registers of a clock and their arrival at the slow corner

# Every register clock pin of a clock and its arrival in ps at the slow
# corner, from the procedure that places the port budgets' reference
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sinks {}
  if {![dict exists $latencies $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners ss]} {
      dict set sinks [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return $sinks
}

# The port budgets count from the register at the mean arrival of all of a
# clock's registers, so each register on a port path adds its offset from
# that mean to the port's timing. The port registers are those whose D or
# SI a budgeted input reaches, or whose Q reaches a budgeted output, found
# through the timing graph. The scan ports count too, since they have
# budgets in functional mode: in r19 the worst port register at sign-off
# was the last register of chain 12 (u_meta.spare_data[0][5], 50 ps early
# at the slow corner), which reaches no port but scan_out[12]. On r19's
# layout with sign-off's slow parasitics this finds sign-off's 1330 core and
# 1247 fabric port registers and its worst offsets (50.3 and 37.3 ps).
proc port_registers {clock} {
  set sinks [register_arrivals $clock]

  # Budget clock of each port: the input delay's clock on an input, the
  # output delay's clock on an output
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet *] {
    set pin [sta::get_port_pin_error pin $port]
    if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set direction [sta::pin_direction $pin]
    if {$direction eq "input"} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] clk_src} [[$paths next] tag] -> budget] && $budget eq $clock} {
          lappend inputs $pin
          break
        }
      }
      $paths finish
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  set budgeted {}
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [$end target_clk]] eq $clock} {
      lappend budgeted [$end pin]
    }
  }

  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      if {![regexp {^(.*)/(D|SI)$} [get_full_name $pin] -> register]} continue
      if {[dict exists $sinks $register/CLK]} {
        dict set found $register/CLK 1
      }
    }
  }
  if {[llength $budgeted]} {
    foreach cell [get_fanin -to $budgeted -flat -startpoints_only -only_cells] {
      set register [get_full_name $cell]/CLK
      if {[dict exists $sinks $register]} {
        dict set found $register 1
      }
    }
  }
  return [dict keys $found]
}

# Port registers' mean, earliest and latest against their own mean and the
# mean of all registers, under a label. Returns the port registers' arrivals
# and the mean of all registers.
proc report_port_skew {clock registers label} {
  set sinks [register_arrivals $clock]
  set all_mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
  set times {}
  foreach register $registers {
    dict set times $register [dict get $sinks $register]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $ranked 0 1] earliest early_time
  lassign [lrange $ranked end-1 end] latest late_time
  puts [format "port skew: %s %s %d port registers of %d, mean %.1f ps, all registers %.1f ps" \
          $label $clock [dict size $times] [dict size $sinks] $mean $all_mean]
  puts [format "port skew: %s %s earliest %s at %.1f ps (%+.1f own mean, %+.1f all)" \
          $label $clock $earliest $early_time [expr {$early_time - $mean}] [expr {$early_time - $all_mean}]]
  puts [format "port skew: %s %s latest %s at %.1f ps (%+.1f own mean, %+.1f all)" \
          $label $clock $latest $late_time [expr {$late_time - $mean}] [expr {$late_time - $all_mean}]]
  return [list $times $all_mean]
}

# Port registers to the mean of all registers

# Sign-off holds each port register within 5% of the period of its clock's
# mean arrival, the mean of all registers that the port budgets count from:
# 50 ps for core_clk at 1.0 ns. On r16's extracted layout the core port
# registers ran from 45 ps early (the metadata skid, output, head and queue
# slot registers, and the aligner's pixel registers) to 21 ps late (the
# fetch's beat and skid registers), with their own mean 4 ps before that of
# all registers, and r19's end of chain 12 was 50.3 ps early. By the
# placement estimate after the tree the same fetch registers were 47 ps
# late, so the shift to extraction differs by region. delay_early_leaves
# judges whole leaves, so port registers that share a leaf with others stay
# where the leaf's mean puts them.
#
# Each round groups the port registers outside the tolerance by the buffer
# that drives their clock pins, early and late apart. A group that is the
# buffer's whole load moves with its buffer: an early one gets delay
# buffers in front of it, a late one a new input net on the same clock
# gate's side of the tree (as retap_clock_leaves chooses them), and a late
# move that came out further off goes back. A group that shares its buffer
# is split off onto a buffer of its own at its centre, a delay buffer for
# an early group and, for a late one, a buffer whose input is then moved up
# the tree. The tolerances are a dict of clock and ps.
proc balance_port_registers {tolerances rounds estimate {late_moves 1}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set step_ps 20.0
  set wire_ps_per_um 0.5
  set added 0
  set moved 0
  set tried {}
  set ports {}
  dict for {clock tolerance_ps} $tolerances {
    dict set ports $clock [port_registers $clock]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set changes 0
    set moves {}
    dict for {clock tolerance_ps} $tolerances {
      lassign [report_port_skew $clock [dict get $ports $clock] "round $round"] times reference

      # Groups by driver and side
      set groups {}
      dict for {register time} $times {
        set side [expr {$time < $reference - $tolerance_ps ? "early" :
                        $time > $reference + $tolerance_ps ? "late" : ""}]
        if {$side eq "" || ($side eq "late" && !$late_moves)} continue
        set iterm [sta::sta_to_db_pin [get_pins $register]]
        set output [[$iterm getNet] getFirstOutput]
        if {$output eq "NULL"} continue
        dict lappend groups [list [$output getInst] $side] $register
      }

      # Taps: tree nets that drive buffers and clock gates only
      set nets [clock_tree_nets $clock]
      set taps {}
      foreach entry $nets {
        lassign $entry inst output gate leaf
        if {$leaf || [regexp {^(clock_balance|leaf_delay|port_delay)_} [$inst getName]]} continue
        set loads [lmap load [$output getITerms] {
          expr {[$load getIoType] eq "INPUT" ? [[[$load getInst] getMaster] getName] : [continue]}
        }]
        if {[llength [lsearch -all -regexp -not $loads {^(BUF|INV|ICG)}]] > 0} continue
        set time [lindex [slow_arrival [$inst getName]/Y] 1]
        if {$time eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list $output $gate $time [expr {$x / $units}] [expr {$y / $units}]]
      }
      set gates {}
      foreach entry $nets {
        lassign $entry inst output gate leaf
        dict set gates [$inst getName] $gate
      }

      dict for {key registers} $groups {
        lassign $key driver side
        set iterms [lmap register $registers {sta::sta_to_db_pin [get_pins $register]}]
        set master [[$driver getMaster] getName]
        if {![regexp {^BUF} $master] || ![dict exists $gates [$driver getName]]} {
          puts "port balance: $clock [$driver getName], [llength $iterms] registers $side, not a tree buffer"
          continue
        }
        set gate [dict get $gates [$driver getName]]
        set group_mean [expr {[tcl::mathop::+ {*}[lmap register $registers {dict get $times $register}]] / [llength $registers]}]
        set error [expr {$group_mean - $reference}]
        set loads [lmap load [[[$driver findITerm Y] getNet] getITerms] {
          expr {[$load getIoType] eq "INPUT" ? $load : [continue]}
        }]
        set whole [expr {[llength $loads] == [llength $iterms]}]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
          set box [[$iterm getInst] getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }
        set centre [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
        set pins [get_pins $registers]

        if {$side eq "early"} {
          set count [expr {max(1, int((-$error - $tolerance_ps / 2) / $step_ps + 0.5))}]
          # insert_buffer may number the names it is given, so each new
          # buffer is found as the driver of the pins it took
          set load [expr {$whole ? [$driver findITerm A] : [lindex $iterms 0]}]
          set load_pins [expr {$whole ? [get_pins [$driver getName]/A] : $pins}]
          for {set n 0} {$n < $count} {incr n} {
            set name port_delay_$added
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load_pins \
              -location $centre -buffer_name $name -net_name ${name}_clock
            set buffer [[[$load getNet] getFirstOutput] getInst]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            set load [$buffer findITerm A]
            set load_pins [get_pins [$buffer getName]/A]
            incr added
          }
          puts [format "port balance: %s %s, %d of %d registers early by %.1f ps, %d delay buffers" \
                  $clock [$driver getName] [llength $iterms] [llength $loads] [expr {-$error}] $count]
          incr changes
          continue
        }

        # Late: a buffer of its own unless the group is the whole load,
        # beside the leaf buffer on its input net before it moves up
        set leaf $driver
        if {!$whole} {
          set name port_leaf_$added
          set cell [expr {[llength $iterms] > 12 ? "BUFx12f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
          insert_buffer -buffer_cell $cell -load_pins $pins -location $centre \
            -buffer_name $name -net_name ${name}_clock
          set leaf [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
          [[$leaf findITerm Y] getNet] setSigType CLOCK
          [$leaf findITerm A] disconnect
          [$leaf findITerm A] connect [[$driver findITerm A] getNet]
          incr added
        }
        set input [$leaf findITerm A]
        set current [$input getNet]
        set input_time [lindex [slow_arrival [$driver getName]/A] 1]
        set goal [expr {$input_time - $error}]
        lassign $centre x y
        if {![dict exists $tried [$leaf getName]]} {
          dict set tried [$leaf getName] [list [[$driver findITerm A] getNet]]
        }
        set best {}
        set best_cost 1e9
        foreach tap $taps {
          lassign $tap net tap_gate time tap_x tap_y
          if {$tap_gate ne $gate || [lsearch -exact [dict get $tried [$leaf getName]] $net] >= 0} continue
          set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
          set cost [expr {abs($time + $wire_ps_per_um * $distance - $goal) + 0.05 * $distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
          }
        }
        if {$best eq {}} {
          puts [format "port balance: %s %s, %d registers late by %.1f ps, no earlier net" \
                  $clock [$leaf getName] [llength $iterms] $error]
          continue
        }
        $input disconnect
        $input connect $best
        dict lappend tried [$leaf getName] $best
        lappend moves [list $clock $leaf $current $error $registers $reference]
        incr changes
      }
    }
    if {$changes == 0} break
    eval $estimate

    # Late moves measured together; one that came out further off goes back
    set undone 0
    set arrivals {}
    foreach move $moves {
      lassign $move clock leaf previous error registers reference
      if {![dict exists $arrivals $clock]} {
        dict set arrivals $clock [register_arrivals $clock]
      }
      set now [expr {[tcl::mathop::+ {*}[lmap register $registers {dict get $arrivals $clock $register}]] / [llength $registers] - $reference}]
      set input [$leaf findITerm A]
      if {abs($now) < abs($error)} {
        puts [format "port balance: %s %s (%d registers) to %s, %+.1f ps to %+.1f ps" $clock [$leaf getName] \
                [llength $registers] [[$input getNet] getName] $error $now]
        incr moved
      } else {
        $input disconnect
        $input connect $previous
        incr undone
      }
    }
    puts "port balance: round $round, [expr {[llength $moves] - $undone}] late groups moved up, $undone put back, $added buffers so far"
    if {$undone > 0} {
      eval $estimate
    }
  }
  dict for {clock tolerance_ps} $tolerances {
    report_port_skew $clock [dict get $ports $clock] balanced
  }
  return [list $added $moved]
}
