export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = rfc_top
export DESIGN_NICKNAME = rfc_top
export PLATFORM = asap7
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/flow.sdc
export RFC_SDC = $(SDC_FILE)

# Both pixel and tag banks have a typical view only, read at both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT first gives the flops and clock buffers; SLVT is kept for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 938

# Plain flops must map to DFFHQN, which has an SDFH twin for the scan swap.
# flow.mk passes this list on the command line.
export RFC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# Core area is (synthesized cell area + macro area) / 0.52, 1.6 times taller than wide.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

export RFC_M7_BANDS = 4
export RFC_SCAN_KEEP_OFF = u_scan_ctrl.*

# MACROS
# Column A starts at 40% of the core width, which leaves the west strip for
# lookup, reorder buffer and output FIFO, and the spine for capture, crossbar
# and fill data. Rows stop 1.08 um from every macro edge.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export RFC_WEST_FRACTION = 0.40
export RFC_TAG_INSET = 10.8
export RFC_MACRO_GAP = 3.24
export RFC_KEEP_OUT = 1.08
export RFC_HOLD_BUFFERS = 5
export RFC_HOLD_BUFFER = $(HOLD_BUF_CELL)
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = $(RFC_KEEP_OUT)
export MACRO_ROWS_HALO_Y = $(RFC_KEEP_OUT)

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bumps.tcl

# PLACEMENT
# Chains are stitched by location after the first global placement, so the
# second one places the scan wiring too.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ROUTING
# Run trial-route took 1:50 in detailed routing, with 21,109 violations after
# the first pass. Global routing keeps more of M2 and M3 free for pin access.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_layers.tcl

# CLOCK TREE
# One tree over both roots: the tree builder balances the latency below the
# group and functional gates of each root, and cts_repair.tcl the two roots.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export RFC_ROOT_SKEW = 5

# Port delays follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Run second-pass broke the 320 ps slew limit by up to 58 ps (18%) on two
# buffered nets of 76 and 142 loads, whose routed wires were longer than
# placement's estimate. Buffering repairs to a quarter below the limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# REPORTS
# scan_mode selects the clock ahead of the port delays' reference pins, and
# the stock report_checks between registers did not finish after that.
export SKIP_REPORT_METRICS = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
