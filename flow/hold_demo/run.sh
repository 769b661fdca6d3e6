#!/usr/bin/env bash
# =============================================================================
# run.sh : Hold check seen to fail on a skewed shift register
# =============================================================================
# usage: flow/hold_demo/run.sh OUT_DIR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:?usage: run.sh OUT_DIR}
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Synthesis, place and route
# -----------------------------------------------------------------------------

yosys -q -l "$out/synth.log" -p "read_verilog $here/hold_demo.v; synth_ecp5 -top hold_demo -json $out/hold_demo.json" \
  > /dev/null 2>&1 || { tail -n 20 "$out/synth.log"; echo "hold-demo: synthesis failed"; exit 1; }

# nextpnr stops with an error on a hold violation, so its exit status is
# expected to be non-zero here and only the report decides.
timeout 300 nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/hold_demo.json" --lpf "$here/hold_demo.lpf" --seed 1 \
  --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1
echo "hold-demo: nextpnr exit $?"

# -----------------------------------------------------------------------------
# The check must fail, on hold and on the delayed path
# -----------------------------------------------------------------------------

python3 "$here/../pnr_report.py" "$out/report.json" --log "$out/nextpnr.log" > "$out/summary.txt" 2>&1
status=$?
sed -n '/^Hold/,/^Worst/p' "$out/summary.txt" | sed '$d'
tail -n 1 "$out/summary.txt"

if [ $status -eq 0 ]; then
  echo "hold-demo FAILED: the hold check passed a design with a hold violation"
  exit 1
fi
if ! grep -q "^hold violated on" "$out/summary.txt" \
   || ! grep -q "posedge clock_chain\[8\] -> posedge clock" "$out/summary.txt"; then
  echo "hold-demo FAILED: the check failed, but not on the delayed path"
  exit 1
fi
echo "hold-demo: the hold check failed as expected"
