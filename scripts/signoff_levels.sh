#!/usr/bin/env bash
# Sign-off runs of the levels, with at most AT_ONCE of them side by side
#
# Usage: scripts/signoff_levels.sh BUILD THREADS AT_ONCE "FLAGS" RUN...
# Each RUN is a level, signed off from signoff/RUN.toml with FLAGS, or "release", the release
# bars of tpp_lp. A run writes BUILD/signoff/RUN and its log BUILD/signoff/RUN.log. The runs
# start in the order given, each when fewer than AT_ONCE are running: four runs side by side
# need more than the 47 GB of the build machine in their DRC (runs/release_1_2.rst), three do not.
# Prints each run's verdict lines, and exits 1 naming the runs that failed, or 2 when it cannot run.

set -u
if (( $# < 5 )); then
  echo "signoff-levels: usage: $0 BUILD THREADS AT_ONCE FLAGS RUN..."
  exit 2
fi
build=$1 threads=$2 at_once=$3 flags=$4
shift 4
if ! [[ $threads =~ ^[1-9][0-9]*$ && $at_once =~ ^[1-9][0-9]*$ ]]; then
  echo "signoff-levels: THREADS ($threads) and AT_ONCE ($at_once) must be positive numbers"
  exit 2
fi
if ! command -v signoff > /dev/null; then
  echo "signoff-levels: the signoff command is not on PATH"
  exit 2
fi
mkdir -p "$build/signoff" || exit 2

start=$(date +%s)
declare -A pids
for run in "$@"; do
  while (( $(jobs -rp | wc -l) >= at_once )); do
    sleep 5
  done
  case $run in
    release) arguments="signoff/tpp_lp.toml --release" ;;
    *) arguments="signoff/$run.toml $flags" ;;
  esac
  echo "signoff: sign-off run $run at $(( $(date +%s) - start )) s: signoff run $arguments into $build/signoff/$run, log $build/signoff/$run.log"
  # shellcheck disable=SC2086
  signoff run -j "$threads" $arguments --out "$build/signoff/$run" > "$build/signoff/$run.log" 2>&1 &
  pids[$run]=$!
done

failed=""
for run in "$@"; do
  if wait "${pids[$run]}"; then
    status=passed
  else
    status=FAILED
    failed="$failed sign-off-$run"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +(fail|note)|^SIGNOFF' "$build/signoff/$run.log" | sed "s/^/$run: /"
  echo "signoff: sign-off run $run $status in $(( $(date +%s) - start )) s"
done
if [[ -n $failed ]]; then
  echo "signoff-levels: failed:$failed"
  exit 1
fi
