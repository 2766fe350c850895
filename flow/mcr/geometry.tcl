# Every floorplan hook runs in a session of its own and sources this file for the sizes.
proc floorplan_geometry {} {
  set db [ord::get_db]
  set master [$db findMaster mcr_slice]
  if {$master eq "NULL"} {
    error "floorplan_geometry: mcr_slice is not among the loaded LEF macros"
  }
  set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set slice_width [expr {[$master getWidth] / $dbu}]
  set slice_height [expr {[$master getHeight] / $dbu}]

  # SPACING
  # The south band carries two flit lanes each way above the keep-out (1,152 wires, about 42 um
  # of M2, M4 and M6 at 75% track use) on top of the crossbar queues, hence 75 um. The north band
  # carries the broadcast to all four columns beside the north logic. At 15 um its horizontal
  # tracks overflowed, and the broadcast turned down over a slice to run along the channel
  # between the rows (run top-10).
  # place_macro moves each slice onto its pin tracks, up to 0.048 um, so the channels are drawn
  # 11.95 um wide to stay within the specification's 12 um (12.0 came out as 12.030).
  set channel 11.95
  set south_band 75.0
  set north_band 30.0
  set side_margin 17.0

  # 3:2 DIE
  # Whichever of width and height binds sets the other. The slack goes to the north band or to
  # the two side margins. Height is a whole number of rows and width a whole number of sites.
  set height [expr {$south_band + 2 * $slice_height + $channel + $north_band}]
  set width [expr {2 * $side_margin + 4 * $slice_width + 3 * $channel}]
  if {$width > 1.5 * $height} {
    set height [expr {$width / 1.5}]
  }
  set row 0.27
  set site 0.054
  set height [expr {ceil($height / $row - 1e-6) * $row}]
  set width [expr {round(1.5 * $height / $site) * $site}]
  set side_margin [expr {($width - 4 * $slice_width - 3 * $channel) / 2}]
  set north_band [expr {$height - $south_band - 2 * $slice_height - $channel}]

  # SLICE ORIGINS
  # Slice k stands in row k / 4 from the south and column k % 4 from the west, all in R0. The
  # crossbar's side selection rests on this: columns 0 and 1 lie west of the keep-out.
  set origins {}
  for {set slice 0} {$slice < 8} {incr slice} {
    set column [expr {$slice % 4}]
    set x [expr {$side_margin + $column * ($slice_width + $channel)}]
    set y [expr {$south_band + ($slice / 4) * ($slice_height + $channel)}]
    lappend origins [list $x $y]
  }

  # SENSOR KEEP-OUT
  set keepout_size 25.0
  set keepout [list [expr {($width - $keepout_size) / 2}] 0.0 [expr {($width + $keepout_size) / 2}] $keepout_size]

  return [dict create width $width height $height slice_width $slice_width slice_height $slice_height \
    channel $channel south_band $south_band north_band $north_band side_margin $side_margin \
    origins $origins keepout $keepout core_margin 1.08]
}
