# Hand-off fault for scripts/check_handoff.py: the base descriptor bus of the netlist one bit narrower
# view: dls_top.v
# expect: netlist ports against the layout
s/^ input \[63:0\] dec_bl_data;/ input [62:0] dec_bl_data;/
