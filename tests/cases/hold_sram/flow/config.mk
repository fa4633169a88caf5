# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case hold_sram
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = hold_sram

include $(CASE_HOME)/../common/config.mk

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export DIE_AREA            = 0 0 32.4 27
export CORE_AREA           = 2.16 2.16 30.24 24.84
export MACRO_PLACEMENT_TCL = $(CASE_HOME)/flow/place_ram.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# No delay on the SRAM's branch, which would balance it against the
# late register clock
export CTS_ARGS        += -no_insertion_delay
