#!/bin/sh
# ===================================================================
# run_lockstep.sh - bench runs of the lockstep build in parallel
# ===================================================================

binary=$1
logs=$2
period=$3
jobs=$4
shift 4

rm -rf "$logs"
mkdir -p "$logs"

# Each run through run_bench.sh on its own, its verdict kept beside
# its log
status=0
printf '%s\n' "$@" | xargs -P "$jobs" -I RUN \
  sh -c "tb/run_bench.sh '$binary' '$logs' '$period' RUN > '$logs/RUN.verdict' 2>&1" || status=1

for run in "$@"; do
  grep -v '^failed runs:' "$logs/$run.verdict"
done

for run in "$@"; do
  if grep -q '^LOCKSTEP FAIL' "$logs/$run.log"; then
    printf '%-13s %s\n' "$run" "$(grep -m 1 '^LOCKSTEP FAIL' "$logs/$run.log")"
    status=1
  fi
done

# Edge counts of the runs that ended without a difference
grep -h '^- lockstep:' "$logs"/*.log |
  awk '{ clk += $3; reg += $6; runs++ }
       END { printf "lockstep: %d clk and %d reg_clk edges compared in %d runs\n", clk, reg, runs }'

exit $status
