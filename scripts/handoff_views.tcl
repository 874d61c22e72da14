# Hand-off SDC of one constraint file (VIEW_MODE func_g1000, func or
# shift), and in the session of the layout's own grade (FUNC_SDC) also the
# LEF abstract, both netlists, the pin order and the constraints for the
# Liberty views

set mode $::env(VIEW_MODE)
set handoff $::env(HANDOFF)
set work $handoff/work
file mkdir $work

read_db $::env(FINAL_ODB)
source flow/corners.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# SDC. The port budgets name the register nearest the mean clock arrival
# at both corners, which needs the parasitics before the SDC. The SPEF is
# read again afterwards because a load set later is timed wrongly until
# then. The written file fixes that register by name, so the top can
# read it without our constraint scripts.
proc read_parasitics {} {
  global handoff
  read_spef -corner ss $handoff/dls_top.spef
  read_spef -corner ff $handoff/dls_top.spef
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

set sdc_file $handoff/dls_top_$mode.sdc
write_sdc -no_timestamp $sdc_file
set channel [open $sdc_file]
set written [read $channel]
close $channel
set channel [open $sdc_file w]
puts $channel "# dls_top: constraints/$mode.sdc as read on the final layout by scripts/handoff_views.tcl"
puts -nonewline $channel $written
close $channel

if {[file normalize constraints/$mode.sdc] ne [file normalize $::env(FUNC_SDC)]} {
  exit
}

# Constraints for the Liberty views and the clock report, from the grade
# that the layout was built for. The arcs do not depend on the period, so
# one set of views serves both grades. The top times its own drivers up to
# our pins and applies its own derates, so driving cells and derates are
# left out. A driving cell on a clock port would otherwise add its delay to
# every arc of the model.
set channel [open $work/dls_top_views.sdc w]
puts $channel "# Hand-off $mode SDC less driving cells and derates, written by scripts/handoff_views.tcl"
foreach line [split $written "\n"] {
  if {[regexp {^set_(driving_cell|timing_derate)\s} $line]} continue
  puts $channel $line
}
close $channel

# Netlists. Filler and tap cells have no signal pin, so the netlist for
# simulation and timing leaves them out, while the LVS netlist keeps them
# with every supply connection.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical_only $name]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    dict set physical_only $name 1
  }
}
puts "handoff: physical-only cells [lsort [dict keys $physical_only]]"
write_verilog -remove_cells [dict keys $physical_only] $handoff/dls_top.v
write_verilog -include_pwr_gnd $handoff/dls_top_lvs.v

# LEF abstract. write_abstract_lef puts the supply pins on M9 alone, as
# the grid's pins were made, and blocks every layer up to M9 over the whole
# die. We keep its signal pins, block only the signal layers, and give the
# supply pins every strap on the grid layers above them (M8 and M9), so
# that the top can meet the straps on either layer.
set tech [[ord::get_db] getTech]
set top_signal_level [$block getMaxRoutingLayer]
if {$top_signal_level < 1} {
  error "handoff: the database names no top routing layer"
}
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level} {
    lappend signal_layers [$layer getName]
  }
}

write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set channel [open $work/abstract.lef]
set abstract [split [read $channel] "\n"]
close $channel

set die [$block getDieArea]
set die_box "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set macro_name [$block getName]
set lef [open $handoff/dls_top.lef w]
set skipping ""
set pin_lines {}
foreach line $abstract {
  if {$skipping eq "obs"} {
    if {[regexp {^\s*END\s*$} $line]} {
      set skipping ""
    }
    continue
  }
  if {$skipping ne ""} {
    lappend pin_lines $line
    if {[string trim $line] eq "END $skipping"} {
      if {![regexp {USE\s+(POWER|GROUND)} [join $pin_lines]]} {
        puts $lef [join $pin_lines "\n"]
      }
      set skipping ""
    }
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set skipping $name
    set pin_lines [list $line]
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set skipping obs
    continue
  }
  if {[regexp "^END $macro_name\\s*$" $line]} {
    foreach bterm [$block getBTerms] {
      set use [$bterm getSigType]
      if {$use ni {POWER GROUND}} continue
      set shapes {}
      foreach swire [[$bterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
          set layer [$wire getTechLayer]
          if {[$layer getRoutingLevel] <= $top_signal_level} continue
          lappend shapes [list [$layer getRoutingLevel] [$layer getName] \
                            [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
      if {![llength $shapes]} {
        error "handoff: supply [$bterm getName] has no strap above the signal layers"
      }
      puts $lef "  PIN [$bterm getName]"
      puts $lef "    DIRECTION INOUT ;"
      puts $lef "    USE $use ;"
      puts $lef "    PORT"
      set current ""
      foreach shape [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 3 $shapes]]] {
        lassign $shape level layer x0 y0 x1 y1
        if {$layer ne $current} {
          puts $lef "      LAYER $layer ;"
          set current $layer
        }
        puts $lef "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
      }
      puts $lef "    END"
      puts $lef "  END [$bterm getName]"
    }
    puts $lef "  OBS"
    foreach layer $signal_layers {
      puts $lef "    LAYER $layer ;"
      puts $lef "      RECT $die_box ;"
    }
    puts $lef "  END"
  }
  puts $lef $line
}
close $lef

# Pin order: side, layer and the pin's centre along its side, from the
# south-west corner of the die
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    error "handoff: pin [$bterm getName] is not on the die edge"
  }
  if {$side in {north south}} {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  } else {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  }
  lappend rows [list $side $offset [$bterm getName] [string tolower [$bterm getIoType]] $layer]
}
set channel [open $handoff/dls_top_pins.csv w]
puts $channel "port,direction,side,layer,offset_um"
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
  lassign $row side offset name direction layer
  puts $channel "$name,$direction,$side,$layer,[microns $offset]"
}
close $channel
