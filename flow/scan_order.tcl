# Scan chain plan, chain order files and stitching helpers

# Chains 0 to 13 shift on core_clk and 14 and 15 on fab_clk, which brings
# the chains of both clocks to nearly the same length
proc chain_clock {chain} {
  return [expr {$chain < 14 ? "core_clk" : "fab_clk"}]
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
}

# Chain order for the shift simulation. SDFH has QN only, so the value held
# in a flop is the scan_in bit inverted once per flop before it, and
# scan_out is scan_in inverted when the chain is odd in length. Returns the
# flop to flop distance in um.
proc write_chain_file {chain order prefix} {
  set length [llength $order]
  set clock [chain_clock $chain]
  set file [open $::env(RESULTS)/${prefix}_$chain.txt w]
  puts $file "# chain $chain, clock $clock, $length flops, from scan_in\[$chain\] to scan_out\[$chain\]"
  puts $file "# scan_out\[$chain\] inverted: [expr {$length % 2 ? "yes" : "no"}]"
  puts $file "# position instance held_value (+ as shifted in, - inverted)"
  set wire 0.0
  set previous {}
  set position 0
  foreach inst $order {
    set name [string map {\\ {}} [$inst getName]]
    puts $file [format "%d %s %s" $position $name [expr {$position % 2 ? "-" : "+"}]]
    set here [flop_centre $inst]
    if {$previous ne {}} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    incr position
  }
  close $file
  puts [format "scan chains: chain %2d %s %4d flops, %.0f um flop to flop" $chain $clock $length $wire]
  return $wire
}

proc read_chain_file {chain prefix} {
  set block [ord::get_db_block]
  set order {}
  set file [open $::env(RESULTS)/${prefix}_$chain.txt]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    set name [string map {[ \\[ ] \\]} [lindex [split $line] 1]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chains: $name of chain $chain not found"
    }
    lappend order $inst
  }
  close $file
  return $order
}

# The first stage of a synchronizer must feed its second stage only, so it
# never ends a chain, where it would drive scan_out. The nearest flop before
# it that is no first stage moves to the end instead.
proc end_clear {order} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [string match *_sync.stage1* [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan chains: a chain of first stages only"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
