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

eco:
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/bicm/eco $(FLOW_WORK)/logs/ihp-sg13g2/bicm/eco \
	  $(FLOW_WORK)/reports/ihp-sg13g2/bicm/eco $(FLOW_WORK)/objects/ihp-sg13g2/bicm/eco
	openroad -no_init -exit -threads 8 flow/eco.tcl 2>&1 | tee $(FLOW_WORK)/logs/ihp-sg13g2/bicm/eco/6_0_eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

placed: place
	$(ORFS) $(PLACED_DB)

early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff-early

ci:
	python3 scripts/ci_steps.py

# own simulations
# NETLIST (.v or .odb) replaces the RTL of fourstate-sim and the synthesized netlist of modeswitch-sim
NETLIST ?=
SIM_WORK ?= $(CURDIR)/build/verify

.PHONY: fourstate-sim modeswitch-sim

fourstate-sim:
	scripts/fourstate_sim.sh $(SIM_WORK)/fourstate $(NETLIST)

modeswitch-sim:
	scripts/modeswitch_sim.sh $(or $(NETLIST),$(CURDIR)/build/flow/results/ihp-sg13g2/bicm/base/1_2_yosys.v) $(SIM_WORK)/modeswitch

# hand-off views: LEF, netlist, and a timing view and resolved SDC for each mode
VIEWS = $(CURDIR)/build/views
VIEW_SPEF ?= $(FLOW_RESULTS)/6_final.spef

.PHONY: views signoff own-checks

views: final
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/bicm_pin_order.txt $(VIEWS)/
	cp $(VIEW_SPEF) $(VIEWS)/bicm.spef
	for mode in FUNC8 FUNC6 SHIFT; do \
	  for corner in slow typ fast; do \
	    FLOW_RESULTS=$(FLOW_RESULTS) VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_SPEF) \
	      openroad -no_init -exit -threads 2 scripts/write_views.tcl > $(VIEWS)/$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# the project's own checks on the final layout
own-checks:
	$(MAKE) check-floorplan PLACED_ODB_STAGE=6_final
	$(MAKE) clock-figures
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) fourstate-sim
	$(MAKE) modeswitch-sim NETLIST=$(FLOW_RESULTS)/6_final.v

# everything from a clean checkout to GDS, sign-off and the own checks
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) -j 8
	$(MAKE) own-checks

layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.gds runs/layout.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
