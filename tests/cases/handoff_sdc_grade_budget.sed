# Hand-off fault for scripts/check_handoff.py: the 1,000 MHz SDC gives scan_in[0] half the core period instead of its budget
# view: dls_top_func_g1000.sdc
# expect: functional SDC of both grades
/\[get_ports {scan_in\[0\]}\]$/s/^set_input_delay 625\.0000 /set_input_delay 500.0000 /
