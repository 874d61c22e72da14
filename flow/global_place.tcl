# Timing-driven global placement

read_db $::env(RESULTS)/2_3_pdn.odb
source flow/setup.tcl
source flow/placement_setup.tcl
read_constraints $::env(FUNC_SDC)
check_constrained

# Synthesis buffers go, so the placer and repair start from the logic, and
# every switching port gets its own buffer at the pin
remove_buffers
buffer_ports

# Timing weights come from a virtual repair at each step. Keeping the
# repairs runs a full rebuffering of every net, which took over 5 minutes per
# 7,000 pins at this size, so repair waits for the placement stage.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60

# Output port buffers beside their pins. The block's Liberty views put the
# outside load on each output's driver and leave out the wire from there to
# the pin. In r12 the placer left the AXI read address buffers up to 159 um
# from their pins on the north edge, and the views' clock-to-output came out
# up to 21 ps shorter than the block's own timing of the same layout. With
# the buffer at the pin, the long wire lies ahead of it and inside the view,
# and repair sees it as a wire between two cells. Placement legalizes the
# buffers at the next stage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]),
                   [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]),
                   [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "global place: $moved output port buffers moved beside their pins"

write_db $::env(RESULTS)/3_1_global_place.odb
