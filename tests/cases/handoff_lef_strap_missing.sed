# Hand-off fault for scripts/check_handoff.py: the LEF loses the first M8 strap of VDD
# view: dls_top.lef
# expect: LEF supply pins against the straps
/^  PIN VDD$/,/^  END VDD$/{
  /LAYER M8 ;/{
    n
    d
  }
}
