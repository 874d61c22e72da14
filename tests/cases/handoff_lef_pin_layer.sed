# Hand-off fault for scripts/check_handoff.py: one crossing-bus pin of the LEF on M5 instead of its layer
# view: dls_top.lef
# expect: LEF pin shapes against the layout
/^  PIN xbus_in\[0\]$/,/^  END xbus_in\[0\]$/s/LAYER M4 ;/LAYER M5 ;/
