# Configuration template for a new level of this flow, not run as it stands. Copy it to
# flow/<design>/config.mk and replace every value in angle brackets (Implementation flow, Starting
# a new block). WORK_HOME and DONT_USE_CELLS come on make's command line, because the platform's
# configuration overwrites a DONT_USE_CELLS set here.
include build/tech/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = <design>
export DESIGN_NICKNAME = $(DESIGN_NAME)
# Pinned, because repair and routing give other results on another count
export NUM_CORES = <threads>

# CONSTRAINTS
# One file for every mode: SIGNOFF_MODE selects func or shift, and the flow leaves it unset.
export SDC_FILE = flow/$(DESIGN_NAME)/$(DESIGN_NAME).sdc
export FLOW_SDC = $(SDC_FILE)
export TECH_TCL = build/tech/asap7.tcl

# RTL
# flow/common/rtl_files.tcl follows only modules named mcr_*, so another block lists its files,
# packages first.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = <rtl files>

# MACROS
# Macros with one view for every corner give the same file to both corners.
export ADDITIONAL_LEFS = <macro LEF files>
export ADDITIONAL_LIBS = <macro Liberty files, slow corner>
FAST_MACRO_LIBS = <macro Liberty files, fast corner>
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner; repair sees the slow and fast corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export LAYER_PARASITICS_FILE = flow/common/layer_rc.tcl

# CELLS
export ASAP7_USE_VT = $(TECH_VT_LIST)
export TIEHI_CELL_AND_PORT = $(TECH_TIE_HIGH)
export TIELO_CELL_AND_PORT = $(TECH_TIE_LOW)
export TAP_CELL_NAME = $(TECH_TAP)
export FILL_CELLS = $(TECH_FILL) $(TECH_DECAP)
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)

# SYNTHESIS
# The liberty-driven ABC pass maps for delay at the clock period, in place of the stock adder map
# and yosys's own ABC pass. Yosys's FSM recoding is left out, because sign-off's comparison with
# the RTL cannot match a recoded state register.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = <clock period in ps>

# FLOORPLAN
# Die and core in um. A PRE_FLOORPLAN_TCL hook may set both from the netlist instead, as
# flow/mcr_slice/outline.tcl does from the starting utilization.
export DIE_AREA = <x1 y1 x2 y2>
export CORE_AREA = <x1 y1 x2 y2>
# Places the macros by query and then sources flow/common/scan_swap.tcl
export POST_FLOORPLAN_TCL = flow/$(DESIGN_NAME)/floorplan.tcl
export PDN_TCL = flow/$(DESIGN_NAME)/pdn.tcl
export MIN_ROUTING_LAYER = $(TECH_<DESIGN>_MIN_LAYER)
export MAX_ROUTING_LAYER = $(TECH_<DESIGN>_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_<DESIGN>_MIN_CLOCK_LAYER)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/$(DESIGN_NAME)/pins.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
export PLACE_DENSITY = <placement density>
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
# A clock port, a scan input and a scan output for each chain
export SCAN_CHAINS = <clock scan_in[0] scan_out[0] ...>
# 1 keeps the flops behind one clock gate together in a chain, for a level with many gates
export SCAN_ORDER_BY_GATE = 0

# CLOCK TREE
# The tree's own repair is skipped: cts_post.tcl reads the constraints again once the tree
# exists and then repairs setup and hold.
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export POST_CTS_TCL = flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps. The setup margin at the tree and at global route is the worst loss from global
# route to the first extraction that make rc-correlation reports on a routed run of this level.
export SETUP_SLACK_MARGIN = <ps>
export HOLD_SLACK_MARGIN = 10

# ROUTING
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_post.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = flow/common/final_pre.tcl
