# ORFS settings for sdu, by stage
SDU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SDU_FLOW := $(SDU_ROOT)/flow

export DESIGN_NAME     = sdu
export DESIGN_NICKNAME = sdu
export PLATFORM        = asap7

# libraries
# LVT first gives the flops and clock buffers; SLVT is there for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export VERILOG_FILES     ?= $(sort $(wildcard $(SDU_ROOT)/rtl/*.sv))
export SDC_FILE          ?= $(SDU_ROOT)/constraints/func_a.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
# The twiddle and sine tables infer ROMs of up to 512 x 21 bits, which map to logic
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
# Core from the first full synthesis: cells, scan flops, taps and macros at
# 52% of the core on the placed design. The numbers are in flow/floorplan.tcl.
export CORE_AREA           ?= 2.16 2.16 518.022 88.02
export DIE_AREA            ?= 0 0 520.182 90.18
export MACRO_PLACEMENT_TCL  = $(SDU_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(SDU_FLOW)/tapcell.tcl
export PDN_TCL              = $(SDU_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL   = $(SDU_FLOW)/scan.tcl
export TNS_END_PERCENT      = 100

# placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export DONT_BUFFER_PORTS      = 0
# The clk_cfg registers are set out beside the clock mux after the rows are
# cut, held through global placement and released before legalization.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SDU_FLOW)/fence.tcl
export POST_GLOBAL_PLACE_TCL        = $(SDU_FLOW)/place_release.tcl
export POST_DETAIL_PLACE_TCL  = $(SDU_FLOW)/place.tcl

# corners
# Repair sees the slow and the fast corner, each with the macros' views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
# A BUFx16f root and BUFx12 trunk from the north middle to both ends of the
# strip, leaf clusters of 20 sinks within 40 um.
export PRE_CTS_TCL  = $(SDU_FLOW)/clock.tcl
export POST_CTS_TCL = $(SDU_FLOW)/clock_repair.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
	-distance_between_buffers 80 -sink_clustering_size 20 -sink_clustering_max_diameter 40

# repair after the tree
# clock_repair.tcl reads the SDC again once the tree is built, so the port
# budgets follow the registers' mean arrival; it needs the source's path.
export SDU_SDC                = $(SDU_ROOT)/constraints/func_a.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15
# Every repair works to 80% of the slew and capacitance limits: the
# placement and global-route estimates read low on the long AXI4-Lite nets,
# which broke 320 ps by up to 82 ps at SS after extraction (run route-2).
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# routing
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(SDU_FLOW)/route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The ECO's repairs run ahead of detailed routing (PRE_DETAIL_ROUTE_TCL in
# the Makefile), which then routes every net once.
export POST_DETAIL_ROUTE_TCL = $(SDU_FLOW)/route_check.tcl
export SKIP_REPORT_METRICS ?= 0

# final report
export PRE_FINAL_REPORT_TCL = $(SDU_FLOW)/final.tcl
