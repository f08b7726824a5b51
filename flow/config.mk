# Bullace-ACQ layout settings, read by the flow's Makefile (DESIGN_CONFIG)

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SOURCE := $(PROJECT_DIR)/flow

export DESIGN_NAME = bullace_acq
export DESIGN_NICKNAME = bullace_acq
export PLATFORM = sky130hd

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bullace_acq.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC := $(SDC_FILE)

# SRAM views, copied at run time by scripts/sram_views.py
export SRAM_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/sram
export ADDITIONAL_LEFS = $(SRAM_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Corners
STANDARD_CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STANDARD_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(STANDARD_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

export NUM_CORES = 8

include $(FLOW_SOURCE)/settings/floorplan.mk
include $(FLOW_SOURCE)/settings/place.mk
include $(FLOW_SOURCE)/settings/cts.mk
include $(FLOW_SOURCE)/settings/route.mk
