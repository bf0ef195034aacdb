export PLATFORM = asap7
export DESIGN_NAME ?= header_parser
export DESIGN_NICKNAME ?= $(DESIGN_NAME)

BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_JSON ?= $(BLOCK_HOME)/design.json
DESIGN_KEY = $(if $(1),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1)))

# sources
export VERILOG_FILES = $(addprefix $(abspath $(BLOCK_HOME)/../..)/,$(call DESIGN_KEY,files))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BLOCK_HOME)/constraint.sdc
export BLOCK_SDC = $(SDC_FILE)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^set parser_period \([0-9.]*\).*/\1/p' $(SDC_FILE))

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(BLOCK_HOME)/../packet_buffer/parasitics.tcl

# floorplan
export CORE_UTILIZATION ?= 65
export CORE_ASPECT_RATIO ?= 1
export CORE_MARGIN ?= 1

# placement
export PLACE_DENSITY ?= 0.70
# Slews are repaired to 90% of the Liberty limit, since routed wires add a few percent to the global-route estimate.
export SLEW_MARGIN ?= 10

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
# the packet buffer's hooks serve every block: with no SRAM the first takes no clock pin off the tree, and the
# second hangs none back on it before its repair
export PRE_CTS_TCL = $(BLOCK_HOME)/../packet_buffer/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_HOME)/../packet_buffer/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 50
export SKIP_LAST_GASP ?= 0

# final report
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(BLOCK_HOME)/../packet_buffer/final_report.tcl
