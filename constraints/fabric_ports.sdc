# Fabric clock interfaces, budgets counted from the mean clock arrival

source /opt/signoff/sdc.tcl
set fabric_outside [at_mean_arrival fab_clk]

# AHB-Lite slave, south edge
set_input_delay {*}$fabric_outside -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# Crossing bus, entry on the west edge and exit on the east edge
set_input_delay {*}$fabric_outside -max 1100 [get_ports xbus_in*]
set_input_delay {*}$fabric_outside -min 0 [get_ports xbus_in*]
set_output_delay {*}$fabric_outside -max 1100 [get_ports xbus_out*]
set_output_delay {*}$fabric_outside -min 0 [get_ports xbus_out*]
