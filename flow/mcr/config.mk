# Read by OpenROAD-flow-scripts from the project's root, with WORK_HOME and DONT_USE_CELLS on
# make's command line (see flow/top.mk).
include build/tech/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = mcr
export DESIGN_NICKNAME = mcr

export SDC_FILE = flow/mcr/mcr.sdc
export FLOW_SDC = $(SDC_FILE)
export TECH_TCL = build/tech/asap7.tcl
export MCR_DIR = flow/mcr

# HARDENED SLICE
# The slice flow writes these views, one corner per session. Synthesis sees the slice as a
# black box whose ports come from the slow Liberty view, written at build time by flow/top.mk.
export SLICE_VIEWS ?= build/views/mcr_slice
export SLICE_STUB ?= build/mcr/mcr_slice_stub.v
export SLICE_POWER ?= $(SLICE_VIEWS)/mcr_slice_power.txt
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mcr_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mcr_slice_slow.lib

# RTL
# The top's modules, found from mcr down to the slice, which only the stub stands for.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(shell tclsh flow/mcr/top_rtl.tcl rtl || echo missing-top-rtl) $(SLICE_STUB)

# CORNERS
# Synthesis maps at the slow corner; repair sees the slow and fast corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mcr_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mcr_slice_fast.lib
export LAYER_PARASITICS_FILE = flow/mcr/layer_rc.tcl

# CELLS
export ASAP7_USE_VT = $(TECH_VT_LIST)
export TIEHI_CELL_AND_PORT = $(TECH_TIE_HIGH)
export TIELO_CELL_AND_PORT = $(TECH_TIE_LOW)
export TAP_CELL_NAME = $(TECH_TAP)
export FILL_CELLS = $(TECH_FILL) $(TECH_DECAP)
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)

# SYNTHESIS
export ADDER_MAP_FILE =
# Yosys's FSM recoding is left out: it gave the copy generator's walk phase, a state register
# without reset, a new encoding that sign-off's comparison with the RTL could not match.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# The crossbar queues are flop arrays, about 9,300 bits in all.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
# die.tcl sets DIE_AREA and CORE_AREA from the slice outline in the slice LEF.
export PRE_FLOORPLAN_TCL = flow/mcr/die.tcl
export FOOTPRINT_TCL = flow/mcr/footprint.tcl
export POST_FLOORPLAN_TCL = flow/mcr/scan.tcl
export MACRO_PLACEMENT_TCL = flow/mcr/slices.tcl
export PDN_TCL = flow/mcr/pdn.tcl
export MIN_ROUTING_LAYER = $(TECH_MCR_MIN_LAYER)
export MAX_ROUTING_LAYER = $(TECH_MCR_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_MCR_MIN_CLOCK_LAYER)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# PLACEMENT
# footprint.tcl places every pin, so ORFS's own pin placement is skipped. The placer's
# congestion estimate spreads each net's box over the slices, where the top has M7 alone, so it
# never converges and only costs time; global routing judges congestion instead.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = flow/mcr/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/mcr/place_post.tcl
export SCAN_ORDER_BY_GATE = 1
export POST_DETAIL_PLACE_TCL = flow/mcr/place_repair.tcl
export SCAN_CHAINS = core_clk scan_in[16] scan_out[16] core_clk scan_in[17] scan_out[17] \
	core_clk scan_in[18] scan_out[18] core_clk scan_in[19] scan_out[19] \
	ring_clk scan_in[20] scan_out[20]

# CLOCK TREE
# The tree's own repair is skipped: cts_post.tcl reads the constraints again once the tree
# exists and then repairs setup and hold.
# The top's 64 clock gates each drive a queue entry of up to 288 flops. With the stock tree their
# registers were clocked up to 450 ps apart from the free ones (run top-5), so the tree keeps the
# same number of levels across the gates.
# The tree builder builds the top's own tree without the slices (cts_pre.tcl takes their clock
# pins off). cts_post.tcl then hangs each slice on that tree so that its registers (pin arrival
# plus the slice's own tree, SLICE_TREE_SLOW) meet the mean of the top's registers, and brings the
# clock gates' groups and the free registers towards the same mean (slice_clocks.tcl).
# The clock gates are clustered by fours within 60 um. With the tree builder's own
# 218 um, the gated trees of the east channels were clocked 80 ps after those of the west, and 395
# of 1,641 port registers lay more than 47.15 ps from their mean (probe on top-23's placement,
# before repair); with 60 um 85 did, and the mean fell from 797 to 626 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-macro_clustering_max_diameter 60 -macro_clustering_size 4 -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = flow/mcr/cts_pre.tcl
export POST_CTS_TCL = flow/mcr/cts_post.tcl
# The slice's own tree delay at the slow corner, for hanging the slices on the tree
export SLICE_TREE_SLOW = $(SLICE_VIEWS)/mcr_slice_slow.tree
export SKIP_CTS_REPAIR_TIMING = 1
# Before the tree stage's timing repair, a repair_design sees the signal wire capacitance times
# 1.5 (cts_post.tcl): routed long wires in buses and channels came out with up to twice their
# estimated capacitance (top-34's net23856: 17 fF estimated, 34.7 fF extracted), and top-37 kept
# 184 slew pins over 320 ps at SS after routing. Timing repair and every later figure keep the
# fitted values.
export MCR_CTS_REPAIR_CAP_SCALE = 1.5
# MCR_CHAIN_AVOID_SLICES = 1 keeps the hang chains' buffers off the slices (slice_clocks.tcl):
# legalisation had moved buffers laid over a slice to its edges and left hops of up to 129 um,
# slower after routing than their estimate. On top-34's placement, with the tree's arrivals read
# on the rising edge, the hops over 80 um fell from 58 to 5 and the slices stood -2.1 ps (SS) and
# -7.4 ps (FF) from the top's registers (runs top-35b to top-35d; 0 gives 58 hops, +3.4 and
# +1.4 ps). 0 lays the chains as before.
export MCR_CHAIN_AVOID_SLICES ?= 1
# The routed slice lost up to 79 ps of setup from the tree's estimate to its extraction. The top's
# worst paths are long wires, so its setup is repaired to 40 ps until the correlated layer RC
# gives a measured figure.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40
# MCR_GRT_HOLD_SLACK_MARGIN, unset, replaces HOLD_SLACK_MARGIN while the global-route stage
# repairs (grt_pre.tcl). At 25 ps, on top-41's tree, that repair found 15,921 endpoints against
# 1,929 at 10 ps on top-40, most of them crossbar queue entries fed by the slices, and was on course
# for about two hours when it was stopped at iteration 2,650 (slack +10.0 ps, TNS 0).

