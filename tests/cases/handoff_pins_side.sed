# Hand-off fault for scripts/check_handoff.py: the pin order puts one crossing-bus entry pin on the east edge
# view: dls_top_pins.csv
# expect: pin order against the layout
s/^xbus_in\[5\],input,west,/xbus_in[5],input,east,/
