# Two faults in a copy of the routed slice: chain 0 loses one flop, whose successor takes the
# net of that flop's own SI, and one SI of chain 1 is left open.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# CHAIN ORDER
set chains {}
set report [open $::env(CHAINS) r]
while {[gets $report line] >= 0} {
  if {[regexp {^chain scan_in\[(\d+)\]} $line -> index]} {
    set chain $index
  } else {
    dict lappend chains $chain [string trim $line]
  }
}
close $report

proc flop {chains chain position} {
  set inst [[ord::get_db_block] findInst [lindex [dict get $chains $chain] $position]]
  if {$inst eq "NULL"} {
    error "no flop at position $position of chain $chain"
  }
  return $inst
}

# BYPASSED FLOP
set skipped [flop $chains 0 100]
set next [flop $chains 0 101]
set bypass [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $bypass
puts "chain 0 bypasses [$skipped getName]"

# OPEN SCAN INPUT
set open [flop $chains 1 500]
[$open findITerm SI] disconnect
puts "chain 1 leaves [$open getName]/SI open"

write_db $::env(BAD_DB)
