# The netlist drop: the scheduler with eight classes an egress port, placed and routed again on the first start's
# floorplan, with its SDC, periods and flow settings.
BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_JSON ?= $(BLOCK_HOME)/design_wide.json

# floorplan from the first start: die and core here, pins and macros below
CORE_UTILIZATION :=
include $(BLOCK_HOME)/config.mk
include $(BLOCK_HOME)/held_areas.mk
export FOOTPRINT_TCL = $(BLOCK_HOME)/held_pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_HOME)/held_macros.tcl

# sources
export VERILOG_DEFINES = $(foreach define,$(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON)),-D $(define))
