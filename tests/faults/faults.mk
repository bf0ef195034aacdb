PYTHON ?= python3
FAULTS_NETLIST := build/packet_buffer_reduced/start/1_2_yosys.v

.PHONY: faults

faults:
	test -f $(FAULTS_NETLIST) || $(MAKE) -C flow start-reduced
	$(PYTHON) tests/faults/run.py
