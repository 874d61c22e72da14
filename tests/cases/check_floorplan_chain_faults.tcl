# Stitched design with four scan chain faults, which check_floorplan must
# refuse: a core flop of chain 0 and a fabric flop of chain 15 trade places,
# a synchronizer's first stage is moved to the end of its chain, the scan
# input of flop 300 of chain 9 is left open, and flop 200 of chain 3 loses
# its clock. Reads FAULT_SOURCE and its chain files (FAULT_CHAINS, the path
# up to _N.txt) and writes FAULT_OUTPUT.

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

proc chain_flops {chain} {
  set flops {}
  set file [open $::env(FAULT_CHAINS)_$chain.txt]
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    set name [string map {[ \\[ ] \\]} [lindex [split $line] 1]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain: $name not found"
    }
    lappend flops $inst
  }
  close $file
  return $flops
}

proc swap_scan_inputs {first second} {
  set first_net [[$first findITerm SI] getNet]
  set second_net [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_net
  [$second findITerm SI] connect $first_net
}

# Flops 100 of chains 0 and 15 trade places, and so do their successors
set core [chain_flops 0]
set fabric [chain_flops 15]
swap_scan_inputs [lindex $core 100] [lindex $fabric 100]
swap_scan_inputs [lindex $core 101] [lindex $fabric 101]
puts "fault: [[lindex $core 100] getName] and [[lindex $fabric 100] getName] trade places"

# The first synchronizer first stage found inside chains 1 to 8 leaves its
# place and ends its chain
set moved 0
for {set chain 1} {$chain < 9 && !$moved} {incr chain} {
  set flops [chain_flops $chain]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set stage [lindex $flops $index]
    if {![string match *_sync.stage1* [$stage getName]]} continue
    set next [lindex $flops [expr {$index + 1}]]
    set before [[$stage findITerm SI] getNet]
    [$stage findITerm SI] disconnect
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $before
    set out_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
    set tail [$out_pin getNet]
    $out_pin disconnect
    [$stage findITerm SI] connect $tail
    $out_pin connect [[$stage findITerm QN] getNet]
    puts "fault: [$stage getName] ends chain $chain"
    set moved 1
    break
  }
}
if {!$moved} {
  error "no synchronizer first stage inside chains 1 to 8"
}

set open_flop [lindex [chain_flops 9] 300]
[$open_flop findITerm SI] disconnect
puts "fault: [$open_flop getName] has no scan input"

set unclocked [lindex [chain_flops 3] 200]
[$unclocked findITerm CLK] disconnect
puts "fault: [$unclocked getName] has no clock"

write_db $::env(FAULT_OUTPUT)
