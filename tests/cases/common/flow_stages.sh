# ------------------------------------------------------------------
# flow_stages.sh  Stage stamps of the test blocks' stock flows
# ------------------------------------------------------------------
#
# Sourced by each block's run_flow.sh, which sets work, case_dir, the
# stock flow command (flow), the stage_inputs function, and the repair
# settings (effort) with the stages that take them (effort_stages).

common_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

# Input digests
# Each stage leaves a stamp holding the digest of the inputs it reads,
# chained to the stamp of the stage before. A stage runs again only when
# its stamp is missing or differs, so a fresh checkout with newer file
# dates keeps the stages that a later session finds in the build folder.
rtl_digest() {
  local label=$1 rtl_dir=$2
  (echo "$label"
   cat "$rtl_dir/files.txt"
   for file in $(cat "$rtl_dir/files.txt"); do cat "$rtl_dir/$file"; done) |
    sha256sum | cut -d' ' -f1
}

start=$(date +%s)
stale=0
run_stage() {
  local stage=$1; shift
  local settings=""
  [[ " ${effort_stages[*]:-} " == *" $stage "* ]] && settings=${effort[*]:-}

  # Paths in the settings count from the case folder, so that a checkout
  # in another folder keeps the stamps.
  settings=${settings//$case_dir\//}
  digest=$( (echo "$digest $stage${settings:+ $settings}"; cat $(stage_inputs "$stage") </dev/null) |
            sha256sum | cut -d' ' -f1)
  if [[ $stale == 0 && -f $work/stamp.$stage && $(cat "$work/stamp.$stage") == "$digest" ]]; then
    echo "run_flow: $stage unchanged, kept"
    return
  fi
  stale=1
  rm -f "$work/stamp.$stage"
  local begin=$(date +%s)
  # A stage's goals depend on each other without saying so, so the flow runs
  # them one at a time even under a parallel make of the caller
  env -u MAKEFLAGS -u MFLAGS "${flow[@]}" "$@"
  echo "$digest" > "$work/stamp.$stage"
  echo "run_flow: $stage took $(( $(date +%s) - begin )) s"
}

# Flow end and frozen digests
# A start with recorded digests must match them, else it is not that start.
finish_flow() {
  local label=$1 results=$2 recorded=$3
  echo "run_flow: $label took $(( $(date +%s) - start )) s"
  if [[ -n $recorded ]]; then
    "$common_dir/check_digests.sh" "$results" "$recorded"
  fi
}
