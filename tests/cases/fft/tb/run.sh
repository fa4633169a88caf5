#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh  Build and run every FFT engine testbench run
# ------------------------------------------------------------------

set -uo pipefail

size=${1:-}
rounding=${2:-half_up}
usage="usage: $0 ci|reduced|full [half_up|even]"
case "$size" in
  ci|reduced|full) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

# Block scaling rounding, with vectors and build folder of its own
case "$rounding" in
  half_up) suffix= ;;
  even)    suffix=-even ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

cd "$(dirname "$0")/../../../.." || exit 1
bench=tests/cases/fft/tb
rtl_list=tests/cases/fft/rtl/files.txt
build=build/fft/tb/$size$suffix
period_ns=${PERIOD_NS:-1.0}

runs=(
  "+test=workload"
  "+test=bringup"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2 +bringup=1"
  "+test=backpressure"
  "+test=config"
  "+test=reset_sample"
  "+test=reset_core"
  "+test=reset_core +bringup=1"
  "+test=reset_offer"
  "+test=reset_offer +bringup=1"
  "+test=skew"
  "+test=framing"
)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

if [ ! -f "$rtl_list" ]; then
  echo "run.sh: $rtl_list is missing, so the bench cannot run" >&2
  exit 1
fi
rtl=()
while read -r line; do
  line=${line%%#*}
  line=${line//[[:space:]]/}
  [ -n "$line" ] || continue
  # The CI size has its own SRAM wrapper
  if [ "$size" = ci ] && [ "$line" = fft_ram.sv ]; then
    line=tests/cases/fft/rtl/ci/fft_ram.sv
  fi
  if [ -f "$line" ]; then
    rtl+=("$line")
  elif [ -f "tests/cases/fft/rtl/$line" ]; then
    rtl+=("tests/cases/fft/rtl/$line")
  elif [ -f "tests/cases/fft/$line" ]; then
    rtl+=("tests/cases/fft/$line")
  else
    echo "run.sh: $rtl_list names $line, which does not exist" >&2
    exit 1
  fi
done < "$rtl_list"

# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------

# The CI and reduced vectors are committed. The full-size vectors are large, so they
# are generated into the build folder on every full run.
defines=()
case "$size" in
  full)
    vectors=build/fft/vectors/full$suffix
    python3 tests/cases/fft/model/generate_vectors.py --size full --output "$vectors" \
      --rounding "$rounding" || exit 1
    ;;
  reduced)
    vectors=$bench/vectors/reduced$suffix
    defines+=(-DFFT_REDUCED)
    ;;
  ci)
    vectors=$bench/vectors/ci$suffix
    defines+=(-DFFT_CI)
    ;;
esac
[ "$rounding" = even ] && defines+=(-DFFT_ROUND_EVEN)
vectors=${VECTOR_DIR:-$vectors}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

mkdir -p "$build"
rm -f "$build"/run.*.log
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
     --x-initial unique --x-assign unique -j "$(nproc)" \
     --top-module fft_tb --Mdir "$build/obj" -o fft_tb "${defines[@]}" \
     "${rtl[@]}" "$bench/asap7_cells.sv" tests/cases/common/fakeram7.sv \
     "$bench/fft_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" >&2
  echo "run.sh: the bench does not build, see $build/build.log" >&2
  exit 1
fi

# A port of another width means that the engine took another parameter set than the bench.
mismatch='%Warning-WIDTH[A-Z]*: [^ ]*fft_tb\.sv:.* port connection'
if grep -q -E "$mismatch" "$build/build.log"; then
  grep -m 3 -E "$mismatch" "$build/build.log" >&2
  echo "run.sh: the engine's ports do not match the $size parameter set of the bench" >&2
  rm -rf "$build/obj"
  exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

seconds_since() {
  awk -v start="$1" -v now="$(date +%s%N)" 'BEGIN { printf "%.1f", (now - start) / 1e9 }'
}

# Every run starts from random register and memory contents, as a gate-level run does.
passed=0
failed=0
start_all=$(date +%s%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/fft_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    +vectors="$vectors" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(seconds_since "$start")
  verdict=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %6s s  %s\n' "$name" "$seconds" "$(grep -m 1 '^FIGURE cycles' "$log")"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %6s s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log")"
  fi
done
printf 'fft bench %s %s: %s s for all runs, logs in %s\n' "$size" "$rounding" "$(seconds_since "$start_all")" "$build"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
