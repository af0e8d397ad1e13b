#!/usr/bin/env bash
# Runs the RTL bench that sign-off built (build/signoff/gsbf_core/bench/obj/bench) from
# Verilator's random start: every bench run of design.json from starts 1 to 8, and the
# workload, datapath and stream runs from starts 9 to 16 as well. A run passes only if it exits
# 0 and prints "BENCH PASS"; a missing binary or a run list that cannot be read fails.
# Usage: checks/random_starts.sh [BENCH] [JOBS] [EXTRA_PLUSARG]
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
bench=${1:-build/signoff/gsbf_core/bench/obj/bench}
jobs=${2:-4}
extra=${3:-}
out=build/checks/random_starts
if [[ ! -x $bench ]]; then
  echo "RANDOM STARTS FAIL: no bench binary at $bench (run signoff run signoff/gsbf_core.toml first)"
  exit 1
fi
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || {
  echo "RANDOM STARTS FAIL: design.json's bench runs cannot be read"
  exit 1
}
[[ -n $runs ]] || { echo "RANDOM STARTS FAIL: design.json lists no bench run"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
list=$out/list.txt
for start in 1 2 3 4 5 6 7 8; do
  while read -r run; do echo "$start $run"; done <<<"$runs"
done >"$list"
for start in 9 10 11 12 13 14 15 16; do
  for run in "+test=workload" "+test=datapath" "+test=stream"; do echo "$start $run"; done
done >>"$list"
one() {
  local start=$1
  shift
  local name
  name=start$start$(echo "$@" | tr -d '+= ')
  if prlimit --fsize=50000000 --core=0 "$bench" +verilator+rand+reset+2 +verilator+seed+"$start" \
      "$@" $extra +period_ns=7.142 >"$out/$name.log" 2>&1 && grep -q "^BENCH PASS" "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
  fi
}
export -f one
export bench out extra
xargs -P "$jobs" -L 1 bash -c 'one "$@"' _ <"$list" >"$out/results.txt"
total=$(wc -l <"$list")
passed=$(grep -c "^PASS" "$out/results.txt")
grep "^FAIL" "$out/results.txt"
if [[ $passed -eq $total ]]; then
  echo "RANDOM STARTS PASS: $passed of $total runs"
else
  echo "RANDOM STARTS FAIL: $passed of $total runs passed"
  exit 1
fi
