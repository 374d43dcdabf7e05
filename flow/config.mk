PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = marimba_htll
export DESIGN_NICKNAME = marimba_htll
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export NUM_CORES = 8

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The flow's scripts are linked into build/orfs_scripts with our own ABC mapping script
# as the speed script (flow/setup_scripts.sh gives the reason).
export SCRIPTS_DIR = $(PROJECT_ROOT)/build/orfs_scripts
HTLL_CLOCK_GATES ?= 0
ifeq ($(HTLL_CLOCK_GATES),1)
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth_clock_gates.tcl
export HTLL_GATE_MIN_FLOPS ?= 16
endif

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export CORE_UTILIZATION =
export HTLL_CORE_SIZE = 221.832 147.960
export HTLL_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_size.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export HTLL_PIN_ORDER = $(PROJECT_ROOT)/flow/pin_order.cfg
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Repair works on the worst 5% of failing endpoints. The first RTL missed by over
# 700 ps in the CRC paths, and full repair of its 1,782 failing endpoints had not
# moved the worst slack after four minutes.
export TNS_END_PERCENT = 5
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/power_pins.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/wire_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scan_enable_tree.tcl
export HTLL_SCAN_CHAINS = 16

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the SDC has been read again with the tree built.
# One strong LVT buffer for the whole tree gives about 300 ps of insertion at SS and 45 ps
# of spread over the registers, with the wires estimated on M5 (flow/wire_rc.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HTLL_FUNC_SDC = $(PROJECT_ROOT)/flow/constraints/func.sdc
export HTLL_SHIFT_SDC = $(PROJECT_ROOT)/flow/constraints/shift.sdc
# Hold is repaired at both corners together, which differs by a few ps from one
# corner at a time, and the hub times the block flat with its neighbours.
export HOLD_SLACK_MARGIN = 15
export HTLL_SETUP_ITERATIONS = 200

# Placement buffers on nets of up to 140 pins came out of routing 3% over the 0.32 ns
# slew limit at SS and 7% at FF, so every repair aims 10% below it.
export SLEW_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_pre.tcl

# ECO ON THE ROUTED DATABASE
# Hold and slew are checked again over extracted wires with the SDC read anew, as
# sign-off does. A hold margin of 10 ps covers the typical corner, which the flow
# does not load, and the difference between both corners in one session and one each.
export HTLL_ECO_HOLD_MARGIN = 10
export HTLL_ECO_SLEW_LIMIT = 320
export HTLL_ECO_SLEW_MARGIN = 5
export HTLL_ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
# Shift endpoints are not timed again in the ECO session, so each gets one cell for every
# 5 ps that it lacks, the smallest step one cell gave on the first ECO (runs/eco_first.rst).
export HTLL_ECO_CELL_PS = 5
export HTLL_ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
export HTLL_ECO_ROUTE_ITERATIONS = 20
# The rebuild of commit ec24a59 ended 26 ps short of setup on an extracted path that
# the flow had seen met at global route.
export HTLL_ECO_SETUP_MARGIN = 10

# FILL
# Decap cells placed after detailed routing can break spacing to its wires, so only fillers go in.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
