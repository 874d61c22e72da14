# Core clock interfaces, budgets counted from the mean clock arrival

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# AXI4 read master, north edge
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" axi_*]

# Descriptor links and slot return, south edge
set_input_delay {*}$core_outside -max 625 [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" dec_*]
set_output_delay {*}$core_outside -max 625 [get_ports -filter "direction == output" dec_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" dec_*]

# Metadata input, south edge
set_input_delay {*}$core_outside -max 625 [get_ports -filter "direction == input" meta_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" meta_in_*]
set_output_delay {*}$core_outside -max 625 [get_ports -filter "direction == output" meta_in_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" meta_in_*]

# Composer stream, east edge
set_input_delay {*}$core_outside -max 440 [get_ports -filter "direction == input" pix_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" pix_*]
set_output_delay {*}$core_outside -max 440 [get_ports -filter "direction == output" pix_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" pix_*]

# Metadata replay, east edge
set_input_delay {*}$core_outside -max 440 [get_ports -filter "direction == input" meta_out_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" meta_out_*]
set_output_delay {*}$core_outside -max 440 [get_ports -filter "direction == output" meta_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" meta_out_*]
