# LVT cells with setup slack to spare go back to RVT, on the routed layout
# with extracted parasitics. The two flavours of an ASAP7 cell share their
# layout apart from the implant, so a swap needs no routing. Each round
# swaps every LVT cell whose worst setup slack at the slow corner is above
# the round's threshold, then takes back the swaps on any path that fell
# below the margin, and those whose output nets' loads now see a slew
# above the given limit. Clock tree cells keep their flavour. The result is
# a dict of instance and new master.
#
# The slew check came after r33, where one AO221x1 driving a 98 um net went
# to RVT with 400 ps of setup to spare and its load's slew rose from
# 262.8 ps to 321.1 ps at sign-off, over the 320 ps limit.

proc cell_setup_slack {inst_name} {
  set worst ""
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc rvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Worst slew in ps at the slow corner on the loads of a cell's outputs
proc load_slew_ps {inst_name} {
  set worst 0.0
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} continue
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc recover_rvt {thresholds margin_ps slew_limit_ps} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach threshold $thresholds {
    set swapped [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set twin [rvt_twin [$master getName]]
      if {$twin eq ""} continue
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      set slack [cell_setup_slack [$inst getName]]
      if {$slack eq "" || $slack <= $threshold} continue
      # Keyed by the timing name, which leaves bare the brackets that the
      # database escapes, so that the paths below find every swap
      dict set swapped [string map {\\ ""} [$inst getName]] [list $inst $master]
      $inst swapMaster $twin
    }

    # Paths that fell below the margin take their swaps back
    set reverted 0
    for {set pass 0} {$pass < 5} {incr pass} {
      set back 0
      foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $margin_ps] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell eq ""} continue
          set name [get_full_name $cell]
          if {![dict exists $swapped $name]} continue
          lassign [dict get $swapped $name] inst master
          $inst swapMaster $master
          dict unset swapped $name
          incr back
        }
      }
      incr reverted $back
      if {$back == 0} break
    }

    # Swaps whose loads' slew is now over the limit are taken back
    set slew_back 0
    dict for {name swap} $swapped {
      lassign $swap inst master
      if {[load_slew_ps [$inst getName]] > $slew_limit_ps} {
        $inst swapMaster $master
        dict unset swapped $name
        incr slew_back
      }
    }
    incr reverted $slew_back
    puts [format "vt recovery: above %s ps, %d cells to RVT, %d taken back, %d of them for slew" \
            $threshold [dict size $swapped] $reverted $slew_back]
    dict for {name swap} $swapped {
      set inst [lindex $swap 0]
      dict set kept [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $kept
}
