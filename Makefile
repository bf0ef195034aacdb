PYTHON ?= python3
NUM_CORES ?= $(shell nproc)
export PYTHONPATH := $(CURDIR)$(if $(PYTHONPATH),:$(PYTHONPATH))

.PHONY: test ci full tool tool-reduced tool-views tool-views-reduced judge-tool-reduced ci-flow ci-start ci-judge-start fixtures

include tests/faults/faults.mk

# the OpenROAD-side tests run on ORFS's own gcd, routed on a die that holds one bump of each supply; gcd60_dense is
# the same netlist placed again at a higher density on the same floorplan, for the replay of a change list
GCD60 := build/fixtures/gcd60/results/asap7/gcd60/base/6_final.odb
GCD60_DENSE := build/fixtures/gcd60_dense/results/asap7/gcd60_dense/base/6_final.odb

fixtures: $(GCD60) $(GCD60_DENSE)

define fixture_flow
$$(GCD60$(2)): tests/cases/$(1)/config.mk
	mkdir -p build/fixtures/$(1)
	$$(MAKE) -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CURDIR)/tests/cases/$(1)/config.mk \
		WORK_HOME=$$(CURDIR)/build/fixtures/$(1) NUM_CORES=$$(NUM_CORES) > build/fixtures/$(1)/flow.log 2>&1
endef

$(eval $(call fixture_flow,gcd60,))
$(eval $(call fixture_flow,gcd60_dense,_DENSE))

test: fixtures
	$(PYTHON) -m pytest -q tests

# the tool on a block: augmented copy as the variant "tool", streamed by the flow's own merge step
# $(1) target suffix, $(2) block name, $(3) ORFS configuration, $(4) design JSON, $(5) tool configuration
define tool_block
tool$(1):
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) start$(1) activity$(1)
	rm -rf build/$(2)/tool
	mkdir -p build/$(2)/tool
	/usr/bin/time -f "augment wall %e s" -o build/$(2)/tool/wall.txt \
		bin/jessamine -v augment designs/packet_buffer/$(5) --out build/$(2)/tool/run
	$(MAKE) NUM_CORES=$(NUM_CORES) tool-views$(1)

# database, DEF and GDS of the run in build/$(2)/tool/run
tool-views$(1):
	rm -rf build/$(2)/tool/orfs
	mkdir -p build/$(2)/tool/orfs/results build/$(2)/tool/orfs/logs build/$(2)/tool/orfs/objects build/$(2)/tool/orfs/reports
	cp build/$(2)/tool/run/augmented.odb build/$(2)/tool/6_final.odb
	printf 'read_db %s\nwrite_def %s\n' $(CURDIR)/build/$(2)/tool/6_final.odb \
		$(CURDIR)/build/$(2)/tool/orfs/results/6_final.def > build/$(2)/tool/orfs/write_def.tcl
	openroad -no_init -no_splash -exit build/$(2)/tool/orfs/write_def.tcl
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/designs/packet_buffer/$(3) \
		DESIGN_JSON=$(CURDIR)/designs/packet_buffer/$(4) WORK_HOME=$(CURDIR)/build/$(2)/tool/orfs FLOW_VARIANT=tool \
		RESULTS_DIR=$(CURDIR)/build/$(2)/tool/orfs/results LOG_DIR=$(CURDIR)/build/$(2)/tool/orfs/logs \
		OBJECTS_DIR=$(CURDIR)/build/$(2)/tool/orfs/objects REPORTS_DIR=$(CURDIR)/build/$(2)/tool/orfs/reports do-gds
	cp build/$(2)/tool/orfs/results/6_final.gds build/$(2)/tool/6_final.gds
endef

$(eval $(call tool_block,,packet_buffer,config.mk,design.json,jessamine.toml))
$(eval $(call tool_block,-reduced,packet_buffer_reduced,config_reduced.mk,design_reduced.json,jessamine_reduced.toml))

# reduced block end to end: the start is judged while the tool runs on it, then the tool's result
CI_SIGNOFF := power,ir,slack,routing,placement,grid,frozen

ci-start:
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) start-reduced activity-reduced

# the start that ci-start built, with its combined drop and scene TNS; signoff reads no feed file for it
ci-judge-start:
	signoff run signoff/packet_buffer_reduced.toml -D variant=start -j $(NUM_CORES) --only $(CI_SIGNOFF) \
		--out build/packet_buffer_reduced/judge/start
	$(MAKE) -f flow/Makefile drop-judged-start-reduced
	$(PYTHON) flow/scene_tns.py build/packet_buffer_reduced/judge/start

