# Hand-off fault for scripts/handoff_top.tcl: the SS view loses the pin group of pix_valid
# view: dls_top_ss.lib
# corner: SS
# expect: pix_valid is missing from the Liberty cell
/^    pin("pix_valid") {$/,/^    }$/d
