ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BLOCK := designs/packet_buffer
PYTHON ?= python3
NUM_CORES ?= 4

include $(ROOT)/flow/judge.mk

.PHONY: start start-reduced activity activity-reduced

start:
	cd $(ROOT) && $(PYTHON) flow/stages.py --config $(BLOCK)/config.mk --design-json $(BLOCK)/design.json \
		--work build/packet_buffer/orfs --out build/packet_buffer/start --cores $(NUM_CORES) $(ORFS_SETTINGS)

start-reduced:
	cd $(ROOT) && $(PYTHON) flow/stages.py --config $(BLOCK)/config_reduced.mk --design-json $(BLOCK)/design_reduced.json \
		--work build/packet_buffer_reduced/orfs --out build/packet_buffer_reduced/start --cores $(NUM_CORES) $(ORFS_SETTINGS)

activity: start
	cd $(ROOT) && $(PYTHON) flow/activity.py --design-json $(BLOCK)/design.json --sdc $(BLOCK)/constraint.sdc \
		--netlist build/packet_buffer/start/6_final.v --out build/packet_buffer/activity --jobs $(NUM_CORES)

activity-reduced: start-reduced
	cd $(ROOT) && $(PYTHON) flow/activity.py --design-json $(BLOCK)/design_reduced.json --sdc $(BLOCK)/constraint.sdc \
		--netlist build/packet_buffer_reduced/start/6_final.v --out build/packet_buffer_reduced/activity --jobs $(NUM_CORES)
