# Our own timing of the block's ports at one corner, and the layout facts
# that the hand-off views must repeat, for scripts/check_handoff.py

source scripts/handoff_corner.tcl
set handoff $::env(HANDOFF)
set work $handoff/work
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# Clocks, case analysis and port exceptions of the hand-off SDC of the
# layout's own grade, from which the Liberty views are written. Both
# clocks get one long period, so every port path is timed against the same
# edge whichever clock captures it, and a margin is the period less the
# slack. The margins therefore serve both grades, and check_handoff.py
# holds the two functional SDC files to differ only where the core period
# enters.
set period 10000.0
set sdc_name dls_top_[file rootname [file tail $::env(FUNC_SDC)]].sdc
set channel [open $handoff/$sdc_name]
set sdc [read $channel]
close $channel
set command ""
set clock_ports {}
set constant_ports {}
foreach line [split $sdc "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set command [string map {"\\\n" " "} $command]
  if {[regexp {^create_clock\s.*\[get_ports \{([^\}]+)\}\]} $command -> port]} {
    lappend clock_ports $port
    create_clock -name $port -period $period [get_ports $port]
  } elseif {[regexp {^set_case_analysis\s+\S+\s+\[get_ports \{([^\}]+)\}\]} $command -> port]} {
    lappend constant_ports $port
    eval $command
  } elseif {[regexp {^set_false_path\s} $command] && ![regexp {get_clocks} $command]} {
    eval $command
  }
  set command ""
}
if {![llength $clock_ports]} {
  error "check_handoff: $sdc_name creates no clock"
}
set_propagated_clock [all_clocks]

# Every other port is timed from or to an ideal edge of the first clock,
# with the SDC's load on the outputs. The load comes before the
# parasitics, since a load set after them is timed wrongly.
set reference_clock [lindex $clock_ports 0]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports $constant_ports]} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $reference_clock $data_inputs
set_output_delay 0 -clock $reference_clock [all_outputs]
if {![regexp {set_load -pin_load ([0-9.]+)} $sdc -> load]} {
  error "check_handoff: $sdc_name sets no output load"
}
set_load $load [all_outputs]
read_spef $handoff/dls_top.spef

proc margin {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || abs($slack) > 1e9} {
    return none
  }
  return [format %.3f $slack]
}

set table [open $work/reference_[string tolower $corner].tsv w]
puts $table "# port kind rise fall (ps); corner $corner, output load $load fF"
# An input that loads nothing reads a slack of 0, not an infinite one
foreach port $data_inputs {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set unread [expr {$net eq "NULL" || ![llength [$net getITerms]]}]
  foreach {kind property} {setup slack_max hold slack_min} {
    set row [list $name $kind]
    foreach edge {rise fall} {
      set slack [expr {$unread ? "none" : [margin $port ${property}_$edge]}]
      if {$slack ne "none"} {
        set slack [format %.3f [expr {$kind eq "setup" ? $period - $slack : -$slack}]]
      }
      lappend row $slack
    }
    puts $table [join $row "\t"]
  }
}
foreach port [all_outputs] {
  foreach {kind property} {latest slack_max earliest slack_min} {
    set row [list [get_full_name $port] $kind]
    foreach edge {rise fall} {
      set slack [margin $port ${property}_$edge]
      if {$slack ne "none"} {
        set slack [format %.3f [expr {$kind eq "latest" ? $period - $slack : $slack}]]
      }
      lappend row $slack
    }
    puts $table [join $row "\t"]
  }
}
close $table

# Layout facts: outline, signal layers, pins, supply shapes above the
# signal layers and the cell count
set tech [[ord::get_db] getTech]
set top_signal_level [$block getMaxRoutingLayer]
set channel [open $work/layout.txt w]
set die [$block getDieArea]
puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set role [expr {[$layer getRoutingLevel] <= $top_signal_level ? "signal" : "above"}]
    puts $channel "layer [$layer getName] $role"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $channel "port $name [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin $name [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] <= $top_signal_level} continue
        puts $channel "supply $name [$layer getName] [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]"
      }
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  dict incr cells [[$inst getMaster] getName]
}
dict for {master count} $cells {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  puts $channel "cells $master $count $signal_pins"
}
close $channel
