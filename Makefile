ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif
ifndef PDK_ROOT
$(error PDK_ROOT must name the folder of the process kits)
endif
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bicm/base
# the routed database after the ECO stage, which sign-off and the hand-off read
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bicm/eco
PLACED_ODB_STAGE ?= 3_5_place_dp
# The antenna ECO (flow/eco_route.tcl, flow/fix.tcl, flow/diodes.tcl): a
# diode at each SRAM input that the router's ratio, with the SRAM's own
# input wire added, takes over the limit, antenna repair to 90% of the ratio
# and a buffer at register pins under the hold margin. 0 leaves it out.
export BICM_ANTENNA_ECO ?= 1
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8

.PHONY: antenna-check check-antenna-case synth floorplan place place-report check-floorplan strip-crossings cts shift-hold route route-gate final gds eco eco-fix clock-figures check-clock-figures-case check-clock-crossings-case check-scan-tail-case scan-sim clean-flow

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

# Detailed routing starts only when the global route passes its gate.
route: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(MAKE) route-gate
	$(ORFS) route

# Gate before detailed routing, on the global route's own parasitics: the
# clock figures with margin for the extraction, the clock crossings, and
# setup and hold overall and between bands against run 37's global route
# (FUNC8, scripts/route_gate.tcl on that database). The hold repair at global
# route brings every path to its 0.06 ns margin, so the worst hold between
# bands is held to run 37's overall hold, not to its 0.117 ns between bands.
ROUTE_GATE_WORK ?= $(FLOW_WORK)/route_gate
ROUTE_GATE_REFERENCE = setup_overall 0.114 setup_between_bands 0.302 hold_overall 0.056 hold_between_bands 0.056

route-gate:
	mkdir -p $(ROUTE_GATE_WORK)
	status=0; \
	CLOCK_FIGURES_ODB=$(FLOW_RESULTS)/5_1_grt.odb CLOCK_FIGURES_SPEF=$(FLOW_RESULTS)/5_1_grt_CORNER.spef \
	  CLOCK_FIGURES_GATE=1 CLOCK_FIGURES_WORK=$(ROUTE_GATE_WORK)/clock CLOCK_FIGURES_RUN="global route" \
	  CLOCK_FIGURES_SUMMARY=$(ROUTE_GATE_WORK)/clock_figures.txt \
	  openroad -no_init -exit -threads 2 scripts/clock_figures.tcl || status=1; \
	ROUTE_GATE_ODB=$(FLOW_RESULTS)/5_1_grt.odb ROUTE_GATE_SPEF=$(FLOW_RESULTS)/5_1_grt_CORNER.spef \
	  ROUTE_GATE_WORK=$(ROUTE_GATE_WORK) ROUTE_GATE_REFERENCE="$(ROUTE_GATE_REFERENCE)" \
	  ROUTE_GATE_CROSSINGS=$(FLOW_WORK)/reports/ihp-sg13g2/bicm/base/grt_crossings.rpt \
	  openroad -no_init -exit -threads 2 scripts/route_gate.tcl || status=1; \
	exit $$status

final: route
	$(ORFS) finish

gds: final
	$(ORFS) gds

# ECO on the routed database: CORE and CFG window, clock edges, slew and
# timing repair on the extracted parasitics, a detailed route of the changed
# nets around the kept routing, a buffer beside each input pin that is still
# over its limit on sign-off's extraction, then the flow's final report and GDS
ECO_DIRS = $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/ihp-sg13g2/bicm/eco)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/bicm/eco
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/bicm/eco

