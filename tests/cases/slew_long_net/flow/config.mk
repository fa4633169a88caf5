# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case slew_long_net
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = slew_long_net

include $(CASE_HOME)/../common/config.mk

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 91.8 10.8
export CORE_AREA        = 2.16 2.16 89.64 8.64

# The driver and its loads are fixed 80 um apart
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CASE_HOME)/flow/place_fixed.tcl
