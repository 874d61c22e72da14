# Stage summary: cells, and setup and hold per clock at both corners

proc stage_summary {channel} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  puts $channel "placed_cells $cells"
  puts $channel [format "cell_area_um2 %.1f" $area]

  foreach corner {ss ff} {
    foreach clock {core_clk fab_clk} {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay]
        set worst_slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts $channel [format "%s_%s_%s_wns_ps %s" $clock $corner $check $worst_slack]
        puts $channel [format "%s_%s_%s_tns_ps %.1f" $clock $corner $check $total]
        puts $channel [format "%s_%s_%s_failing_endpoints %d" $clock $corner $check [llength $paths]]
      }
    }
  }
}

# Clock arrival at a pin at the slow corner, in ps, from the same procedure
# that the port budgets use
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk ss]} {
    return ""
  }
  return [expr {[dict get $times core_clk ss] * 1e12}]
}

# Registers that drive an SRAM's inputs, and their mean clock arrival
proc driving_registers {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend registers [get_full_name $cell]
    }
  }
  return $registers
}

proc mean_arrival {registers} {
  set total 0.0
  set count 0
  foreach register $registers {
    set time [arrival $register/CLK]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# Insertion delay and sink spread of the register trees, per corner
proc tree_summary {channel} {
  foreach clock {core_clk fab_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {ss ff} {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [format "%s_%s_insertion_mean_ps %.1f" $clock $corner [expr {[dict get $means $corner] * 1e12}]]
      puts $channel [format "%s_%s_insertion_min_ps %.1f" $clock $corner $low]
      puts $channel [format "%s_%s_insertion_max_ps %.1f" $clock $corner $high]
      puts $channel [format "%s_%s_sink_spread_ps %.1f" $clock $corner [expr {$high - $low}]]
    }
  }
}

# SRAM clock lead over the registers that drive it, and the worst hold
# slack at its inputs at the fast corner
proc sram_summary {channel} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set lead [expr {[mean_arrival [driving_registers $inst]] - [arrival $name/clk]}]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend inputs [get_pins [$iterm getName]]
      }
    }
    set worst [find_timing_paths -scenes ff -to $inputs -path_delay min]
    set hold [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $channel [format "sram %s lead_ps %.1f ff_input_hold_ps %s" $name $lead $hold]
  }
}
