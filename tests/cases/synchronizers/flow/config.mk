# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case synchronizers
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = synchronizers

include $(CASE_HOME)/../common/config.mk

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 72.9 10.8
export CORE_AREA        = 2.16 2.16 70.74 8.64

# The stages of both synchronizers are fixed 60 um apart
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CASE_HOME)/flow/place_fixed.tcl
