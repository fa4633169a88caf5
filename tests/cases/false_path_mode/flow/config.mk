# ------------------------------------------------------------------
# config.mk  Stock flow settings of the case false_path_mode
# ------------------------------------------------------------------

CASE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = false_path_mode

include $(CASE_HOME)/../common/config.mk
