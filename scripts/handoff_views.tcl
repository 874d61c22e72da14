# Hand-off views of the final layout, one corner and one mode per session,
# since a session with several corners writes the slow clock-to-output into
# the fast view. VIEW_CORNER is SS or FF, VIEW_MODE func or shift.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set handoff $::env(HANDOFF)

read_db build/flow/final.odb
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $liberty]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_spef $::env(RESULTS)/6_1_final.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
  write_sdc -no_timestamp $handoff/dls_top_$mode.sdc
}

if {$mode eq "func"} {
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/dls_top.lef
  }

  # The integrating level drives the ports itself, so the model is written
  # without the port driving cells, which would add their delay to every arc
  set_drive 0 [all_inputs]
  write_timing_model -library_name dls_top_[string tolower $corner] -cell_name dls_top \
    $handoff/dls_top_[string tolower $corner].lib
}
