# Outline, macro placement, bus-stage columns and pins

read_db $::env(RESULTS)/2_1_scan.odb
source flow/setup.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Outline, fixed at RTL freeze. It was sized so that the standard cells
# and macros of the scan netlist fill 52% of the core, with the die 1.25
# times as wide as it is tall and the core a fixed margin inside it.
set die_width 231.876
set die_height 185.490
set m 2.16

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]
odb::dbDoubleProperty_create $block scan_netlist_cell_area_um2 $cell_area

set site_width 0.054
set row_height 0.27
set core_left $m
set core_bottom $m
set core_right [expr {$die_width - $m}]
set core_top [expr {$die_height - $m}]

# Line-buffer row. Four mirrored pairs, one per stream, with each pair's pin
# edges facing a shared channel and the pairs back to back. Base chroma and
# base luma take the two eastern pairs, nearest the aligner. The row sits
# high enough for the metadata pair to fit under it.
set linebuf_master [[$block findInst u_linebuf.u_bl0.u_macro] getMaster]
set macro_width [microns [$linebuf_master getWidth]]
set linebuf_height [microns [$linebuf_master getHeight]]
set channel_width 12.0
set pair_gap 1.0
set pair_width [expr {2 * $macro_width + $channel_width}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set row_left [snap_down [expr {($core_left + $core_right - $row_width) / 2}] $site_width]
set row_right [expr {$row_left + $row_width}]

set meta_master [[$block findInst u_meta.u_ram0.u_macro] getMaster]
set meta_height [microns [$meta_master getHeight]]
set row_clearance 10.0
set row_bottom [snap_up [expr {$core_bottom + $meta_height + $row_clearance}] $row_height]
set row_top [expr {$row_bottom + $linebuf_height}]

set pair_left $row_left
foreach stream {rc rl bc bl} {
  place_macro -macro_name u_linebuf.u_${stream}0.u_macro \
    -location [list $pair_left $row_bottom] -orientation MY
  place_macro -macro_name u_linebuf.u_${stream}1.u_macro \
    -location [list [expr {$pair_left + $macro_width + $channel_width}] $row_bottom] -orientation R0
  set pair_left [expr {$pair_left + $pair_width + $pair_gap}]
}

# place_macro puts the pins on the M4 tracks, so the row may sit a little
# higher than asked
set row_box [[$block findInst u_linebuf.u_rc0.u_macro] getBBox]
set row_bottom [microns [$row_box yMin]]
set row_top [microns [$row_box yMax]]

# Metadata pair, south-east under the base pairs, flush with the core edge
# so no short rows are left under it, and ending where the row ends. Its
# macros are as wide as the line-buffer ones.
set meta_left [expr {$row_right - $pair_width}]
place_macro -macro_name u_meta.u_ram0.u_macro \
  -location [list $meta_left $core_bottom] -orientation MY
place_macro -macro_name u_meta.u_ram1.u_macro \
  -location [list [expr {$meta_left + $macro_width + $channel_width}] $core_bottom] -orientation R0

# Slot RAMs, south-west in the corner under the descriptor pins
set slot_width [microns [[[$block findInst u_ingest.u_slot_ram_bl.u_macro] getMaster] getWidth]]
place_macro -macro_name u_ingest.u_slot_ram_bl.u_macro \
  -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name u_ingest.u_slot_ram_el.u_macro \
  -location [list [expr {$core_left + $slot_width + $channel_width}] $core_bottom] -orientation R0

# Every macro must lie inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  error "floorplan: expected 12 macros, found [llength $macros]"
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    error "floorplan: [$inst getName] is not fixed in place"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Placement guides. Each is a region with a group of instances, which the
# global placer keeps inside the region. Other cells may share the region, so
# repair buffers can still land next to the flops they drive.
proc add_guide {name left bottom right top insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: guide %s %.3f %.3f %.3f %.3f um, %d instances" \
    $name $left $bottom $right $top [llength $insts]]
}

# Crossing-bus stages. The first stage stands in a column at the west end of
# the row and the second at the east end, so the bus crosses over the
# macros on M6 and stays out of the channels. A 2 um keep-out separates each
# column from the row. Synthesis names the second-stage flops after the bus
# output they drive, so they are the crossing-bus flops outside stage1.
set column_width 8.0
set halo 2.0
set stage_flops [dict create stage1 {} stage2 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_xbus.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match u_xbus.stage1* $name]} {
    dict lappend stage_flops stage1 $inst
  } else {
    dict lappend stage_flops stage2 $inst
  }
}
dict for {stage flops} $stage_flops {
  if {[llength $flops] != 576} {
    error "floorplan: [llength $flops] flops found for crossing-bus $stage, expected 576"
  }
}
add_guide xbus_stage1 [expr {$row_left - $halo - $column_width}] $row_bottom \
  [expr {$row_left - $halo}] $row_top [dict get $stage_flops stage1]
add_guide xbus_stage2 [expr {$row_right + $halo}] $row_bottom \
  [expr {$row_right + $halo + $column_width}] $row_top [dict get $stage_flops stage2]

