# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case clone
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = clone

include $(CASE_HOME)/../common/config.mk

# The SLVT cells that the netlist instantiates
export ADDITIONAL_LIBS  = $(SLVT_SEQ_LIB) $(SLVT_INVBUF_LIB) $(SLVT_SIMPLE_LIB)
