# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case resize_shift
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = resize_shift

include $(CASE_HOME)/../common/config.mk

# The SLVT cells that the netlist instantiates
export ADDITIONAL_LIBS  = $(SLVT_SEQ_LIB) $(SLVT_INVBUF_LIB) $(SLVT_SIMPLE_LIB)

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 32.4 10.8
export CORE_AREA        = 2.16 2.16 30.24 8.64

# The driver's row and the long net's load are placed by hand, and held
# fixed until fill
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CASE_HOME)/flow/place_row.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_FILLCELL_TCL = $(CASE_HOME)/flow/release_row.tcl
