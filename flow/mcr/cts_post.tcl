# TOP CLOCK TREE, AFTER THE TREE BUILDER
# The slices go back on the tree at the arrival their own tree asks for, the ring clock's leaves
# are split into local groups, scan hops between distant clock branches get a lock-up latch,
# registers on trunk nets move below a clock buffer of their own (clock_leaves.tcl), and then the
# common hook repairs timing as at the slice.
source flow/mcr/slice_clocks.tcl
source flow/mcr/ring_clocks.tcl
source flow/mcr/lockup.tcl
source flow/mcr/clock_leaves.tcl
source flow/common/cts_post.tcl
