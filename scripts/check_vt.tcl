# Threshold-voltage mix: no SLVT cell, and at least 30% of placed cells RVT.
# Reads the database or netlist named by CHECK_INPUT. Placed cells are
# counted as sign-off counts them, without taps, fill and decap.

set input $::env(CHECK_INPUT)
set min_rvt_share 30.0

set masters {}
if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set netlist [open $input]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $netlist
}

set counts [dict create R 0 L 0 SL 0 other 0]
set slvt_cells 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} continue
  if {$flavour eq "SL"} {
    incr slvt_cells
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![dict exists $counts $flavour]} {
    set flavour other
  }
  dict incr counts $flavour
}

set placed [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if {$placed == 0} {
  error "check_vt: no ASAP7 cells found in $input"
}
set rvt_share [expr {100.0 * [dict get $counts R] / $placed}]
puts [format "check_vt: %s: %d cells, RVT %d (%.1f%%), LVT %d, SLVT %d, other %d" \
  $input $placed [dict get $counts R] $rvt_share [dict get $counts L] $slvt_cells [dict get $counts other]]

set failures {}
if {$slvt_cells > 0} {
  lappend failures "$slvt_cells SLVT instances, where none may be"
}
if {[dict get $counts other] > 0} {
  lappend failures "[dict get $counts other] cells of a threshold voltage other than RVT and LVT"
}
if {$rvt_share < $min_rvt_share} {
  lappend failures [format "RVT share %.1f%% below %.0f%%" $rvt_share $min_rvt_share]
}
if {[llength $failures] > 0} {
  error "check_vt: [join $failures {; }]"
}
puts "check_vt: passed"
