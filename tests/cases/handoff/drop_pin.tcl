lassign $argv lef liberty pin

# LEF: the PIN block from its PIN line to its END line
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set inside 0
set dropped 0
foreach line $lines {
  if {[regexp "^\\s*PIN [string map {[ \\\\[ ] \\\\]} $pin]\\s*$" $line]} {
    set inside 1
    incr dropped
  }
  if {!$inside} {
    lappend kept $line
  }
  if {$inside && [regexp "^\\s*END [string map {[ \\\\[ ] \\\\]} $pin]\\s*$" $line]} {
    set inside 0
  }
}
if {$dropped != 1} {
  error "drop_pin: $lef has $dropped pins $pin"
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# LIBERTY: the pin group, counted by braces
set file [open $liberty]
set lines [split [read $file] "\n"]
close $file
set kept {}
set depth 0
set dropped 0
foreach line $lines {
  if {!$depth && [string trim $line] eq "pin(\"$pin\") \{"} {
    set depth 1
    incr dropped
    continue
  }
  if {$depth} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "drop_pin: $liberty has $dropped pin groups $pin"
}
set file [open $liberty w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "drop_pin: $pin taken out of $lef and $liberty"
