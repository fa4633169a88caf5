# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case sync_input
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = sync_input

include $(CASE_HOME)/../common/config.mk

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 81.0 10.8
export CORE_AREA        = 2.16 2.16 78.84 8.64

# The launch register and the first stage are fixed 70 um apart
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CASE_HOME)/flow/place_fixed.tcl
