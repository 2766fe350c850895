# WORK_HOME and DONT_USE_CELLS come on make's command line from flow/slice.mk
include build/tech/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = mcr_slice
export DESIGN_NICKNAME = mcr_slice
# Slice run 8, signed off, was built on 4 threads, and the flow repeats a run only at its own count.
export NUM_CORES = 4

export SDC_FILE = flow/mcr_slice/mcr_slice.sdc
export FLOW_SDC = $(SDC_FILE)
export TECH_TCL = build/tech/asap7.tcl

# RTL
export SYNTH_HDL_FRONTEND = slang
# The slice's modules, found from mcr_slice down; a missing one leaves a name yosys can't read.
export VERILOG_FILES := $(shell tclsh flow/common/rtl_files.tcl rtl mcr_slice || echo missing-slice-rtl)

# MACROS
SLICE_MACROS = fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner; repair sees the slow and fast corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/common/layer_rc.tcl

# CELLS
# LVT first gives the flops and the clock tree; SLVT is held to its cap by flow/common/vt_share.tcl.
export ASAP7_USE_VT = $(TECH_VT_LIST)
export TIEHI_CELL_AND_PORT = $(TECH_TIE_HIGH)
export TIELO_CELL_AND_PORT = $(TECH_TIE_LOW)
export TAP_CELL_NAME = $(TECH_TAP)
export FILL_CELLS = $(TECH_FILL) $(TECH_DECAP)
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and yosys's own ABC pass give slow logic at this size; the
# liberty-driven ABC pass then maps the gates for delay at the clock period.
export ADDER_MAP_FILE =
# Yosys's FSM recoding is left out: it gave the copy generator's walk phase, a state register
# without reset, a new encoding that sign-off's comparison with the RTL could not match.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/mcr_slice/outline.tcl
export POST_FLOORPLAN_TCL = flow/mcr_slice/floorplan.tcl
export PDN_TCL = flow/mcr_slice/pdn.tcl
export SLICE_UTILIZATION = 53
export MIN_ROUTING_LAYER = $(TECH_MCR_SLICE_MIN_LAYER)
export MAX_ROUTING_LAYER = $(TECH_MCR_SLICE_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_MCR_SLICE_MIN_CLOCK_LAYER)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/mcr_slice/pins.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]

# CLOCK TREE
# The tree's own repair is skipped: cts_post.tcl reads the constraints again once the tree
# exists and then repairs setup and hold.
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export POST_CTS_TCL = flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps, as in the SDC. The routed and extracted slice lost up to 79 ps of setup against
# the estimate at the tree, with the platform's layer RC, so setup is repaired to 80 ps at the
# tree and at global route. Hold is repaired to 10 ps: 20 ps asked for 3,700 buffers and stopped
# at the resizer's limit (RSZ-0060); the ports get their own hold margin in the SDC.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 80

# ROUTING
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_post.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = flow/common/final_pre.tcl
