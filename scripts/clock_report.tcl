# Insertion delay and skew of each clock at one corner of the final layout,
# from an ideal edge at the clock port, as the Liberty views count it

source scripts/handoff_corner.tcl
set handoff $::env(HANDOFF)

read_sdc $handoff/work/dls_top_views.sdc
read_spef $handoff/dls_top.spef

# The late arrival is the insertion delay. The early one is shorter
# because the cells' input capacitance has a range, of which early timing
# takes the low end.
set lines [list "# Clock arrival at the sinks, $corner corner, ps from an ideal edge at the clock port"]
lappend lines [format "%-9s %-9s %-6s %6s %8s %8s %8s %8s" clock sinks timing count min mean max spread]

foreach clock [all_clocks] {
  set sinks [all_registers -rise_clock $clock -clock_pins]
  if {[llength $sinks] != [llength [all_registers -clock $clock -clock_pins]]} {
    error "clock_report: [get_name $clock] has sinks on its falling edge"
  }
  set groups {}
  foreach pin $sinks {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set group [expr {[$master isBlock] ? "sram" : "registers"}]
    dict lappend groups "$group late" [get_property $pin arrival_max_rise]
    dict lappend groups "$group early" [get_property $pin arrival_min_rise]
  }
  if {![dict exists $groups "registers late"]} {
    error "clock_report: [get_name $clock] reaches no register"
  }
  foreach key [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $key]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-9s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] {*}$key \
                     [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }
}

set report [open $handoff/dls_top_clocks_[string tolower $corner].rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
