# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case fallback
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = fallback

include $(CASE_HOME)/../common/config.mk

# The SLVT registers that the netlist instantiates
export ADDITIONAL_LIBS  = $(SLVT_SEQ_LIB)

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 75.6 10.8
export CORE_AREA        = 2.16 2.16 73.44 8.64

# The far registers are fixed 60 um apart
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CASE_HOME)/flow/place_fixed.tcl
