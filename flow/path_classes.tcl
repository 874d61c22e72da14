# Setup paths by class: ports, crossings, SRAM reads and writes, the fetch
# table, the slot search and pairing, the aligner, and the rest by unit.
# Each class within 100 ps of failing gets its worst path, and its failing
# endpoints and total negative slack.

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port]} {
    return "port input $start_name"
  }
  if {[$end is_top_level_port]} {
    return "port output $end_name"
  }
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  if {$start_clock ne [get_full_name [get_property $path endpoint_clock]]} {
    return crossing
  }
  if {[string match *u_macro/* $start_name]} {
    return sram_read
  }
  if {[string match *u_macro/* $end_name]} {
    return sram_write
  }
  if {[string match u_fetch.u_table.* $end_name] || [string match u_fetch.u_steer.beat_id* $start_name]} {
    return fetch_table
  }
  if {[string match u_pairing.* $end_name]} {
    return pairing_search
  }
  if {[string match u_aligner.* $end_name]} {
    return aligner
  }
  regexp {^([a-z_]+)} $end_name -> unit
  return "unit $unit"
}

proc report_path_classes {file_name} {
  set classes [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    set class [path_class $path]
    regsub {\[[0-9]+\]$} $class {[*]} class
    set slack [get_property $path slack]
    set text "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 $slack ""]
    }
    lassign [dict get $classes $class] count total worst worst_text
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
    if {$worst_text eq "" || $slack < $worst} {
      set worst $slack
      set worst_text $text
    }
    dict set classes $class [list $count $total $worst $worst_text]
  }
  set channel [open $file_name w]
  puts $channel [format "%-36s %9s %12s %10s  %s" class failing tns_ps worst_ps "worst path"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count total worst worst_text
    puts $channel [format "%-36s %9d %12.1f %10.1f  %s" $class $count $total $worst $worst_text]
  }
  close $channel
  puts [read [open $file_name]]
}
