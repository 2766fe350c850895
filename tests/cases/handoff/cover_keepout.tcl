lassign $argv lef layer pin

set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set size [lsearch -inline -regexp $lines {^\s*SIZE }]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
  error "cover_keepout: $lef has no SIZE line"
}

# DAMAGE
# The layer's obstruction is drawn over the whole outline again, as write_abstract_lef gives it,
# and the pin gets a second shape at the middle of the south edge, where the keep-out is centered.
set pin_line "^\\s*PIN [string map {[ \\\\[ ] \\\\]} $pin]\\s*$"
set pin_end "^\\s*END [string map {[ \\\\[ ] \\\\]} $pin]\\s*$"
set middle [expr {$width / 2.0}]
set pin_shape [format "        RECT  %.11g 0 %.11g 0.084 ;" [expr {$middle - 0.012}] [expr {$middle + 0.012}]]
set kept {}
set section ""
set obstruction_layer ""
set covered 0
set added 0
foreach line $lines {
  if {$section eq "" && [regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> obstruction_layer]} {
    if {$obstruction_layer eq $layer} {
      lappend kept $line "     RECT  0 0 $width $height ;"
      incr covered
      continue
    }
  } elseif {$section eq "obstruction" && $obstruction_layer eq $layer} {
    continue
  } elseif {$section eq "" && [regexp $pin_line $line]} {
    set section pin
  } elseif {$section eq "pin" && [regexp $pin_end $line]} {
    set section ""
  } elseif {$section eq "pin" && !$added && [regexp {^\s*LAYER\s+\S+\s*;} $line]} {
    lappend kept $line $pin_shape
    incr added
    continue
  }
  lappend kept $line
}
if {$covered != 1 || $added != 1} {
  error "cover_keepout: $lef has $covered obstructions on $layer and $added shapes of pin $pin to change, expected one each"
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "cover_keepout: $layer obstruction over the outline and a shape of $pin at x = $middle um on the south edge in $lef"
