# Functional mode. The grade's file sets core_period (ps), which synthesis
# reads from there too. fab_clk runs at 500 MHz in both grades.

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Test mode is off in functional operation, so each reset pin reaches the
# logic only through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation, so every flop takes D.
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source $constraints_dir/boundary.sdc
source $constraints_dir/core_ports.sdc
source $constraints_dir/fabric_ports.sdc
source $constraints_dir/scan_ports.sdc
source $constraints_dir/asynchronous.sdc
