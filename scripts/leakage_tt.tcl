# Leakage power at the typical corner (TT) of the database named by
# CHECK_INPUT. Leakage does not depend on activity, so none is set.

set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $liberty
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_INPUT)

# Leakage by group of the power report: standard cells (sequential,
# combinational and clock) apart from the SRAM views
set report [file join [file dirname $::env(CHECK_INPUT)] leakage_tt.rpt]
report_power > $report
set channel [open $report]
set text [read $channel]
close $channel
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> leakage]} {
    error "leakage: no $group row in $report"
  }
  dict set groups $group $leakage
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "leakage_tt_cells_uw %.2f" [expr {$cells * 1e6}]]
puts [format "leakage_tt_macros_uw %.2f" [expr {[dict get $groups Macro] * 1e6}]]
puts [format "leakage_tt_uw %.2f" [expr {[dict get $groups Total] * 1e6}]]
