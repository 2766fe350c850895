# NORTH REGISTERS
# place_pre.tcl held them during global placement.
foreach inst $::north_anchors {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/common/scan_stitch.tcl