ci-flow: ci-start
	$(MAKE) -j 2 --output-sync=recurse serial-tool-reduced serial-ci-judge-start
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) judge-tool-reduced SIGNOFF_ONLY=$(CI_SIGNOFF)
	$(MAKE) -f flow/Makefile drop-judged-tool-reduced
	for variant in start tool; do \
		$(PYTHON) flow/agreement.py --config designs/packet_buffer/jessamine_reduced.toml \
			--database build/packet_buffer_reduced/$$variant/6_final.odb \
			--signoff build/packet_buffer_reduced/judge/$$variant --out build/packet_buffer_reduced/agree/$$variant || exit 1; \
	done
	$(PYTHON) flow/compare_runs.py build/packet_buffer_reduced/judge/start build/packet_buffer_reduced/judge/tool

# the unit tests run beside the reduced flow, and the planted faults, which need its netlist, beside the tool
ci:
	$(MAKE) -j 2 --output-sync=recurse serial-test serial-ci-start
	$(MAKE) -j 2 --output-sync=recurse serial-faults serial-ci-flow

# one branch of a parallel step, made serially: the flow's stage runner hands its targets to a make that would
# otherwise build them side by side
serial-%:
	$(MAKE) -j1 $*

# full-size runs, outside CI: every judgement is a whole signoff run with --record, which renews the variant's row of
# runs/signoff.csv. The ceiling is selection without the timing guard under the tool's other rules, with hot spots
# drawn down to half the start's worst drop. Steps run side by side where one needs nothing of the other, but whole
# signoff runs go one at a time, the tool's first, and the ECO trial (about 15 GB) after them: while a whole run's
# rtl check held two yosys sessions of about 16 GB each, 43 of the machine's 47 GB were in use.
FULL_JUDGE = $(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) SIGNOFF_RECORD=1

.PHONY: full full-flow full-drop-start full-baseline full-ceiling full-tool full-judge-tool full-judge-start \
	full-judge-baseline full-eco full-compare

full:
	$(MAKE) -j 3 full-compare

full-flow:
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) start activity

full-drop-start: full-flow
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) drop-start

full-baseline: full-drop-start
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) baseline

full-ceiling: full-flow
	$(PYTHON) flow/ceiling.py --config designs/packet_buffer/jessamine.toml --out build/packet_buffer/ceiling \
		--minutes 30 --hotspot-share 0.5

full-tool: full-flow
	$(MAKE) NUM_CORES=$(NUM_CORES) tool

# a judgement whose verdict is FAIL still writes its report; compare_runs fails the target on a missed bar or a
# missing figure
full-judge-tool: full-tool
	-$(FULL_JUDGE) judge-tool

full-judge-start: full-judge-tool
	-$(FULL_JUDGE) judge-start

full-judge-baseline: full-judge-start full-baseline
	-$(FULL_JUDGE) judge-baseline

# the trial's exit status is kept, so that the comparison still runs and the target fails at its end
full-eco: full-tool full-judge-baseline
	rm -f build/packet_buffer/eco.status
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) eco-trial; echo $$? > build/packet_buffer/eco.status

# the model against each judgement's ir check, each database with its own instance power; every step runs, and the
# target fails at its end on any that failed
full-compare: full-judge-baseline full-eco full-ceiling
	$(MAKE) -f flow/Makefile drop-judged-start drop-judged-baseline drop-judged-tool
	status=0; \
	for variant in start baseline tool; do \
		$(PYTHON) flow/agreement.py --config designs/packet_buffer/jessamine.toml \
			--database build/packet_buffer/$$variant/6_final.odb \
			--signoff build/packet_buffer/judge/$$variant --out build/packet_buffer/agree/$$variant || status=1; \
	done; \
	$(PYTHON) flow/compare_runs.py build/packet_buffer/judge/start build/packet_buffer/judge/tool \
		--drop-cut 20 --baseline build/packet_buffer/judge/baseline || status=1; \
	test "$$(cat build/packet_buffer/eco.status)" = 0 || { echo "full: the ECO trial failed (build/packet_buffer/eco)"; status=1; }; \
	exit $$status
