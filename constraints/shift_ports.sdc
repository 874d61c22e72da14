# Ports in shift mode. The tester drives and strobes every port half a scan
# period from the clock of its interface or chain.

source /opt/signoff/sdc.tcl

set core_budget [expr {[get_property [get_clocks core_clk] period] / 2}]
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {axi_* dec_* meta_in_* pix_* meta_out_*}]
set core_outputs [get_ports -filter "direction == output" {axi_* dec_* meta_in_* pix_* meta_out_*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set fabric_budget [expr {[get_property [get_clocks fab_clk] period] / 2}]
set fabric_outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* xbus_*}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* xbus_*}]
set_input_delay {*}$fabric_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 14} {$chain < 16} {incr chain} {
  lappend fabric_scan_in "scan_in\[$chain\]"
  lappend fabric_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$fabric_outside -max $fabric_budget [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max $fabric_budget [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_out]
