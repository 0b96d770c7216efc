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
export POST_DETAIL_PLACE_TCL  = $(SDU_FLOW)/place.tcl

# clock tree and routing
export PRE_CTS_TCL          = $(SDU_FLOW)/clock.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export SKIP_REPORT_METRICS ?= 0
