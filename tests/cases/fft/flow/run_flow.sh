#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_flow.sh  FFT engine through the stock flow to a routed start
# ------------------------------------------------------------------
#
# Usage: run_flow.sh full|reduced|ci [CORE_PERIOD_PS]
# With a period, the flow runs in a folder of its own on a copy of the
# SDC that differs only in that number, for trying candidate periods.
# With FFT_SYNTH_ONLY=1 the flow stops after synthesis.
# FFT_ROUNDING=half_up|even sets the butterfly's rounding, and the even
# rounding builds in a folder of its own. FFT_DIGESTS names a file of
# recorded digests of the final netlist and DEF, which a finished start
# must match.

set -euo pipefail

size=${1:?usage: run_flow.sh full|reduced|ci [CORE_PERIOD_PS]}
period=${2:-}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
case_dir=$root/tests/cases/fft
source "$root/tests/cases/common/flow_stages.sh"

rounding=${FFT_ROUNDING:?set FFT_ROUNDING to half_up or even}
case $rounding in
  half_up) round_even=0; suffix= ;;
  even)    round_even=1; suffix=-even ;;
  *) echo "run_flow: FFT_ROUNDING must be half_up or even, not $rounding" >&2; exit 2 ;;
esac

work=$root/build/fft-$size$suffix
sdc=$case_dir/sdc/flow.sdc
if [[ -n $period ]]; then
  work=$root/build/fft-$size$suffix-p$period
  mkdir -p "$work"
  sed "s/^set core_period .*/set core_period    $period/" "$sdc" > "$work/flow.sdc"
  sdc=$work/flow.sdc
fi
mkdir -p "$work"

# The CI size has settings of its own on top of the reduced size's
config=$case_dir/flow/config.mk
size_setting=("FFT_SIZE=$size")
size_inputs=()
if [[ $size == ci ]]; then
  config=$case_dir/flow/config-ci.mk
  size_setting=()
  size_inputs=("$config" "$case_dir/rtl/ci/fft_ram.sv")
fi

: "${NUM_CORES:=$(nproc)}"
export NUM_CORES TMPDIR=/tmp
flow=(make -f "$FLOW_HOME/Makefile" "DESIGN_CONFIG=$config"
      "${size_setting[@]}" "FFT_SDC=$sdc" "WORK_HOME=$work"
      "FFT_ROUND_EVEN=$round_even")
results=$work/results/asap7/fft_$size/base

# Pins of the drop
# A drop keeps the first start's pin placement. The stock flow places pins
# after a first global placement, so the drop reads the first start's
# placed pins at the floorplan instead, and the flow then skips its own
# pin placement.
pin_inputs=()
if [[ $round_even == 1 ]]; then
  first_pins=$root/build/fft-$size/results/asap7/fft_$size/base/3_2_place_iop.tcl
  if [[ ! -s $first_pins ]]; then
    echo "run_flow: the drop keeps the first start's pins, and $first_pins is missing; build the first start first" >&2
    exit 2
  fi
  flow+=("FOOTPRINT_TCL=$first_pins")
  pin_inputs=("$first_pins")
fi

# Stage inputs
digest=$(rtl_digest "ROUND_EVEN $round_even" "$case_dir/rtl")
stage_inputs() {
  case $1 in
    synth)           echo "$sdc $case_dir/flow/config.mk $case_dir/flow/post_synth.tcl ${size_inputs[*]:-}" ;;
    floorplan|place) echo "$case_dir/flow/place_macros.tcl ${pin_inputs[*]:-}" ;;
    cts)             echo "$case_dir/flow/post_cts.tcl ${bound_hook[*]:-}" ;;
    route)           echo "${bound_hook[*]:-}" ;;
    *)               echo "" ;;
  esac
}

# Repair effort of the full size
# At periods the stock repair cannot close, its tree and global-route
# steps worked on every failing endpoint for three hours and more each,
# and on the worst tenth of them the tree step still ran over two hours.
# The full size repairs the worst tenth, with at most 500 moves in each
# call of the repair (bound_repair.tcl). The settings came after the
# reduced start was built, so they are passed here, for the full size
# alone, and enter the stamps of the stages they change.
effort=()
effort_stages=(cts route)
bound_hook=()
if [[ $size == full ]]; then
  bound_hook=("$case_dir/flow/bound_repair.tcl")
  export FFT_REPAIR_ITERATIONS=500
  effort=(TNS_END_PERCENT=10 FFT_REPAIR_ITERATIONS=500
          "PRE_CTS_TCL=${bound_hook[0]}" "PRE_GLOBAL_ROUTE_TCL=${bound_hook[0]}")
fi

# Synthesis maps with RVT alone. The later stages name their steps
# directly, because the stock targets would otherwise see the longer
# Liberty list and synthesize again with every flavor.
run_stage synth     ASAP7_USE_VT=RVT do-yosys-canonicalize do-yosys do-1_synth
if [[ ${FFT_SYNTH_ONLY:-0} == 1 ]]; then
  echo "run_flow: stopped after synthesis"
  exit 0
fi
run_stage floorplan ASAP7_USE_VT="RVT LVT SLVT" do-floorplan
run_stage place     ASAP7_USE_VT="RVT LVT SLVT" do-place
run_stage cts       ASAP7_USE_VT="RVT LVT SLVT" "${effort[@]}" do-cts
run_stage route     ASAP7_USE_VT="RVT LVT SLVT" "${effort[@]}" do-route
run_stage finish    ASAP7_USE_VT="RVT LVT SLVT" do-finish

finish_flow "fft $size $rounding${period:+ period $period ps}" "$results" "${FFT_DIGESTS:-}"
