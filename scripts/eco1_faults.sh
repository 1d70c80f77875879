#!/bin/bash
# ============================================================================
# eco1_faults.sh : ECO 1's fault runs on release 1.0.1 and on the ECO
# ============================================================================
# usage: scripts/eco1_faults.sh [--break] SIMULATOR_COMMAND...
# Each fault run must fail on the released RTL and pass on the patched one.
# With --break the patched RTL stands in for the released one, so the check
# must refuse.
set -euo pipefail
eco=build/eco1/src
work=build/eco1/ownchecks/faults
release_design=design.json
release_models=tb/models
if [ "${1:-}" = --break ]; then
  shift
  work=$work/break
  release_design=build/eco1/design.json
  release_models=$eco/tb/models
fi
tests="port_stop filter_floor"
mkdir -p "$work"

# file lists: the ECO's testbench over each RTL
list() {
  echo "$eco/tb/aladfar_acq_tb.sv"
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$1"
  ls "$2"/*.sv
}
list "$release_design" "$release_models" > "$work/release.f"
list build/eco1/design.json "$eco/tb/models" > "$work/eco.f"

# A run counts only if the bench reached its verdict line.
verdict() {
  grep -E '^BENCH (PASS|FAIL [0-9]+ errors|FAIL too many errors)$' "$1" | tail -1 || true
}

failed=0
for rtl in release eco; do
  for test in $tests; do
    log=$work/$rtl.$test.log
    "$@" -f "$work/$rtl.f" --top aladfar_acq_tb --seed 1 --timescale 1ps/1ps \
      +test=$test +cases=$eco/tests/cases/ +period_ns=0.9412 > "$log" 2>&1 || true
    seen=$(verdict "$log")
    if [ "$rtl" = release ]; then
      want="BENCH FAIL"
    else
      want="BENCH PASS"
    fi
    if [ -n "$seen" ] && [ "${seen#"$want"}" != "$seen" ]; then
      echo "$test on $rtl: $seen, as it must"
    else
      echo "$test on $rtl: '${seen:-no verdict}', where $want is due (see $log)"
      failed=$((failed + 1))
    fi
    grep -m 2 '^BENCH FAIL [0-9.]* ns' "$log" | sed 's/^/  /' || true
  done
done
[ "$failed" -eq 0 ]
