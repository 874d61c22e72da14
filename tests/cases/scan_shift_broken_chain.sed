# Netlist fault for scripts/scan_shift.sh: the scan input of one flop inside a chain is tied low
/^ SDFHx1_ASAP7_75t_[RL] \\u_aligner\.beat\[1\]\$_SDFF_PN0_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
