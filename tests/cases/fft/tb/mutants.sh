#!/usr/bin/env bash
# ------------------------------------------------------------------
# mutants.sh  Planted RTL faults that the bench must catch
# ------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../../../.." || exit 1
work=${MUTANT_DIR:-build/fft/tb-mutants}
start_all=$(date +%s)

# Each mutant gets a copy of the bench tree, because run.sh builds and
# reads vectors at fixed paths below its own tree.
prepare() {
  local tree=$work/$1
  rm -rf "$tree"
  mkdir -p "$tree/tests/cases/fft" "$tree/tests/cases/common"
  cp -r tests/cases/fft/rtl tests/cases/fft/tb "$tree/tests/cases/fft/" || return 1
  cp tests/cases/common/fakeram7.sv "$tree/tests/cases/common/" || return 1
}

# An edit that matches nothing would leave a correct design, which passes.
mutate() {
  local file=$work/$1/tests/cases/fft/rtl/$2
  cp "$file" "$file.before"
  sed -i "$3" "$file"
  if cmp -s "$file" "$file.before"; then
    echo "mutants.sh: $1: the edit '$3' matched nothing in $2" >&2
    return 1
  fi
  rm "$file.before"
}

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

names=(binary_write_pointer binary_read_pointer overwrite twiddle_reload handoff_phase)
declare -A expected
ok=1

# Each pointer crosses in binary, one side at a time, since the first failed assertion ends a run
prepare binary_write_pointer &&
mutate binary_write_pointer fft_fifo.sv \
  's/write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);/write_gray_q   <= write_binary_next;/' || ok=0
expected[binary_write_pointer]='fft_fifo: write_gray_q changed in more than one bit'

prepare binary_read_pointer &&
mutate binary_read_pointer fft_fifo.sv \
  's/read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);/read_gray_q   <= read_binary_next;/' || ok=0
expected[binary_read_pointer]='fft_fifo: read_gray_q changed in more than one bit'

# Full never asserts, so the seventeenth word lands on the oldest unread one
prepare overwrite &&
mutate overwrite fft_fifo.sv 's/assign full = .*;/assign full = 1'"'"'b0;/' || ok=0
expected[overwrite]='fft_fifo: a word was written over one that had not been read'

# The bus takes every offered twiddle write, pending or not
prepare twiddle_reload &&
mutate twiddle_reload fft_host.sv \
  's/if (accept \&\& !config_select) twiddle_bus_q <=/if (host_valid \&\& !config_select) twiddle_bus_q <=/' || ok=0
expected[twiddle_reload]='fft_host: twiddle_bus_q changed between a twiddle write'"'"'s transfer and its acknowledge'

# The handoff loads at every core edge
prepare handoff_phase &&
mutate handoff_phase fft_core.sv 's/assign handoff_load = output_phase_q \&\& (/assign handoff_load = (/' || ok=0
expected[handoff_phase]='fft_core: handoff changed at a core edge where out_clk rises'

if [ "$ok" -ne 1 ]; then
  echo "mutants.sh: a mutant could not be made, so nothing was run" >&2
  exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The builds are mostly single-threaded, so they run side by side.
declare -A pids
for name in "${names[@]}"; do
  (cd "$work/$name" && tests/cases/fft/tb/run.sh ci half_up) > "$work/$name.log" 2>&1 &
  pids[$name]=$!
done

failed=0
for name in "${names[@]}"; do
  wait "${pids[$name]}"
  code=$?
  log=$work/$name/build/fft/tb/ci/run.test=workload.log
  verdict=PASS
  detail=
  if [ "$code" -eq 0 ]; then
    verdict=FAIL
    detail="the bench passed"
  elif [ ! -f "$log" ]; then
    verdict=FAIL
    detail="no workload run, see $work/$name.log"
  else
    detail=$(grep -m 1 -F "${expected[$name]}" "$log")
    if [ -z "$detail" ]; then
      verdict=FAIL
      detail="no line holds '${expected[$name]}' in $log"
    fi
  fi
  [ "$verdict" = PASS ] || failed=$((failed + 1))
  runs=$(grep -c '^FAIL ' "$work/$name.log")
  total=$(grep -c -E '^(PASS|FAIL) ' "$work/$name.log")
  printf '%s  %-16s %2s of %2s runs failed  %s\n' "$verdict" "$name" "$runs" "$total" "$detail"
  rm -rf "$work/$name/build/fft/tb/ci/obj"
done

echo "fft bench mutants: $(( $(date +%s) - start_all )) s, folders in $work"
echo "$(( ${#names[@]} - failed )) caught, $failed missed"
[ "$failed" -eq 0 ]
