# Scan shift mode: both clocks at 100 MHz from the tester

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 60 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# The tester holds test mode on, which bypasses the reset synchronizers so
# the resets act from the pins.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source $constraints_dir/boundary.sdc
source $constraints_dir/shift_ports.sdc
source $constraints_dir/asynchronous.sdc
