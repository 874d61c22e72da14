# Clock gates whose enable or registers miss setup, clocked later. Needs the procedures
# of clock_balance.tcl.

# A gate is clocked well before its registers, and its enable needs about
# 80 ps of setup, so a late port input into an enable loses both. In r28
# pix_ready reached the picture counter's gate enable 14 ps late at global
# route. Such a gate gets delay buffers in front of its clock pin, as many
# as the miss and a margin take at the step, when every path from its
# registers keeps that much slack and a margin. Its registers move later
# by the same amount; they are not port registers, which are checked here
# too. A gate whose registers' D inputs miss setup is treated the same
# way, since the delay gives them the same time back: in r33 the fetch
# table's entries 7, 22 and 27 missed by up to 14.8 ps from u_fetch.grant
# after the ECO, with their enables met. The buffers are named after the
# prefix. Returns the number of buffers.
proc delay_late_gate_enables {margin_ps step_ps {prefix gate_delay}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set port_pins {}
  foreach clock {core_clk fab_clk} {
    foreach pin [port_registers $clock] {
      dict set port_pins $pin 1
    }
  }
  # The gate of each gated register, by timing names
  set gate_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set gate [string map {\\ ""} [$inst getName]]
    foreach pin [lindex [clock_sinks $net] 0] {
      dict set gate_of [regsub {/CLK$} [string map {\\ ""} $pin] ""] $gate
    }
  }
  # Each gate's worst miss, at its enable or at its registers' D inputs
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[regexp {^(.*)/ENA$} $name -> gate]} {
    } elseif {[regexp {^(.*)/D$} $name -> register] && [dict exists $gate_of $register]} {
      set gate [dict get $gate_of $register]
    } else {
      continue
    }
    if {![dict exists $worst $gate] || $slack < [dict get $worst $gate]} {
      dict set worst $gate $slack
    }
  }
  set late {}
  dict for {gate slack} $worst {
    lappend late $gate $slack
  }
  set added 0
  foreach {gate slack} $late {
    # The database escapes the brackets of generated names
    set inst [$block findInst [string map {[ \\[ ] \\]} $gate]]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
    # Database names escape the brackets that timing names leave bare
    set registers [lmap pin [lindex [clock_sinks [[$inst findITerm GCLK] getNet]] 0] {string map {\\ ""} $pin}]
    set shared [lmap pin $registers {expr {[dict exists $port_pins $pin] ? $pin : [continue]}}]
    set count [expr {int(ceil((-$slack + $margin_ps) / $step_ps))}]
    set out_slack ""
    if {[llength $registers]} {
      set paths [find_timing_paths -path_delay max -from [get_pins $registers] -group_path_count 1]
      if {[llength $paths]} {
        set out_slack [get_property [lindex $paths 0] slack]
      }
    }
    if {[llength $shared] || $out_slack eq "" || $out_slack < $count * $step_ps + $margin_ps} {
      puts [format "gate enable: %s %.1f ps late, %d registers, %d port registers, their worst slack %s, left alone" \
              $gate [expr {-$slack}] [llength $registers] [llength $shared] $out_slack]
      continue
    }
    lassign [$inst getLocation] x y
    for {set n 0} {$n < $count} {incr n} {
      set name ${prefix}_$added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $gate/CLK] \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name $name -net_name ${name}_clock
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      incr added
    }
    set after [find_timing_paths -path_delay max -to [concat [get_pins $gate/ENA] [get_pins -quiet [lmap pin $registers {regsub {/CLK$} $pin /D}]]] -group_path_count 1]
    puts [format "gate enable: %s %.1f ps late, %d registers with %.1f ps to spare, %d delay buffers, now %.1f ps" \
            $gate [expr {-$slack}] [llength $registers] $out_slack $count [get_property [lindex $after 0] slack]]
  }
  return $added
}
