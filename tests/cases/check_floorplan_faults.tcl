# Placed design with four floorplan faults, which check_floorplan must
# refuse: a line-buffer macro turned away from its channel, an AXI pin moved
# to the south edge, a second-stage bus flop moved out of its column and a
# die 1 um wider than the frozen outline.
# Reads FAULT_SOURCE and writes FAULT_OUTPUT.

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set macro [$block findInst u_linebuf.u_bl0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

set pin [lindex [[$block findBTerm axi_arvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

foreach inst [$block getInsts] {
  if {[string match u_xbus.bus_out* [$inst getName]]} {
    $inst setLocation 100000 20000
    break
  }
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$block getDbUnitsPerMicron]}] [$die yMax]]

write_db $::env(FAULT_OUTPUT)
