# ------------------------------------------------------------------
# config.mk  Stock flow settings shared by the small cases
# ------------------------------------------------------------------

# A case's own config.mk sets CASE_HOME and DESIGN_NAME, includes this
# file and then sets what differs. Hooks source the shared Tcl from
# CASE_COMMON.
export CASE_COMMON     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NICKNAME  = $(DESIGN_NAME)
export PLATFORM         = asap7

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export VERILOG_FILES    = $(CASE_HOME)/rtl/$(DESIGN_NAME).v
export SDC_FILE         = $(CASE_HOME)/flow/flow.sdc
export POST_SYNTH_TCL   = $(CASE_HOME)/flow/keep_cells.tcl

# The flow times the slow corner with RVT Liberty alone, which keeps
# each step short. The LVT and SLVT LEF still go into the database, so
# that the tool can swap to them.
export CORNER           = WC
export ASAP7_USE_VT     = RVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# SLVT Liberty at SS, which a case names in ADDITIONAL_LIBS for the
# SLVT cells that its netlist instantiates
SLVT_SEQ_LIB            = $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
SLVT_INVBUF_LIB         = $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
SLVT_SIMPLE_LIB         = $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export DIE_AREA         = 0 0 16.2 16.2
export CORE_AREA        = 2.16 2.16 14.04 14.04

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY      = 0.65

# Fill of every flavour, since each needs fillers of its own implant
export FILL_CELLS         = $(foreach vt,R L SL,$(addsuffix $(vt),$(FILL_CELLS_T)))
export GPL_TIMING_DRIVEN  = 0
export DONT_BUFFER_PORTS  = 1

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Timing repair is left off, so that the violation of the case reaches
# the routed start. Electrical repair stays on, except on the nets that
# a case keeps dont-touch.
export REMOVE_ABC_BUFFERS      = 1
export SKIP_CTS_REPAIR_TIMING  = 1
export SKIP_INCREMENTAL_REPAIR = 1

# The tree builder stops on dont-touch cells, so the marks that kept
# the instantiated cells are cleared ahead of it.
export PRE_CTS_TCL             = $(CASE_COMMON)/release_cells.tcl

# No dummy loads, whose open outputs no SPEF can annotate
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# ------------------------------------------------------------------
# Routing and reports
# ------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
