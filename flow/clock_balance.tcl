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
