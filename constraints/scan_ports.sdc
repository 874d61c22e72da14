# Scan ports in functional mode. Chains 0 to 13 shift on core_clk and 14 and
# 15 on fab_clk. The budgets are the south-edge ones in picoseconds (625 ps
# on the core clock, 1,000 ps on the fabric clock), the same in both grades.

source /opt/signoff/sdc.tcl

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget 625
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
set fabric_scan_budget 1000
set fabric_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_out]
