# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case generated_clock_mux
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = generated_clock_mux

include $(CASE_HOME)/../common/config.mk