eco: gds
	rm -rf $(ECO_DIRS)
	mkdir -p $(ECO_DIRS)
	for step in eco eco_route; do \
	  FLOW_RESULTS=$(FLOW_RESULTS) ECO_RESULTS=$(FINAL_RESULTS) ECO_REPORTS=$(ECO_REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 8 flow/$$step.tcl > $(ECO_LOGS)/5_$$step.log 2>&1 \
	    || (tail -n 20 $(ECO_LOGS)/5_$$step.log; exit 1) || exit 1; \
	done
	$(MAKE) eco-fix
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/bicm_pin_order.txt $(FLOW_RESULTS)/bicm_scan_chains.txt $(FINAL_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The fix stage starts from the routed ECO database, which it keeps as the
# reference for cells that must not move. It runs again from its own result
# while a pin is left over a limit or under the hold margin, up to
# FIX_PASSES passes in all: its route can take a pin that was at its limit
# over it (run 62: u_store[3] A_DIN[61] after the first pass). Each pass
# keeps its log and its lists of pins before and after.
FIX_PASSES ?= 3

eco-fix:
	for pass in $$(seq 1 $(FIX_PASSES)); do \
	  cp $(FINAL_RESULTS)/6_1_fill.odb $(FINAL_RESULTS)/5_fix_start.odb; \
	  rm -f $(ECO_REPORTS)/5_fix_after.txt; \
	  FIX_RESULTS=$(FINAL_RESULTS) FIX_REPORTS=$(ECO_REPORTS) FIX_START=$(FINAL_RESULTS)/5_fix_start.odb \
	    FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) openroad -no_init -exit -threads 8 flow/fix.tcl > $(ECO_LOGS)/5_fix_$$pass.log 2>&1 \
	    || (tail -n 20 $(ECO_LOGS)/5_fix_$$pass.log; exit 1) || exit 1; \
	  cp $(ECO_REPORTS)/5_fix_before.txt $(ECO_REPORTS)/5_fix_before_pass$$pass.txt; \
	  if [ ! -s $(ECO_REPORTS)/5_fix_after.txt ]; then break; fi; \
	  cp $(ECO_REPORTS)/5_fix_after.txt $(ECO_REPORTS)/5_fix_after_pass$$pass.txt; \
	done

# RUN names the run in the summary's title, as in the run record.
RUN ?= $(shell git rev-parse --short HEAD 2>/dev/null)

clock-figures:
	CLOCK_FIGURES_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_FIGURES_RUN="$(RUN)" \
	  openroad -no_init -exit -threads 2 scripts/clock_figures.tcl

# The clock figures must fail on a copy of the final database with a cut tree.
CLOCK_CASE_WORK ?= $(FLOW_WORK)/clock_figures_case

check-clock-figures-case:
	mkdir -p $(CLOCK_CASE_WORK)
	GOOD_ODB=$(FINAL_RESULTS)/6_final.odb BAD_ODB=$(CLOCK_CASE_WORK)/cut_tree.odb \
	  openroad -no_init -exit -threads 2 tests/cases/clock_figures/cut_tree.tcl > $(CLOCK_CASE_WORK)/cut_tree.log 2>&1
	CLOCK_FIGURES_ODB=$(CLOCK_CASE_WORK)/cut_tree.odb CLOCK_FIGURES_WORK=$(CLOCK_CASE_WORK) CLOCK_FIGURES_ESTIMATE=1 \
	  CLOCK_FIGURES_MODE=FUNC8 CLOCK_FIGURES_CORNER=slow openroad -no_init -exit -threads 2 scripts/clock_figures.tcl \
	  > $(CLOCK_CASE_WORK)/func8_slow.log 2>&1 || true
	@if grep -q "FAIL" $(CLOCK_CASE_WORK)/func8_slow.log; then \
	  echo "tests/cases/clock_figures/cut_tree.tcl fails as it must:"; grep FAIL $(CLOCK_CASE_WORK)/func8_slow.log | head -n 3; \
	else \
	  echo "tests/cases/clock_figures/cut_tree.tcl passed, but must fail"; exit 1; \
	fi

# The crossing check must fail on a copy of the final database with a north
# register hung on a leaf of the channel band.
CROSSING_CASE_WORK ?= $(FLOW_WORK)/clock_crossings_case

check-clock-crossings-case:
	mkdir -p $(CROSSING_CASE_WORK)
	GOOD_ODB=$(FINAL_RESULTS)/6_final.odb CASE_REPORT=$(CROSSING_CASE_WORK)/crossings.rpt \
	  openroad -no_init -exit -threads 1 tests/cases/clock_crossings/cross_row.tcl > $(CROSSING_CASE_WORK)/cross_row.log 2>&1 || true
	@if grep -q "bicm crossings: 1 clock nets cross a store row or macro" $(CROSSING_CASE_WORK)/cross_row.log; then \
	  echo "tests/cases/clock_crossings/cross_row.tcl fails as it must:"; grep "^other" $(CROSSING_CASE_WORK)/crossings.rpt; \
	else \
	  echo "tests/cases/clock_crossings/cross_row.tcl did not fail on the crossing"; tail -n 5 $(CROSSING_CASE_WORK)/cross_row.log; exit 1; \
	fi

# The stitch must stop on a database whose chain tail register is missing.
SCAN_TAIL_ODB ?= $(FLOW_RESULTS)/3_2_place_iop.odb
SCAN_TAIL_WORK ?= $(FLOW_WORK)/scan_tail_case

check-scan-tail-case:
	@test -f $(SCAN_TAIL_ODB) || (echo "check-scan-tail-case: FAIL, no database $(SCAN_TAIL_ODB)"; exit 1)
	mkdir -p $(SCAN_TAIL_WORK)
	rm -f $(SCAN_TAIL_WORK)/bicm_scan_chains.txt
	SCAN_TAIL_ODB=$(SCAN_TAIL_ODB) RESULTS_DIR=$(SCAN_TAIL_WORK) \
	  openroad -no_init -exit -threads 1 tests/cases/scan_tail/missing_tail.tcl > $(SCAN_TAIL_WORK)/missing_tail.log 2>&1 || true
	@if grep -q "scan stitch: tail register u_bb_rx.port_data\[27\] is missing" $(SCAN_TAIL_WORK)/missing_tail.log \
	    && test ! -f $(SCAN_TAIL_WORK)/bicm_scan_chains.txt; then \
	  echo "tests/cases/scan_tail/missing_tail.tcl fails as it must:"; grep "scan stitch: tail" $(SCAN_TAIL_WORK)/missing_tail.log; \
	else \
	  echo "tests/cases/scan_tail/missing_tail.tcl did not stop on the missing tail"; tail -n 5 $(SCAN_TAIL_WORK)/missing_tail.log; exit 1; \
	fi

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

# hand-off views: layout, abstract, netlist, parasitics and pin order, then a
# resolved SDC and a timing model for each mode and corner. The models state
# every arc against a clock port, the CELL clock against the selected sample
# clock and the CFG clock against core_clk on the edges where the divider
# rises, so the chip times the register interface over two core_clk periods.
# The tree step only supplies the core_clk insertion delay to the model.
VIEWS ?= $(CURDIR)/build/views
VIEW_WORK ?= $(VIEWS)-work
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) FINAL_RESULTS=$(FINAL_RESULTS) VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK)
VIEW_MODES = FUNC8 FUNC6 SHIFT
VIEW_CORNERS = slow typ fast

