# Timing-driven global placement

read_db $::env(RESULTS)/2_3_pdn.odb
source flow/setup.tcl
source flow/placement_setup.tcl
read_constraints constraints/func.sdc
check_constrained

# Synthesis buffers go, so the placer and repair start from the logic, and
# every switching port gets its own buffer at the pin
remove_buffers
buffer_ports

# Timing weights come from a virtual repair at each step. Keeping the
# repairs runs a full rebuffering of every net, which took over 5 minutes per
# 7,000 pins at this size, so repair waits for the placement stage.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60

write_db $::env(RESULTS)/3_1_global_place.odb
