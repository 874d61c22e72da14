# Final layout with the cells of one corner (SS or FF in HANDOFF_CORNER)

set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS FF}} {
  error "handoff_corner: HANDOFF_CORNER must be SS or FF, not '$corner'"
}

read_db $::env(FINAL_ODB)
set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $liberty]
  }
}

# The SRAMs have a typical view only, which serves both corners
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
