# Fill, final database, netlist, parasitics and sign-off style reports

read_db $::env(RESULTS)/5_5_hold_fix.odb
source flow/corners.tcl
source flow/placement_setup.tcl

# LVT cells that the timing ECO stage found with slack to spare
set block [ord::get_db_block]
proc swap_master {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
source $::env(RESULTS)/5_3_eco_rvt_swaps.tcl

# Every gap in every row gets filler of the threshold voltage beside it, so
# both flavours are offered. Decap cells stay out because their metal can
# break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Database, DEF and netlist come before extraction, which drops the
# router's patches
write_db $::env(RESULTS)/6_1_final.odb
write_def $::env(RESULTS)/6_1_final.def
write_verilog $::env(RESULTS)/6_1_final.v

# The SDC takes the port budgets' reference from the clock tree's timing
# when it is read, so the SPEF comes first. It is read again after the SDC,
# since a load set later is timed wrongly until the parasitics are read
# again. ASAP7 has one set of extraction rules, so both corners read the
# same file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_1_final.spef
proc read_parasitics {} {
  read_spef -corner ss $::env(RESULTS)/6_1_final.spef
  read_spef -corner ff $::env(RESULTS)/6_1_final.spef
}
read_parasitics
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics

source flow/report.tcl
set summary [open $::env(REPORTS)/6_1_final_summary.rpt w]
stage_summary $summary
puts $summary "hold_buffers [llength [get_cells -quiet hold*]]"
close $summary
puts [read [open $::env(REPORTS)/6_1_final_summary.rpt]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS)/6_1_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORTS)/6_1_final_paths.rpt
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner > $::env(REPORTS)/6_1_final_skew_$corner.rpt
  report_clock_skew -hold -scenes $corner >> $::env(REPORTS)/6_1_final_skew_$corner.rpt
}

# A picture that fails to draw must not cost the routed database
if {[catch {gui::show "source flow/final_images.tcl" false} message]} {
  puts "final: pictures not drawn: $message"
}
