# Paths between the asynchronous clocks and from the reset pins

set core_period [get_property [get_clocks core_clk] period]
set fabric_period [get_property [get_clocks fab_clk] period]

# Core and fabric clocks are asynchronous. Every crossing ends in a dls_sync
# synchronizer or carries data held stable under a synchronized handshake,
# so a path needs only a bound on its own delay, which we set to the faster
# clock's period. Clock latency is left out because the two trees are not
# related.
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound from the fabric to the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# A hold check between unrelated clocks has no meaning, and the synchronizers
# take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same for crossings from the fabric to the core.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The reset pins may change at any time. In functional mode each one loads
# only the first flop of its own reset synchronizer, so the wire to that flop
# is bounded by the domain's period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Same for the fabric reset pin.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fab_rst_n]
# The synchronizer takes the reset pin at any time, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]
# Same for the fabric reset pin.
set_false_path -hold -from [get_ports fab_rst_n]
