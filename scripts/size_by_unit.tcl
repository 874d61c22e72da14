# Placed cells of the final layout by unit. A register, macro or clock gate
# belongs to the unit in its name. A gate that synthesis numbered takes the
# unit of the first register or macro its output reaches, and a cell that
# the flow added is counted by its kind.

read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]

proc unit_of_name {name} {
  foreach {pattern unit} {
    u_pairing.u_base_search* searches
    u_pairing.u_enh_search* searches
    u_pairing* pairing
    u_fetch.u_table* {burst table}
    u_fetch.u_steer* {R data steering}
    u_fetch* {fetch control}
    u_linebuf* {write queues}
    u_aligner* aligner
    u_xbus* {crossing bus}
    u_ingest* ingest
    u_meta* metadata
    u_regs* registers
    u_core_reset* resets
    u_fab_reset* resets
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return {}
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} { return fill }
  if {[string match TAPCELL* $master]} { return taps }
  if {[[$inst getMaster] isBlock]} { return macros }
  if {[string match hold* $name]} { return {hold buffers} }
  if {[regexp {^(clkbuf|clkload|clock_balance|cts)} $name]} { return {clock tree} }
  if {[regexp {^(input|output|scan_in_buffer|scan_out_buffer)[0-9]*$} $name]} { return {port buffers} }
  if {[regexp {^(wire|load_slew|rebuffer|split|clone|max_cap|max_length|gate_sizing)[0-9_]*$} $name]} {
    return {repair buffers}
  }
  return {}
}

# Unit of the first register or macro a gate's output reaches
array set memo {}
proc reach {inst depth} {
  global memo
  set name [$inst getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set master [$inst getMaster]
  set unit [unit_of_name $name]
  if {$unit ne {} || [$master isBlock] || $depth > 200} {
    set memo($name) $unit
    return $unit
  }
  set memo($name) {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} { continue }
      set found [reach [$sink getInst] [expr {$depth + 1}]]
      if {$found ne {}} {
        set memo($name) $found
        return $found
      }
    }
  }
  return {}
}

# Placed cells as sign-off counts them: no fill, tap, end or macro cells
set counts [dict create]
set others [dict create]
set total 0
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind in {fill taps macros}} {
    dict incr others $kind
    continue
  }
  incr total
  if {$kind eq {}} {
    set kind [reach $inst 0]
    if {$kind eq {}} { set kind {other logic} }
  }
  dict incr counts $kind
}

puts [format "%-20s %8s %7s" unit cells share]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-20s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts [format "%-20s %8d" {placed cells} $total]
dict for {kind count} $others {
  puts [format "%-20s %8d (not counted)" $kind $count]
}
