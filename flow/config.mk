export BICM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bicm
export DESIGN_NICKNAME = bicm

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(BICM_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export BICM_CONSTRAINTS = $(BICM_ROOT)/constraints
export SDC_FILE = $(BICM_CONSTRAINTS)/bicm_flow.sdc

# macros, with their views at both corners
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# synthesis, mapped at the slow corner where setup is judged
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695.6

# floorplan
export PRE_FLOORPLAN_TCL = $(BICM_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(BICM_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(BICM_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(BICM_ROOT)/flow/rows.tcl
export PDN_TCL = $(BICM_ROOT)/flow/pdn.tcl
export MAKE_TRACKS = $(BICM_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(BICM_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2

# wire parasitics fitted to the sign-off extraction of this design, read by
# every stage in place of the platform's
export LAYER_PARASITICS_FILE = $(BICM_ROOT)/flow/rc.tcl
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BICM_ROOT)/flow/place_plan.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(BICM_ROOT)/flow/place_connect.tcl
export PRE_RESIZE_TCL = $(BICM_ROOT)/flow/resize_pre.tcl
export POST_RESIZE_TCL = $(BICM_ROOT)/flow/resize_post.tcl

# every repair_design works to 90% of the slew limits and 80% of the
# capacitance limits, the SRAM pins' 0.595 ns among them
export SLEW_MARGIN = 10
export CAP_MARGIN = 20

# scan
export POST_FLOORPLAN_TCL = $(BICM_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(BICM_ROOT)/flow/scan_stitch.tcl

# clock tree, repair and reports
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 350
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(BICM_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(BICM_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BICM_FLOW_SDC = $(BICM_CONSTRAINTS)/bicm_flow.sdc
# Hold is repaired to 0.08 ns at the tree and at global route. At 0.06 ns the
# repair at global route left 0.054 ns (run 42), under run 37's 0.056 ns
# there, against which the gate before detailed routing holds it.
export HOLD_SLACK_MARGIN = 0.08

# Setup is repaired to 0.35 ns of slack at the tree and at global route. With
# no margin, a buf_1 chain that the placement repair built on a net of 360
# lanes left the worst path between two bands at 0.208 ns at global route
# (run 41), under the 0.302 ns of run 37.
export SETUP_SLACK_MARGIN = 0.35
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(BICM_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BICM_ROOT)/flow/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Detailed routing is capped at 15 iterations, because over the store rows
# each late iteration took about ten minutes while the marker count stalled.
# Up to two rounds of antenna repair follow it.
export DETAILED_ROUTE_END_ITERATION = 15

# finishing, with plain fill because IHP decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

