# The hand-off views as a macro in a small top, at one corner (HANDOFF_CORNER SS or FF)
# and with one grade's functional SDC (HANDOFF_SDC)

set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS FF}} {
  error "handoff_top: HANDOFF_CORNER must be SS or FF, not '$corner'"
}
set handoff $::env(HANDOFF)
set sdc_name $::env(HANDOFF_SDC)
if {![regexp {^dls_top_func(_g[0-9]+)?\.sdc$} $sdc_name -> grade]} {
  error "handoff_top: HANDOFF_SDC must name a functional hand-off SDC, not '$sdc_name'"
}
set platform_dir $::env(PLATFORM_DIR)
set lib_name dls_top_[string tolower $corner]
set_thread_count $::env(THREADS)

proc refuse {problems summary} {
  if {[llength $problems]} {
    error "handoff_top: [llength $problems] $summary:\n  [join [lrange $problems 0 9] "\n  "]"
  }
}

# Kit and block views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $handoff/dls_top.lef

source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $liberty]
  }
}
read_liberty $handoff/$lib_name.lib

# LEF pins against Liberty pins
set master [[ord::get_db] findMaster dls_top]
if {$master eq "NULL"} {
  error "handoff_top: dls_top.lef has no macro dls_top"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach port [get_lib_pins $lib_name/dls_top/*] {
  if {[$port is_bus]} continue
  dict set lib_pins [get_full_name $port] [get_property $port direction]
}
set problems {}
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend problems "$name is missing from the Liberty cell"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend problems "$name is $direction in the LEF, [dict get $lib_pins $name] in the Liberty cell"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $lef_pins $name]} {
    lappend problems "$name is missing from the LEF macro"
  }
}
refuse $problems "pins differ between dls_top.lef and $lib_name.lib"

# Hand-off functional SDC, one command per element
set channel [open $handoff/$sdc_name]
set sdc [read $channel]
close $channel
set commands {}
set command ""
foreach line [split $sdc "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set command [string trim [string map {"\\\n" " "} $command]]
  if {$command ne "" && [string index $command 0] ne "#"} {
    lappend commands $command
  }
  set command ""
}
set clock_ports {}
set periods {}
set budgeted {}
foreach command $commands {
  if {[regexp {^create_clock\s.*\[get_ports \{([^\}]+)\}\]} $command -> port]} {
    lappend clock_ports $port
    if {![regexp {\s-period\s+([0-9.]+)} $command -> period]} {
      error "handoff_top: $sdc_name gives $port no period"
    }
    lappend periods "$port [format %g $period] ps"
  }
  if {[regexp {^set_(input|output)_delay\s.*\[get_ports \{([^\}]+)\}\]$} $command -> kind port]} {
    dict set budgeted $port $kind
  }
}
if {![llength $clock_ports] || ![dict size $budgeted]} {
  error "handoff_top: $sdc_name has [llength $clock_ports] clocks and [dict size $budgeted] port budgets"
}

# Top netlist. Each block pin is wired to a top port of the same name,
# through a buffer on every pin but the clocks.
set buffer BUFx2_ASAP7_75t_R
set widths {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend widths $bus $bit
  } else {
    dict set widths $name {}
  }
}
set declarations {}
set cells {}
set connections {}
dict for {port bits} $widths {
  set direction [dict get $lef_pins [expr {[llength $bits] ? "$port\[[lindex $bits 0]\]" : $port}]]
  if {$port in $clock_ports} {
    lappend declarations "  input $port;"
    lappend connections "    .$port\($port\)"
    continue
  }
  if {[llength $bits]} {
    set bits [lsort -integer -decreasing $bits]
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    set names {}
    foreach bit $bits {
      lappend names "$port\[$bit\]"
    }
  } else {
    set range ""
    set names [list $port]
  }
  lappend declarations "  $direction $range$port;" "  wire ${range}block_$port;"
  foreach name $names {
    set cell [string map {[ _ ] {}} $name]
    if {$direction eq "input"} {
      lappend cells "  $buffer in_$cell (.A($name), .Y(block_$name));"
    } else {
      lappend cells "  $buffer out_$cell (.A(block_$name), .Y($name));"
    }
  }
  if {[llength $bits]} {
    set block_names {}
    foreach name $names {
      lappend block_names block_$name
    }
    lappend connections "    .$port\(\{[join $block_names {, }]\}\)"
  } else {
    lappend connections "    .$port\(block_$port\)"
  }
}
file mkdir $handoff/work
set netlist $handoff/work/handoff_top${grade}_[string tolower $corner].v
set channel [open $netlist w]
puts $channel "// Top around dls_top, written by scripts/handoff_top.tcl"
puts $channel "module handoff_top ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel [join $cells "\n"]
puts $channel "  dls_top u_dls_top (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design handoff_top

# Every block pin on the net of its own top port
set block [ord::get_db_block]
set instance [$block findInst u_dls_top]
set problems {}
dict for {name direction} $lef_pins {
  set iterm [$instance findITerm $name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set expected [expr {$name in $clock_ports ? $name : "block_$name"}]
  if {$net eq "NULL"} {
    lappend problems "$name is unconnected"
  } elseif {[$net getName] ne $expected} {
    lappend problems "$name is on net [$net getName], not $expected"
  }
}
refuse $problems "block pins not wired to their top ports"

# Constraints on the top ports. The budgets name a register inside the
# block as their reference, which the top cannot see, so they count from
# the clock edge at the top port instead. Output setup slack and input hold
# slack then read lower than in the block, by about the block's own clock
# insertion delay. Driving cells, loads and the derates of inner cells are
# left out, since the top has real cells at every pin.
foreach command $commands {
  if {[regexp {^(current_design|set_driving_cell|set_load|set_timing_derate)\s} $command]} continue
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
  eval $command
}

# Block pins with an arc in the model. A pin without one must have no path
# in our own timing of the layout either (check_handoff.tcl), so that an
# input that nothing reads or an output tied to a constant passes, and a
# lost pin group does not.
set layout_paths {}
set channel [open $handoff/work/reference_[string tolower $corner].tsv]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line port kind rise fall
  if {$rise ne "none" || $fall ne "none"} {
    dict set layout_paths $port 1
  }
}
close $channel

set modelled {}
set unmodelled {}
set problems {}
dict for {name direction} $lef_pins {
  if {$name in $clock_ports} continue
  set arcs 0
  foreach edge [get_timing_edges -to [get_pins u_dls_top/$name]] {
    if {[string match u_dls_top/* [get_full_name $edge]]} {
      incr arcs
    }
  }
  if {$arcs} {
    lappend modelled $name
    continue
  }
  lappend unmodelled $name
  if {[dict exists $layout_paths $name]} {
    lappend problems "$name has no arc in the model but a path in the layout"
  }
}
refuse $problems "block pins without an arc in $lib_name.lib"

# Unconstrained endpoints. One that a path delay exception reaches (the
# reset pins) counts as constrained, as in the flow's own check, and so
# does a top output behind a block pin without an arc.
set unconstrained {}
set excepted 0
set constant 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {$name in $unmodelled} {
      incr constant
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    if {[llength [find_timing_paths -to $pin]]} {
      incr excepted
      continue
    }
    lappend unconstrained $name
  }
}
refuse $unconstrained "unconstrained endpoints in the top"

# Slack at the block pins
proc finite {slack} {
  return [expr {$slack ne "" && abs($slack) < 1e29}]
}

set worst [dict create setup {inf {}} hold {inf {}}]
set timed [dict create setup 0 hold 0]
set problems {}
foreach name $modelled {
  set pin [get_pins u_dls_top/$name]
  foreach {kind property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {[finite $slack]} {
      dict incr timed $kind
      if {$slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $name]
      }
    } elseif {$kind eq "setup" || [dict exists $budgeted $name]} {
      lappend problems "$name has no $kind path"
    }
  }
}
refuse $problems "block pins untimed in the top"
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {![finite $setup_slack] || ![finite $hold_slack]} {
  error "handoff_top: the top's worst slack is setup '$setup_slack', hold '$hold_slack'"
}

# Report, named after the SDC (dls_top_top_ss.rpt for dls_top_func.sdc)
set report $handoff/dls_top_top${grade}_[string tolower $corner].rpt
set channel [open $report w]
puts $channel "# dls_top as a macro in a top of buffers, $corner corner, written by scripts/handoff_top.tcl"
puts $channel "# Budgets of $sdc_name count from the clock edge at the top port. No top parasitics."
puts $channel [format "%-6s %10s  %-20s %s" check "slack (ps)" "at block pin" "block pins timed"]
foreach kind {setup hold} {
  lassign [dict get $worst $kind] slack name
  puts $channel [format "%-6s %10.1f  %-20s %d" $kind $slack $name [dict get $timed $kind]]
}
puts $channel [format "top worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
puts $channel "budgeted ports: [dict size $budgeted], clocks: [join $periods {, }]"
puts $channel "unconstrained endpoints: [expr {$excepted + $constant}], $excepted reached by a path delay exception, $constant behind a block pin without an arc"
puts $channel "block pins without an arc ([llength $unmodelled]): [join $unmodelled { }]"
puts $channel ""
close $channel
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

set channel [open $report]
puts -nonewline [read $channel]
close $channel
