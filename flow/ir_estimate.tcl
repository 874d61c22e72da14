# Static IR drop estimate per supply rail, fed at the M9 straps

read_db $::env(IR_INPUT)
source flow/setup.tcl
read_sdc $::env(FUNC_SDC)

# Cell power at the SDC's clocks with 0.1 activity on the inputs, scaled to
# sign-off's workload power. On r19's final layout the clock network came to
# 3.5 mW against sign-off's 3.1 mW and is kept as it is, so that the clock
# buffers' hot spots stay; the other cells came to 26.5 mW against 9.1 mW,
# since the workload toggles data far less, and are scaled by 0.34. Cells
# still read low where clock wires are long: at sign-off's worst cell, a
# clock buffer at (182, 88), the drop here is 4.6 mV against 8.8 mV.
set_power_activity -input -activity 0.1
set clock_calibration 1.0
set cell_calibration 0.34
set cell_scale 1.0
if {[info exists ::env(IR_CELL_SCALE)]} {
  set cell_scale $::env(IR_CELL_SCALE)
}

# Macro power for IR, added to each macro's Liberty power as sign-off does.
# The grades' figures scale with the core clock (3, 1.5 and 0.4 mW at
# 1.25 ns); IR_MACRO_MW gives them as master and milliwatt pairs instead.
set core_period [get_property [get_clocks core_clk] period]
set macro_mw {}
foreach {master mw} {fakeram_256x128 3.0 fakeram_256x64 1.5 fakeram_32x46 0.4} {
  dict set macro_mw $master [expr {$mw * 1250.0 / $core_period}]
}
if {[info exists ::env(IR_MACRO_MW)]} {
  set macro_mw [dict merge $macro_mw $::env(IR_MACRO_MW)]
}

if {[info exists ::env(REPORTS)]} {
  set reports $::env(REPORTS)
} else {
  set reports [file dirname $::env(IR_INPUT)]
}
set power_file $reports/ir_estimate_power.txt
set powers [open $power_file w]
set scene [sta::cmd_scene]
set cell_watts 0.0
set macro_watts 0.0
foreach cell [get_cells *] {
  set watts [lindex [sta::instance_power $cell $scene] 3]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts * $cell_scale + [dict get $macro_mw $master] * 1e-3}]
    set macro_watts [expr {$macro_watts + $watts}]
  } elseif {$watts > 0} {
    set calibration $cell_calibration
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set calibration $clock_calibration
      }
    }
    set watts [expr {$watts * $calibration * $cell_scale}]
    set cell_watts [expr {$cell_watts + $watts}]
  } else {
    continue
  }
  puts $powers [list [$inst getName] $watts]
}
close $powers
puts [format "ir_estimate power cells_mw %.2f macros_mw %.2f cell_scale %s" \
  [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] $cell_scale]

# The grid is solved in a session without Liberty. With the libraries
# loaded, the solver read 29 mV on r19's final layout where sign-off and the
# same solver without them read 15.5 mV, at the same resistances and power.
set ::env(IR_POWER) $power_file
exec openroad -no_splash -no_init -threads $::env(THREADS) -exit flow/ir_estimate_grid.tcl \
  >@ stdout 2>@ stderr