# Write queues. Each stream's queue stands in the north band above its own
# pair, out of the channel, which is left to the pins' escape and the read
# side. The queue fills about a third of its band, which leaves room for the
# write bus that crosses the band to every pair.
set guide_density 0.35
set pair_left $row_left
foreach stream {rc rl bc bl} {
  set insts {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_linebuf.u_${stream}_queue.* [$inst getName]]} {
      lappend insts $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {[llength $insts] == 0} {
    error "floorplan: no write queue found for stream $stream"
  }
  set depth [snap_up [expr {max(5.0, $area / ($pair_width * $guide_density))}] $row_height]
  add_guide queue_$stream $pair_left [expr {$row_top + $halo}] \
    [expr {$pair_left + $pair_width}] [expr {$row_top + $halo + $depth}] $insts
  set pair_left [expr {$pair_left + $pair_width + $pair_gap}]
}

# Pins. Each interface stands on the edge that faces its neighbour, in a
# fixed order, on M5 along the north and south edges and on M4 along east
# and west, on every few tracks.
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {edge names first step} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  set length 0.192
  set width 0.024
  set track_offset 0.012
  set track_pitch 0.048
  set position [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    switch $edge {
      north {
        set location [list $position [expr {$die_height - $length / 2}]]
      }
      south {
        set location [list $position [expr {$length / 2}]]
      }
      east {
        set location [list [expr {$die_width - $length / 2}] $position]
      }
      west {
        set location [list [expr {$length / 2}] $position]
      }
    }
    if {$edge in {north south}} {
      place_pin -pin_name $name -layer M5 -location $location -pin_size [list $width $length] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location $location -pin_size [list $length $width] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

set track 0.048

# North: AXI4, address channel then data channel, across the row
set axi_pins [concat \
  axi_arvalid axi_arready [bus_bits axi_arid*] [bus_bits axi_araddr*] [bus_bits axi_arlen*] \
  [bus_bits axi_arsize*] [bus_bits axi_arburst*] \
  axi_rvalid axi_rready [bus_bits axi_rid*] [bus_bits axi_rresp*] axi_rlast [bus_bits axi_rdata*]]
set step [snap_down [expr {$row_width / [llength $axi_pins]}] $track]
place_edge_pins north $axi_pins $row_left $step

# South, west to east: descriptor links, slot return, AHB-Lite, clocks,
# resets and scan in the middle, metadata input. They run from the slot
# RAMs to the metadata pair.
set south_pins [concat \
  dec_bl_valid dec_bl_ready dec_bl_restart [bus_bits dec_bl_data*] \
  dec_el_valid dec_el_ready dec_el_restart [bus_bits dec_el_data*] \
  dec_free_valid dec_free_ready [bus_bits dec_free_data*] \
  ahb_hsel ahb_hready ahb_hreadyout ahb_hwrite ahb_hresp [bus_bits ahb_htrans*] [bus_bits ahb_hsize*] \
  [bus_bits ahb_haddr*] [bus_bits ahb_hwdata*] [bus_bits ahb_hrdata*] \
  [bus_bits scan_in*] test_mode scan_en core_rst_n core_clk fab_clk fab_rst_n [bus_bits scan_out*] \
  meta_in_valid meta_in_ready meta_in_last meta_in_restart [bus_bits meta_in_data*]]
set south_first [expr {$core_left + 2 * $slot_width + $channel_width + $halo}]
set south_last [expr {$meta_left - $halo}]
set step [snap_down [expr {($south_last - $south_first) / [llength $south_pins]}] $track]
place_edge_pins south $south_pins $south_first $step

# East, south to north: metadata replay and composer stream under the row,
# then the crossing-bus exit centred on the row
set east_pins [concat \
  meta_out_valid meta_out_ready meta_out_last [bus_bits meta_out_data*] \
  pix_valid pix_ready [bus_bits pix_data*]]
set east_first [expr {$core_bottom + $halo}]
set step [snap_down [expr {($row_bottom - $halo - $east_first) / [llength $east_pins]}] $track]
place_edge_pins east $east_pins $east_first $step

set bus_step [expr {2 * $track}]
set bus_span [expr {576 * $bus_step}]
set bus_first [snap_down [expr {($row_bottom + $row_top - $bus_span) / 2}] $track]
place_edge_pins east [bus_bits xbus_out*] $bus_first $bus_step

# West: crossing-bus entry, level with the exit
place_edge_pins west [bus_bits xbus_in*] $bus_first $bus_step

# Every port must have its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# The pin order for the hand-off: edge, position along it and layer
set die_width_dbu [[$block getDieArea] xMax]
set die_height_dbu [[$block getDieArea] yMax]
set rows {}
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= $die_height_dbu} {
    lappend rows [list north $x $layer [$bterm getName]]
  } elseif {[$box yMin] <= 0} {
    lappend rows [list south $x $layer [$bterm getName]]
  } elseif {[$box xMax] >= $die_width_dbu} {
    lappend rows [list east $y $layer [$bterm getName]]
  } else {
    lappend rows [list west $y $layer [$bterm getName]]
  }
}
set pin_order [open $::env(RESULTS)/dls_top.pins w]
puts $pin_order "# edge position_um layer port, west to east and south to north"
foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
  lassign $row edge position layer name
  puts $pin_order [format "%-5s %10.3f %s %s" $edge [microns $position] $layer $name]
}
close $pin_order

write_db $::env(RESULTS)/2_2_floorplan.odb
