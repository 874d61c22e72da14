# Scan ports. Chains 0 to 13 shift on core_clk and 14 and 15 on fab_clk, and
# like the other south-edge ports each side of the boundary gets half a period.

source /opt/signoff/sdc.tcl

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {[get_property [get_clocks core_clk] period] / 2}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 14} {$chain < 16} {incr chain} {
  lappend fabric_scan_in "scan_in\[$chain\]"
  lappend fabric_scan_out "scan_out\[$chain\]"
}
set fabric_scan_budget [expr {[get_property [get_clocks fab_clk] period] / 2}]
set fabric_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_out]
