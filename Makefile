FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bicm/base
# the routed database after the ECO stage, which sign-off and the hand-off read
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bicm/eco
PLACED_ODB_STAGE ?= 3_5_place_dp
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8

.PHONY: synth floorplan place place-report check-floorplan strip-crossings cts shift-hold route final gds eco clock-figures scan-sim clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place-report: place
	openroad -no_init -exit -threads 2 flow/report_place.tcl 2>&1 | tee $(FLOW_WORK)/place_report.txt

# The tree step ends with a hold repair in SHIFT, a session of its own
# because the flow's sessions hold the FUNC8 constraints.
cts:
	$(ORFS) cts
	$(MAKE) shift-hold

shift-hold: $(FLOW_RESULTS)/4_cts_shift_hold.log

$(FLOW_RESULTS)/4_cts_shift_hold.log: $(FLOW_RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/bicm_shift.sdc
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 8 flow/shift_hold.tcl > $@.tmp 2>&1 || (tail -n 20 $@.tmp; exit 1)
	mv $@.tmp $@

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

gds: final
	$(ORFS) gds

# ECO on the routed database: CORE and CFG window, clock edges, slew and
# timing repair on the extracted parasitics, then the flow's route and
# finishing stages once more on the changed database
ECO_DIRS = $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/ihp-sg13g2/bicm/eco)

eco: gds
	mkdir -p $(ECO_DIRS)
	FLOW_RESULTS=$(FLOW_RESULTS) ECO_RESULTS=$(FINAL_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 8 flow/eco.tcl > $(FLOW_WORK)/logs/ihp-sg13g2/bicm/eco/4_2_eco.log 2>&1 \
	  || (tail -n 20 $(FLOW_WORK)/logs/ihp-sg13g2/bicm/eco/4_2_eco.log; exit 1)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/bicm_pin_order.txt $(FLOW_RESULTS)/bicm_scan_chains.txt $(FINAL_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco do-route do-finish do-gds

clock-figures:
	CLOCK_FIGURES_ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/clock_figures.tcl

PLACED_ODB ?= $(FLOW_RESULTS)/$(PLACED_ODB_STAGE).odb

strip-crossings:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -exit -threads 2 scripts/strip_crossings.tcl

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl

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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -D results=build/flow/results/ihp-sg13g2/bicm/base --out build/signoff-early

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
VIEW_SPEF ?= $(FINAL_RESULTS)/6_final.spef

.PHONY: views signoff own-checks

views: eco
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/bicm_pin_order.txt $(VIEWS)/
	cp $(VIEW_SPEF) $(VIEWS)/bicm.spef
	for mode in FUNC8 FUNC6 SHIFT; do \
	  for corner in slow typ fast; do \
	    FLOW_RESULTS=$(FINAL_RESULTS) VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_SPEF) \
	      openroad -no_init -exit -threads 2 scripts/write_views.tcl > $(VIEWS)/$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# the project's own checks on the final layout
# Every check runs, and the target fails at the end if one of them failed.
own-checks:
	status=0; \
	$(MAKE) check-floorplan PLACED_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) clock-figures || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) fourstate-sim || status=1; \
	$(MAKE) modeswitch-sim NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	exit $$status

# everything from a clean checkout to GDS, sign-off and the own checks
signoff: eco views
	signoff run $(SIGNOFF_CONFIG) -j 8
	$(MAKE) own-checks

layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_RESULTS)/6_final.gds runs/layout.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
