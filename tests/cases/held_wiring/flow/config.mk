# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case held_wiring
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = held_wiring

include $(CASE_HOME)/../common/config.mk

# No cell is instantiated by hand, so no dont-touch mark is set or
# cleared
export POST_SYNTH_TCL   =
export PRE_CTS_TCL      =

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export DIE_AREA            = 0 0 37.8 18.9
export CORE_AREA           = 2.16 2.16 35.64 16.74
export MACRO_PLACEMENT_TCL = $(CASE_HOME)/flow/place_ram.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
