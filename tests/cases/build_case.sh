#!/usr/bin/env bash
# ------------------------------------------------------------------
# build_case.sh  Small ECO test cases through the stock flow
# ------------------------------------------------------------------
#
# Usage: build_case.sh all | CASE...
# Each case folder holds rtl/, flow/ (config.mk, flow SDC, hooks),
# sdc/ and the run, judge and expectation files. The flow settings and
# hooks that the cases share are in common/. The routed start goes to
# build/cases/CASE/start.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
script=$cases/build_case.sh

: "${NUM_CORES:=3}"
export NUM_CORES TMPDIR=/tmp

if [[ $# == 0 ]]; then
  echo "usage: build_case.sh all | CASE..." >&2
  exit 2
fi
# The small cases are the folders with an expected.toml
if [[ $1 == all ]]; then
  set -- $(cd "$cases" && for folder in */expected.toml; do
             [[ -f ${folder%%/*}/flow/config.mk ]] && echo "${folder%%/*}"; done)
fi

build_one() {
  local name=$1
  local case_dir=$cases/$name
  local work=$root/build/cases/$name
  if [[ ! -f $case_dir/flow/config.mk ]]; then
    echo "build_case: $name: no flow/config.mk" >&2
    return 2
  fi
  mkdir -p "$work"

  local flow=(make -f "$FLOW_HOME/Makefile" "DESIGN_CONFIG=$case_dir/flow/config.mk"
              "WORK_HOME=$work/flow")
  local results=$work/flow/results/asap7/$name/base

  # Input digest
  # Only rtl/, flow/ and the shared common/ reach the flow, so a change
  # to a mode SDC or to the run configuration leaves the start as it is.
  local digest
  digest=$( (cd "$cases" && find "$name/rtl" "$name/flow" common -type f | LC_ALL=C sort |
               while read -r file; do echo "$file"; cat "$file"; done
             cat "$script") | sha256sum | cut -d' ' -f1)

  local start=$(date +%s)
  local stale=0
  run_stage() {
    local stage=$1; shift
    if [[ $stale == 0 && -f $work/stamp.$stage && $(cat "$work/stamp.$stage") == "$digest" ]]; then
      return
    fi
    stale=1
    rm -f "$work/stamp.$stage"
    local begin=$(date +%s)
    "${flow[@]}" "$@" > "$work/flow.$stage.log" 2>&1 || {
      echo "build_case: $name: stage $stage failed, see $work/flow.$stage.log" >&2
      return 1
    }
    echo "$digest" > "$work/stamp.$stage"
    echo "build_case: $name: $stage took $(( $(date +%s) - begin )) s"
  }

  if [[ ! -f $work/stamp.synth || $(cat "$work/stamp.synth") != "$digest" ]]; then
    rm -rf "$work/flow" "$work/start"
  fi
  run_stage synth     do-yosys-canonicalize do-yosys do-1_synth || return 1
  run_stage floorplan do-floorplan || return 1
  run_stage place     do-place     || return 1
  run_stage cts       do-cts       || return 1
  run_stage route     do-route     || return 1
  run_stage finish    do-finish    || return 1

  # Start files
  if [[ $stale == 1 || ! -f $work/start/6_final.spef ]]; then
    mkdir -p "$work/start"
    cp "$results/6_final.odb" "$results/6_final.v" "$results/6_final.spef" "$work/start/"
  fi

  # The fall-back case gives the tool an extraction deck whose
  # capacitance and resistance are half again those of the kit's deck,
  # which made the start's SPEF. Rows of a resistance table hold one
  # resistance, rows of the other tables coupling, fringe and
  # resistance after the spacing.
  if [[ $name == fallback && ! -f $work/start/pessimistic.rules ]]; then
    awk '/^Metal / { resistance = ($3 == "RESOVER") }
         /^DIST count/ { table = 1; print; next }
         /^END DIST/   { table = 0; print; next }
         table && NF == 4 && resistance  { printf "%s %s %s %g\n", $1, $2, $3, 1.5 * $4; next }
         table && NF == 4 && !resistance { printf "%s %g %g %g\n", $1, 1.5 * $2, 1.5 * $3, 1.5 * $4; next }
         { print }' "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" > "$work/start/pessimistic.rules"
  fi

  if [[ $stale == 1 ]]; then
    echo "build_case: $name took $(( $(date +%s) - start )) s"
  else
    echo "build_case: $name unchanged, kept"
  fi
}

status=0
for name in "$@"; do
  build_one "$name" || status=1
done
exit $status
