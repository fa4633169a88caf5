#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh  Build and run every LDPC decoder testbench run
# ------------------------------------------------------------------

set -uo pipefail

size=${1:-}
case "$size" in
  ci|full) ;;
  *) echo "usage: $0 ci|full" >&2; exit 2 ;;
esac

cd "$(dirname "$0")/../../../.." || exit 1
bench=tests/cases/ldpc/tb
rtl_list=tests/cases/ldpc/rtl/files.txt
build=build/ldpc/tb/$size
period_ns=${PERIOD_NS:-1.0}
jobs=${BENCH_JOBS:-2}

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=backpressure"
  "+test=limit"
  "+test=config"
  "+test=reset_input"
  "+test=reset_decode"
  "+test=reset_output"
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
  if [ -f "$line" ]; then
    rtl+=("$line")
  elif [ -f "tests/cases/ldpc/rtl/$line" ]; then
    rtl+=("tests/cases/ldpc/rtl/$line")
  else
    echo "run.sh: $rtl_list names $line, which does not exist" >&2
    exit 1
  fi
done < "$rtl_list"

# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------

# The CI vectors are committed. The full-size vectors follow the model's full Z,
# so they are generated into the build folder on every full run.
defines=()
case "$size" in
  full)
    vectors=build/ldpc/vectors/full
    python3 tests/cases/ldpc/model/generate_vectors.py --size full --output "$vectors" || exit 1
    ;;
  ci)
    vectors=$bench/vectors/ci
    defines+=(-DLDPC_CI)
    ;;
esac
vectors=${VECTOR_DIR:-$vectors}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

mkdir -p "$build"
rm -f "$build"/run.*.log
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
     --x-initial unique --x-assign unique -j "$jobs" \
     --top-module ldpc_tb --Mdir "$build/obj" -o ldpc_tb "${defines[@]}" \
     "${rtl[@]}" tests/cases/common/fakeram7.sv "$bench/ldpc_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" >&2
  echo "run.sh: the bench does not build, see $build/build.log" >&2
  exit 1
fi

mismatch='%Warning-WIDTH[A-Z]*: [^ ]*ldpc_tb\.sv:.* port connection'
if grep -q -E "$mismatch" "$build/build.log"; then
  grep -m 3 -E "$mismatch" "$build/build.log" >&2
  echo "run.sh: the decoder's ports do not match the bench" >&2
  rm -rf "$build/obj"
  exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

seconds_since() {
  awk -v start="$1" -v now="$(date +%s%N)" 'BEGIN { printf "%.1f", (now - start) / 1e9 }'
}

# Icarus closes every run with its own note of where $finish was called
verdict_of() {
  grep -v -E '^(- |FIGURE )|: \$finish called at ' "$1" | grep -v '^[[:space:]]*$' | tail -n 1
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
  timeout 600 "$build/obj/ldpc_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    +vectors="$vectors" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(seconds_since "$start")
  if [ $code -eq 0 ] && [ "$(verdict_of "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6s s  %s frames, %s\n' "$name" "$seconds" \
      "$(sed -n 's/^ldpc_tb: \([0-9]*\) frames checked,.*/\1/p' "$log")" "$(grep -m 1 '^FIGURE cycles' "$log")"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6s s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log")"
  fi
done

# ------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------

# Icarus starts every register and memory word at X, which Verilator cannot show.
# The CI size alone is run, as the control is the same at every Z.
if [ "$size" = ci ]; then
  log=$build/run.four_state.log
  start=$(date +%s%N)
  if iverilog -g2012 -o "$build/four_state.vvp" -DLDPC_CI -s ldpc_x_tb \
       "${rtl[@]}" tests/cases/common/fakeram7.sv "$bench/ldpc_x_tb.sv" > "$log" 2>&1 &&
     timeout 300 vvp -n "$build/four_state.vvp" >> "$log" 2>&1 &&
     [ "$(verdict_of "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6s s\n' four_state "$(seconds_since "$start")"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6s s  %s\n' four_state "$(seconds_since "$start")" \
      "$(grep -m 1 -E 'ERROR|error|BENCH FAIL' "$log")"
  fi
fi

printf 'ldpc bench %s: %s s for all runs, logs in %s\n' "$size" "$(seconds_since "$start_all")" "$build"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