.PHONY: views check-views check-views-cases eco-nets check-eco-nets-case signoff own-checks check-fourstate-case layout-picture

# The final database is a prerequisite without a rule here, so that a present
# database is taken as it is and a missing one stops make instead of starting
# the flow. `make eco` builds it.
views: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/bicm.gds
	$(VIEW_ENV) VIEW_STEP=layout VIEW_CORNER=slow openroad -no_init -exit -threads 2 scripts/write_views.tcl \
	  > $(VIEW_WORK)/layout.log 2>&1 || (tail -n 20 $(VIEW_WORK)/layout.log; exit 1)
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    for step in constraints tree model; do \
	      $(VIEW_ENV) VIEW_STEP=$$step VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	        openroad -no_init -exit -threads 2 scripts/write_views.tcl > $(VIEW_WORK)/$$mode.$$corner.$$step.log 2>&1 \
	        || (tail -n 20 $(VIEW_WORK)/$$mode.$$corner.$$step.log; exit 1) || exit 1; \
	    done; \
	  done; \
	done

check-views:
	$(VIEW_ENV) CHECK_VIEWS_CASE=$(CHECK_VIEWS_CASE) openroad -no_init -exit -threads 1 scripts/check_views.tcl

check-views-cases:
	for case in tests/cases/views/*/; do \
	  if $(MAKE) --no-print-directory check-views CHECK_VIEWS_CASE=$$case > $(VIEW_WORK)/case_$$(basename $$case).log 2>&1; then \
	    echo "$$case passed, but must fail"; exit 1; \
	  else \
	    echo "$$case fails as it must:"; grep FAIL $(VIEW_WORK)/case_$$(basename $$case).log | head -n 3; \
	  fi; \
	done

# slew and load on the nets of the cells that the ECO added, at every corner
# on sign-off's extraction, against the library's and sign-off's limits
ECO_NETS_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_NETS_ENV = ECO_NETS_ODB=$(FINAL_RESULTS)/6_final.odb ECO_NETS_BASE=$(ECO_NETS_BASE_ODB)

eco-nets:
	$(ECO_NETS_ENV) openroad -no_init -exit -threads 2 scripts/eco_nets.tcl

# The report must fail with a slew limit of 1 ps, checked at the slow corner.
ECO_NETS_CASE_WORK ?= $(FLOW_WORK)/eco_nets_case

check-eco-nets-case:
	mkdir -p $(ECO_NETS_CASE_WORK)
	@if $(ECO_NETS_ENV) ECO_NETS_WORK=$(ECO_NETS_CASE_WORK) ECO_NETS_CORNERS=slow ECO_NETS_MAX_SLEW=0.001 \
	    openroad -no_init -exit -threads 2 scripts/eco_nets.tcl > $(ECO_NETS_CASE_WORK)/max_slew.log 2>&1; then \
	  echo "scripts/eco_nets.tcl passed with a slew limit of 1 ps, but must fail"; exit 1; \
	elif grep -q "^eco_nets slow net_slew .* FAIL" $(ECO_NETS_CASE_WORK)/max_slew.log; then \
	  echo "scripts/eco_nets.tcl fails as it must:"; grep FAIL $(ECO_NETS_CASE_WORK)/max_slew.log | head -n 3; \
	else \
	  echo "scripts/eco_nets.tcl failed, but not on the slew limit"; tail -n 5 $(ECO_NETS_CASE_WORK)/max_slew.log; exit 1; \
	fi

# the project's own checks on the final layout
# Every check runs, and the target fails at the end if one of them failed.
own-checks:
	status=0; \
	$(MAKE) check-floorplan PLACED_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) clock-figures || status=1; \
	$(MAKE) check-clock-figures-case || status=1; \
	$(MAKE) check-clock-crossings-case || status=1; \
	$(MAKE) check-scan-tail-case || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) fourstate-sim || status=1; \
	$(MAKE) fourstate-sim NETLIST=$(FINAL_RESULTS)/6_final.v SIM_WORK=$(SIM_WORK)/netlist || status=1; \
	$(MAKE) modeswitch-sim NETLIST=$(FINAL_RESULTS)/6_final.v || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) eco-nets || status=1; \
	$(MAKE) check-eco-nets-case || status=1; \
	$(MAKE) check-fourstate-case || status=1; \
	$(MAKE) antenna-check || status=1; \
	$(MAKE) check-antenna-case || status=1; \
	exit $$status

# everything from a clean checkout: the layout, its ECO stage, the views,
# sign-off with the record, and the own checks
signoff: eco views
	signoff run $(SIGNOFF_CONFIG) -j 14 --record
	$(MAKE) own-checks

layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_RESULTS)/6_final.gds runs/layout.png $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# The four-state simulation must fail on the RTL with the late flag left out
# of its reset.
FOURSTATE_CASE_WORK ?= $(SIM_WORK)/fourstate_case

check-fourstate-case:
	rm -rf $(FOURSTATE_CASE_WORK)
	mkdir -p $(FOURSTATE_CASE_WORK)
	cp -r rtl $(FOURSTATE_CASE_WORK)/
	patch -d $(FOURSTATE_CASE_WORK) -p1 --quiet < tests/cases/fourstate/late_no_reset.patch
	@if RTL_DIR=$(FOURSTATE_CASE_WORK)/rtl scripts/fourstate_sim.sh $(FOURSTATE_CASE_WORK)/sim > $(FOURSTATE_CASE_WORK)/late_no_reset.log 2>&1; then \
	  echo "tests/cases/fourstate/late_no_reset.patch passed, but must fail"; exit 1; \
	elif grep -q "fourstate: FAIL, late_a or late_b not known 0 after reset" $(FOURSTATE_CASE_WORK)/late_no_reset.log; then \
	  echo "tests/cases/fourstate/late_no_reset.patch fails as it must:"; grep "fourstate: \(STATUS\|FAIL\)" $(FOURSTATE_CASE_WORK)/late_no_reset.log; \
	else \
	  echo "tests/cases/fourstate/late_no_reset.patch failed, but not on the late flags"; tail -n 5 $(FOURSTATE_CASE_WORK)/late_no_reset.log; exit 1; \
	fi

# one path in full on a sign-off run's layout and extraction
PATH_CONFIG ?= bicm
PATH_DELAY ?= max
PATH_CORNER ?= slow
PATH_MODE ?= FUNC8
PATH_TO ?=

.PHONY: path-compare
path-compare:
	PATH_RUN=$(CURDIR)/build/signoff/$(PATH_CONFIG) PATH_TO='$(PATH_TO)' PATH_DELAY=$(PATH_DELAY) PATH_CORNER=$(PATH_CORNER) \
	  PATH_MODE=$(PATH_MODE) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/path_compare.tcl

# Antenna ratios on the final GDS with the metal and gates inside the SRAMs,
# by the kit's antenna deck with a driver or diode counted only from the
# metal that joins it (scripts/antenna_deck.sh writes that copy of the deck
# into the build folder). Any marker fails. On run 65's GDS it took 16
# minutes on one thread.
ANTENNA_WORK ?= $(FLOW_WORK)/antenna
ANTENNA_GDS ?= $(FINAL_RESULTS)/6_final.gds
ANTENNA_TOP ?= bicm

antenna-check:
	rm -rf $(ANTENNA_WORK)
	mkdir -p $(ANTENNA_WORK)
	scripts/antenna_deck.sh $(ANTENNA_WORK)/antenna.drc
	klayout -b -r $(ANTENNA_WORK)/antenna.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_WORK))/antenna.lyrdb > $(ANTENNA_WORK)/antenna.log 2>&1 \
	  || (tail -n 20 $(ANTENNA_WORK)/antenna.log; exit 1)
	if grep -q "ERROR" $(ANTENNA_WORK)/antenna.log; then grep "ERROR" $(ANTENNA_WORK)/antenna.log; exit 1; fi
	python3 scripts/antenna_check.py $(ANTENNA_WORK)/antenna.lyrdb $(ANTENNA_WORK)/antenna.txt

# The antenna check must fail on a gate with 100 um2 of Metal4 and no diode,
# and pass on the same gate with a diode on its Metal1
# (tests/cases/antenna/make_case.py writes both layouts).
ANTENNA_CASE_WORK ?= $(FLOW_WORK)/antenna_case

check-antenna-case:
	rm -rf $(ANTENNA_CASE_WORK)
	python3 tests/cases/antenna/make_case.py $(ANTENNA_CASE_WORK)
	if $(MAKE) antenna-check ANTENNA_GDS=$(ANTENNA_CASE_WORK)/no_diode.gds ANTENNA_TOP=antenna_case \
	  ANTENNA_WORK=$(ANTENNA_CASE_WORK)/no_diode; then \
	  echo "antenna case: FAIL, the check passed a gate with no diode"; exit 1; fi
	@echo "tests/cases/antenna no_diode.gds fails as it must"
	$(MAKE) antenna-check ANTENNA_GDS=$(ANTENNA_CASE_WORK)/diode.gds ANTENNA_TOP=antenna_case \
	  ANTENNA_WORK=$(ANTENNA_CASE_WORK)/diode
