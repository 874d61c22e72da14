# Chain plan of the first layout, 12 core and 4 fabric chains, which
# check_floorplan must refuse when CHECK_SCAN_ORDER names this file

proc chain_clock {chain} {
  return [expr {$chain < 12 ? "core_clk" : "fab_clk"}]
}
