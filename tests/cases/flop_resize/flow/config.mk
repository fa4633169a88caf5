# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case flop_resize
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = flop_resize

include $(CASE_HOME)/../common/config.mk

# The SLVT cells that the netlist instantiates
export ADDITIONAL_LIBS  = $(SLVT_SEQ_LIB) $(SLVT_INVBUF_LIB) $(SLVT_SIMPLE_LIB)

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 32.4 16.2
export CORE_AREA        = 2.16 2.16 30.24 14.04

# The registers stand in two clusters at opposite ends of the core
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CASE_HOME)/flow/place_fixed.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The hook also keeps the tree builder off the two leaf nets
export PRE_CTS_TCL      = $(CASE_HOME)/flow/pre_cts.tcl
