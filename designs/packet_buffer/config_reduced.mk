export DESIGN_NAME = packet_buffer_reduced
BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_JSON ?= $(BLOCK_HOME)/design_reduced.json
include $(BLOCK_HOME)/config.mk

# sources
# The lists from the design file are read once here. As recursive variables they start Python at every reference,
# about 135 times for each make call of the flow, which cost some 3 minutes of the reduced flow.
SRAM_VIEWS := $(SRAM_VIEWS)
export VERILOG_FILES := $(VERILOG_FILES)

# floorplan
# At 65% utilization a square core is 42 um wide, no taller than the 256x32 SRAM. The core is made taller than wide
# so that rows of logic pass below that SRAM, which leaves channels of about 10 um in front of the two pin edges.
export CORE_ASPECT_RATIO = 1.44
export MACRO_CHANNEL = 10
# The automatic macro placer only meets the two SRAMs fixed by script, but it refuses one whose halo does not fit in
# the core, so its halo is the 2 um that rows and the grid keep around each SRAM anyway.
export MACRO_PLACE_HALO = 2 2
