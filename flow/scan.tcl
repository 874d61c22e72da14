# Scan flop swap on the synthesized netlist

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_lef $platform_dir/lef/$macro.lef
}
source flow/setup.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design dls_top

# Every DFFHQN becomes the SDFH of the same size and threshold voltage, with
# its scan enable on scan_en. The two flops of each reset synchronizer stay
# plain, since they must stay out of the chains. SI is connected when the
# chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} continue
  set name [$inst getName]
  if {[string match u_*_reset.u_sync.* $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster [regsub {^DFFHQN} $master_name SDFH]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops kept"
foreach name [lsort $kept] {
  puts "scan: kept $name"
}

# Any other sequential cell would be left out of the chains
set other_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match u_*_reset.u_sync.* [$inst getName]]} {
    puts "scan: unexpected plain flop [$inst getName] ($master_name)"
    incr other_flops
  }
}
if {$other_flops > 0} {
  error "scan: $other_flops flops have no scan twin"
}
if {[llength $kept] != 4} {
  error "scan: expected the 4 reset synchronizer flops, found [llength $kept]"
}

write_db $::env(RESULTS)/2_1_scan.odb
