# Static IR drop per supply rail at the instance powers of ir_estimate.tcl

read_db $::env(IR_INPUT)
set_thread_count $::env(THREADS)

# Kit resistances, in ohm per square and ohm per cut. They replace the
# database's values for this session only; nothing is written back.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Supplies at the slow corner
set supply_volts 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed points. The solver feeds a rail over all of its block pins, so every
# pin must be one of the M9 straps that pdn.tcl makes.
set block [ord::get_db_block]
foreach rail {VDD VSS} {
  foreach port [[$block findNet $rail] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "ir estimate: $rail has a pin on [[$box getTechLayer] getName], not on the M9 straps"
        }
      }
    }
  }
}

# Instance powers
set scene [sta::cmd_scene]
set powers [open $::env(IR_POWER)]
while {[gets $powers line] >= 0} {
  lassign $line name watts
  psm::set_inst_power [$block findInst $name] $scene $watts
}
close $powers

# Worst node per rail, from the voltage at each instance's supply pin. The
# solver gives a macro one point, labelled M1, for all of its M4 pins.
set reports [file dirname $::env(IR_POWER)]
foreach rail {VDD VSS} {
  set voltage_file $reports/ir_estimate_$rail.csv
  analyze_power_grid -net $rail -voltage_file $voltage_file

  set source_volts [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
  set worst_drop -1.0
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] - - layer x y volts
    set drop [expr {abs($source_volts - $volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $x $y $layer]
    }
  }
  close $csv
  lassign $worst x y layer
  puts [format "ir_estimate %s drop_pct %.2f worst_mv %.2f at (%.3f, %.3f) layer %s" \
    $rail [expr {100.0 * $worst_drop / $supply_volts}] [expr {1e3 * $worst_drop}] $x $y $layer]
}
