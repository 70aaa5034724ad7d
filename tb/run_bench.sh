#!/bin/sh
# ===================================================================
# run_bench.sh - run testbench runs and judge their logs
# ===================================================================
# usage: tb/run_bench.sh BINARY LOG_DIR PERIOD_NS RUN...

binary=$1
logs=$2
period=$3
shift 3

failed=""
for run in "$@"; do
  log="$logs/$run.log"
  start=$(date +%s%N)
  "$binary" +test="$run" +period_ns="$period" > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed="$failed $run"
  fi
  printf '%-13s %-4s %6d ms  %s\n' "$run" "$verdict" "$elapsed" "$(grep -h '^FIGURE' "$log")"
  if [ "$verdict" = FAIL ]; then
    grep -m 8 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done

if [ -n "$failed" ]; then
  echo "failed runs:$failed (logs in $logs)"
  exit 1
fi
