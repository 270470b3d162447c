FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bicm/base
PLACED_ODB_STAGE ?= 3_5_place_dp
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8

.PHONY: synth floorplan place place-report check-floorplan cts route final gds eco clock-figures scan-sim clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place-report: place
	openroad -no_init -exit -threads 2 flow/report_place.tcl 2>&1 | tee $(FLOW_WORK)/place_report.txt

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds: final
	$(ORFS) gds

clock-figures:
	openroad -no_init -exit -threads 2 scripts/clock_figures.tcl

check-floorplan:
	PLACED_ODB=$(FLOW_RESULTS)/$(PLACED_ODB_STAGE).odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl

# newest netlist of the flow, final, routed or placed
SCAN_NETLIST ?= $(firstword $(shell ls -t $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/3_place.odb 2>/dev/null))
SCAN_SIM_WORK ?= $(FLOW_WORK)/scan_sim

scan-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh "$(SCAN_NETLIST)" $(SCAN_SIM_WORK)

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# model, bench and checks that CI runs
SIGNOFF_CONFIG = signoff/bicm.toml
PLACED_DB = $(FLOW_RESULTS)/3_5_place_dp.odb

.PHONY: model-test cases bench early ci

model-test:
	python3 -m pytest -q model

cases:
	python3 tests/cases/generate.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-bench

placed: place
	$(ORFS) $(PLACED_DB)

early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff-early

ci:
	python3 scripts/ci_steps.py
