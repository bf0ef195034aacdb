export DESIGN_NAME = packet_buffer_reduced
BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_JSON ?= $(BLOCK_HOME)/design_reduced.json
include $(BLOCK_HOME)/config.mk

# The die is sized for the feed lattice, so that each supply meets at least two bumps, and not for utilisation.
undefine CORE_UTILIZATION
export DIE_AREA = 0 0 110 110
export CORE_AREA = 1.08 1.08 108.92 108.92
export PLACE_DENSITY = 0.60
