# Hand-off fault for scripts/check_handoff.py: the func SDC loses both output delays of pix_valid
# view: dls_top_func.sdc
# expect: func SDC ports
/^set_output_delay .*\[get_ports {pix_valid}\]$/d
