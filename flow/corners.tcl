# Session setup for the stages from the clock tree on, slow and fast corners

set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl

# The kit's fast view of the simple RVT cells is a later release whose XOR
# and half-adder arcs are split differently from the slow view, and each
# SRAM view is read once per corner. Both only warn.
suppress_message STA 1111
suppress_message STA 1140

# Standard cells at SS and FF, RVT and LVT. The SRAMs have a typical view
# only, which serves both corners under the derates of the SDC.
define_corners ss ff
foreach vt {RVT LVT} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty -corner ss $liberty
    read_liberty -corner ff [string map {_SS_ _FF_} $liberty]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty -corner ss $platform_dir/lib/NLDM/$macro.lib
  read_liberty -corner ff $platform_dir/lib/NLDM/$macro.lib
}
