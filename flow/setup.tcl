# Session setup shared by the OpenROAD stages

set_thread_count $::env(THREADS)

# Slow corner views, RVT and LVT, and the kit SRAMs
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $liberty
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
