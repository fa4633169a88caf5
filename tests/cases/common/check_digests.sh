#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_digests.sh  Compare a built start with its recorded digests
# ------------------------------------------------------------------
#
# Usage: check_digests.sh RESULTS_FOLDER DIGEST_FILE
# The digest file holds lines of a SHA-256 digest and a file name of
# the results folder, as sha256sum writes them; # starts a comment.

set -uo pipefail

results=${1:?usage: check_digests.sh RESULTS_FOLDER DIGEST_FILE}
recorded_file=${2:?usage: check_digests.sh RESULTS_FOLDER DIGEST_FILE}

if [[ ! -f $recorded_file ]]; then
  echo "check_digests: the recorded digests $recorded_file are missing" >&2
  exit 1
fi

checked=0
differ=0
while read -r recorded file rest; do
  [[ -z $recorded || $recorded == \#* ]] && continue
  if [[ ! $recorded =~ ^[0-9a-f]{64}$ || -z $file || -n $rest ]]; then
    echo "check_digests: $recorded_file has a line that is not a digest and a file name: $recorded $file $rest" >&2
    exit 1
  fi
  if [[ ! -f $results/$file ]]; then
    echo "check_digests: $results/$file is missing" >&2
    differ=1
    continue
  fi
  built=$(sha256sum "$results/$file" | cut -d' ' -f1)
  if [[ $built != "$recorded" ]]; then
    echo "check_digests: $results/$file has digest $built, but $recorded_file records $recorded" >&2
    differ=1
  fi
  checked=$((checked + 1))
done < "$recorded_file"

if [[ $checked == 0 && $differ == 0 ]]; then
  echo "check_digests: $recorded_file names no file" >&2
  exit 1
fi
if [[ $differ == 1 ]]; then
  echo "check_digests: the rebuilt start differs from the recorded one, so it is not that start" >&2
  exit 1
fi
echo "check_digests: $checked files of $results match $recorded_file"
