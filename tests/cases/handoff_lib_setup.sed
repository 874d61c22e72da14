# Hand-off fault for scripts/check_handoff.py: a setup arc of the SS view that no layout gives
# view: dls_top_ss.lib
# expect: SS Liberty arcs against our timing
/pin("axi_rdata\[0\]")/,/^    }$/{
  /timing_type : setup_rising/,/values/s/values("[-0-9.]*")/values("999.0")/
}
