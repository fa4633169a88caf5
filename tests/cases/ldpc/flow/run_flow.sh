#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_flow.sh  LDPC decoder through the stock flow to a routed start
# ------------------------------------------------------------------
#
# Usage: run_flow.sh full|Z [CLOCK_PERIOD_PS]
# full is the size of the specification, and a bare prime Z is
# synthesized alone for its cell count. With a period, the flow runs in
# a folder of its own on a copy of the SDC that differs only in that
# number, for trying candidate periods. With LDPC_SYNTH_ONLY=1 the flow
# stops after synthesis. LDPC_DIGESTS names a file of recorded digests
# of the final netlist and DEF, which a finished start must match.

set -euo pipefail

size=${1:?usage: run_flow.sh full|Z [CLOCK_PERIOD_PS]}
period=${2:-}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
case_dir=$root/tests/cases/ldpc
source "$root/tests/cases/common/flow_stages.sh"

case $size in
  full) z=11 ;;
  *)    z=$size; size=z$z; LDPC_SYNTH_ONLY=1 ;;
esac

work=$root/build/ldpc-$size
sdc=$case_dir/sdc/func.sdc
if [[ -n $period ]]; then
  work=$root/build/ldpc-$size-p$period
  mkdir -p "$work"
  sed "s/^set clock_period .*/set clock_period   $period/" "$sdc" > "$work/func.sdc"
  sdc=$work/func.sdc
fi
mkdir -p "$work"

: "${NUM_CORES:=4}"
export NUM_CORES TMPDIR=/tmp
config=$case_dir/flow/config.mk
flow=(make -f "$FLOW_HOME/Makefile" "DESIGN_CONFIG=$config"
      "LDPC_Z=$z" "LDPC_SDC=$sdc" "WORK_HOME=$work")

# Stage inputs
digest=$(rtl_digest "Z $z" "$case_dir/rtl")
stage_inputs() {
  case $1 in
    synth)     echo "$sdc $config" ;;
    floorplan) echo "$case_dir/flow/place_macros.tcl $bound_hook" ;;
    cts)       echo "$case_dir/flow/post_cts.tcl $bound_hook" ;;
    route)     echo "$bound_hook" ;;
    *)         echo "" ;;
  esac
}

# Repair effort
# As on the FFT engine, the stock repair works on the worst tenth of the
# failing endpoints, with at most 500 moves in each call
# (bound_repair.tcl). Here the floorplan's repair is bounded too,
# because on wire-load timing it took about ten seconds a move and had
# gained 140 ps in 150 moves, with 935 endpoints failing.
bound_hook=$case_dir/flow/bound_repair.tcl
export LDPC_REPAIR_ITERATIONS=500
effort=(TNS_END_PERCENT=10 LDPC_REPAIR_ITERATIONS=500 "PRE_FLOORPLAN_TCL=$bound_hook"
        "PRE_CTS_TCL=$bound_hook" "PRE_GLOBAL_ROUTE_TCL=$bound_hook")
effort_stages=(floorplan cts route)

# Synthesis maps with RVT alone. The later stages name their steps
# directly, because the stock targets would otherwise see the longer
# Liberty list and synthesize again with every flavor.
run_stage synth     ASAP7_USE_VT=RVT do-yosys-canonicalize do-yosys do-1_synth
if [[ ${LDPC_SYNTH_ONLY:-0} == 1 ]]; then
  echo "run_flow: stopped after synthesis"
  exit 0
fi
run_stage floorplan ASAP7_USE_VT="RVT LVT SLVT" "${effort[@]}" do-floorplan
run_stage place     ASAP7_USE_VT="RVT LVT SLVT" do-place
run_stage cts       ASAP7_USE_VT="RVT LVT SLVT" "${effort[@]}" do-cts
run_stage route     ASAP7_USE_VT="RVT LVT SLVT" "${effort[@]}" do-route
run_stage finish    ASAP7_USE_VT="RVT LVT SLVT" do-finish

finish_flow "ldpc $size${period:+ period $period ps}" "$work/results/asap7/ldpc_z$z/base" "${LDPC_DIGESTS:-}"
