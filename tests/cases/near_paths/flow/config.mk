# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case near_paths
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = near_paths

include $(CASE_HOME)/../common/config.mk

# The SLVT cells that the netlist instantiates
export ADDITIONAL_LIBS  = $(SLVT_SEQ_LIB) $(SLVT_INVBUF_LIB) $(SLVT_SIMPLE_LIB)

# The hook also keeps the tree builder off the hand-built clock leaf
export PRE_CTS_TCL      = $(CASE_HOME)/flow/pre_cts.tcl