# Setup repair works on the worst 20% of violating endpoints. With all of them, the first run's
# repair after the tree took over 30 minutes on 1,180 endpoints of the crossbar.
export TNS_END_PERCENT = 20

# IR DROP
# flow/mcr/ir.tcl gives M8 and M9 their resistance and loads each slice with its power.
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/mcr/grt_pre.tcl
# The tree's rule stays on its root nets and goes on the nets that feed the clock gates, so that
# routing cannot move a gated branch against the free one. On top-33 it cost no overflow.
export MCR_CLOCK_NDR = 1
# M4 and M6 keep more of their tracks (grt_pre.tcl): over the slices they are blocked anyway, so
# this acts in the bands and channels only. On top-33's tree database the global route alone
# (3 threads, 30 extra iterations) ended at zero overflow after 15 iterations with it, and after
# 20 with M6 alone at 0.10; the stage on top-33 ended at 17 overflows with 0.25 (15 on M6).
# With 0.15, top-35d's tree (hang chains kept off the slices, their buffers in the channels) ended
# at 10 overflows (M4 7, M6 3) after 30 iterations, beside slice 6's west pins; with 0.10, and with
# 0.05, at zero after 10. The layers keep 90% of their tracks.
export MCR_GRT_LAYER_ADJUSTMENTS = M4 0.10 M6 0.10
# The global-route stage's repair_design keeps slews 25% under the limit (240 ps at SS), for the
# routed wire of long nets that is slower than the estimate (grt_pre.tcl; 217 pins over 320 ps
# after routing on top-34).
export MCR_GRT_SLEW_MARGIN = 25
# The stage's repair_design runs again after its timing repair, for the slew of hold buffers in
# front of far loads (grt_pre.tcl; 22 of top-37's 81 slew nets after routing were driven by a
# BUFx2). MCR_GRT_REPAIR_CAP_SCALE, the same repair with scaled layer capacitance, stays unset:
# on top-38 it was on course for an hour and a half.
export MCR_GRT_REPAIR_AFTER_TIMING = 1
# The paths that a slice launches repair hold at global route with the slices' clock-to-output
# arcs derated to 0.86 in place of 0.95 at the early corner: about 15 ps on their 170 ps at FF, for
# the up to 26 ps of hold that such paths lost from the global-route estimate to routing on top-34
# (grt_pre.tcl).
export MCR_GRT_SLICE_EARLY_DERATE = 0.86
# A guard on the passes of the stage's repair over its failing endpoints (grt_pre.tcl). Top-36's
# hold repair made one pass of 2,920 iterations over 2,922 endpoints and ended by itself, so the
# guard did not act.
export MCR_GRT_REPAIR_MAX_PASSES = 1000
# With the slice as CLASS RING during global route (grt_pre.tcl), top-16's tree database ended
# at 3,024 gcell overflows after 3 extra iterations and at 22 after 30 (the congestion probe, on 2
# threads beside detailed routing, 71 minutes). With M4 and M6 at 0.15, top-34's global route ended
# at zero overflow after 16 iterations and no later route of the stage was congested, so
# -allow_congestion, which top-34 still had, did not act and is gone: a congested end now stops
# the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose
# Repair at global route runs: the first pass skipped it and left setup -135.5 ps, hold -70.7 ps
# and 314 slew pins to sign-off (run top-20). Detailed routing runs to the router's own end.
# Antenna repair stays off: the kit's technology LEF has no antenna rules, and sign-off reports its
# antenna check as not applicable at both levels (top-34).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = flow/mcr/drt_pre.tcl

# FINISH
# The GDS takes the slice's own layout in place of its abstract.
export SLICE_GDS ?= build/flow/results/asap7/mcr_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = flow/mcr/final_pre.tcl
