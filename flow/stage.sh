#!/usr/bin/env bash
# Usage: flow/stage.sh NAME LEVEL_DIR "OUTPUTS" "INPUTS" COMMAND...
#
# Runs COMMAND unless every output exists and the key is the one stored from the last good run.
# The key covers the command line, which carries the stage's settings, and the content of every
# input, so a touched file with the same content never reruns a stage.
#
# With STAGE_CHECK=1 in the environment the stage is never run: the script exits 0 if the stage
# is up to date and 1 if it would run, so that a later stage can refuse views that are stale.
set -euo pipefail

name=$1
level_dir=$2
outputs=$3
inputs=$4
shift 4

mkdir -p "$level_dir/logs" "$level_dir/stamps" "$level_dir/reports"
stamp=$level_dir/stamps/$name.key
log=$level_dir/logs/$name.log

key=$(
  {
    printf '%s\n' "$*"
    for input in $inputs; do
      if [[ ! -f $input ]]; then
        echo "$name: missing input $input" >&2
        exit 1
      fi
      printf '%s %s\n' "$input" "$(sha256sum <"$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

current=1
for output in $outputs; do
  [[ -f $output ]] || current=0
done
if [[ $current == 1 && -f $stamp && $(cat "$stamp") == "$key" ]]; then
  echo "$name: up to date"
  exit 0
fi
if [[ ${STAGE_CHECK:-0} == 1 ]]; then
  echo "$name: not up to date with its inputs in $level_dir; run its target first" >&2
  exit 1
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: FAILED after $(($(date +%s) - start)) s, see $log" >&2
  exit 1
fi
for output in $outputs; do
  if [[ ! -f $output ]]; then
    echo "$name: FAILED, $output was not written" >&2
    exit 1
  fi
done
seconds=$(($(date +%s) - start))
printf '%s %d\n' "$name" "$seconds" >>"$level_dir/logs/times.txt"
echo "$key" >"$stamp"
echo "$name: done in $seconds s"
