#!/bin/bash
# ============================================================================
# eco2_faults.sh : ECO 2's report-order episode on ECO 1 and ECO 2
# ============================================================================
# usage: scripts/eco2_faults.sh [--break] SIMULATOR_COMMAND...
# port_stop must fail on ECO 1's RTL, in its last episode for both the port
# in reset (port 5) and the stopped port (port 0), and pass on ECO 2's. With
# --break ECO 2's RTL stands in for ECO 1's, so the check must refuse.
set -euo pipefail
eco=build/eco2/src
work=build/eco2/ownchecks/faults
before_design=build/eco1/design.json
before_models=build/eco1/src/tb/models
if [ "${1:-}" = --break ]; then
  shift
  work=$work/break
  before_design=build/eco2/design.json
  before_models=$eco/tb/models
fi
tests="port_stop"
mkdir -p "$work"

# file lists: ECO 2's testbench over each RTL
list() {
  echo "$eco/tb/aladfar_acq_tb.sv"
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$1"
  ls "$2"/*.sv
}
list "$before_design" "$before_models" > "$work/eco1.f"
list build/eco2/design.json "$eco/tb/models" > "$work/eco2.f"

# A run counts only if the bench reached its verdict line.
verdict() {
  grep -E '^BENCH (PASS|FAIL [0-9]+ errors|FAIL too many errors)$' "$1" | tail -1 || true
}

failed=0
for rtl in eco1 eco2; do
  for test in $tests; do
    log=$work/$rtl.$test.log
    "$@" -f "$work/$rtl.f" --top aladfar_acq_tb --seed 1 --timescale 1ps/1ps \
      +test=$test +cases=$eco/tests/cases/ +period_ns=0.9412 > "$log" 2>&1 || true
    seen=$(verdict "$log")
    if [ "$rtl" = eco1 ]; then
      want="BENCH FAIL"
    else
      want="BENCH PASS"
    fi
    episode=yes
    if [ "$rtl" = eco1 ]; then
      for port in 5 0; do
        grep -qE "^BENCH FAIL [0-9.]+ ns $test: desc [0-9]+ port $port: expected report code 5" "$log" || episode=no
      done
    fi
    if [ -n "$seen" ] && [ "${seen#"$want"}" != "$seen" ] && [ $episode = yes ]; then
      echo "$test on $rtl: $seen, as it must"
    else
      echo "$test on $rtl: '${seen:-no verdict}', where $want is due (on ECO 1 with errors at ports 5 and 0; see $log)"
      failed=$((failed + 1))
    fi
    grep -m 2 '^BENCH FAIL [0-9.]* ns' "$log" | sed 's/^/  /' || true
  done
done
[ "$failed" -eq 0 ]
