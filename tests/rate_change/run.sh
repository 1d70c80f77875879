#!/bin/bash
# ============================================================================
# run.sh : rate-change run with a pulse check at every rate mux
# ============================================================================
# The top-level testbench's rate_change run, with a checker bound into each
# glitch-free mux. The sign-off bench may not look inside the design, so
# this run is kept apart from it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/rate_change
files=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# With --break the rate mux's output gate takes the raw select in place of
# its synchronized enables, and the run must then see a short phase.
if [ "${1:-}" = "--break" ]; then
  shift
  work=build/rate_change_broken
  mkdir -p $work
  sed -e 's/\.A2 (active0)/.A2 (~select)/' -e 's/\.B2 (active1)/.B2 (select)/' \
    rtl/common/clk_gfmux.sv > $work/clk_gfmux.sv
  if cmp -s rtl/common/clk_gfmux.sv $work/clk_gfmux.sv; then
    echo "RATE CHANGE ERROR: the broken mux equals the design's"
    exit 2
  fi
  files=$(echo "$files" | sed "s#rtl/common/clk_gfmux.sv#$work/clk_gfmux.sv#")
fi
mkdir -p $work
verilator --binary --timing -Wno-fatal -j 4 --top-module aladfar_acq_tb --timescale 1ps/1ps \
  -Mdir $work/obj tb/aladfar_acq_tb.sv $files tb/models/*.sv tests/rate_change/mux_pulse_check.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }
$work/obj/Valadfar_acq_tb +test=rate_change +period_ns=0.9412 "$@" | tee $work/run.log
grep -q "^BENCH PASS" $work/run.log
count=$(grep -c "^MUX " $work/run.log || true)
if [ "$count" -ne 8 ]; then
  echo "RATE CHANGE FAIL: $count of 8 rate muxes reported"
  exit 1
fi
if grep -q "MUX PULSE FAIL" $work/run.log; then
  echo "RATE CHANGE FAIL: a rate mux phase under 470 ps"
  exit 1
fi
echo "RATE CHANGE PASS: every seed matched, no rate mux phase under 470 ps"
