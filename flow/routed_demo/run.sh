#!/usr/bin/env bash
# =============================================================================
# run.sh : Lock and SCLK checks seen to pass and fail
# =============================================================================
# usage: flow/routed_demo/run.sh OUT_DIR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
flow=$(dirname "$here")
out=${1:?usage: run.sh OUT_DIR}
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Synthesis, place and route
# -----------------------------------------------------------------------------

yosys -q -l "$out/synth.log" -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
  read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v $here/routed_demo.sv --top routed_demo; \
  synth_ecp5 -top routed_demo -json $out/routed_demo.json" \
  > /dev/null 2>&1 || { tail -n 20 "$out/synth.log"; echo "routed-demo: synthesis failed"; exit 1; }

# The checks read the design reloaded into a second nextpnr, so its arcs are
# also dumped by the routing run itself, and the two dumps must be equal.
rm -f "$out/routed.json" "$out/report.json" "$out/routed_delays_run.json"
ROUTED_TIMING_OUT="$out/routed_delays_run.json" timeout 300 nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/routed_demo.json" --lpf "$here/routed_demo.lpf" --seed 1 \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --post-route "$flow/routed_timing.py" --log "$out/nextpnr.log" > /dev/null 2>&1 \
  || { tail -n 20 "$out/nextpnr.log"; echo "routed-demo: nextpnr failed"; exit 1; }

python3 "$flow/routed_timing.py" "$out/routed.json" "$out/routed_delays.json" || exit 1
python3 -c 'import json, sys
run, reloaded = (json.load(open(path)) for path in sys.argv[1:])
arcs = lambda dump: {name: (driver, wires, sorted(users)) for name, (driver, wires, users) in dump["nets"].items()}
sys.exit(run["cells"] != reloaded["cells"] or arcs(run) != arcs(reloaded))' \
  "$out/routed_delays_run.json" "$out/routed_delays.json" \
  || { echo "routed-demo FAILED: the reloaded design differs from the routed one"; exit 1; }
echo "routed-demo: the reloaded placement and arc delays equal those of the routing run"

# -----------------------------------------------------------------------------
# Both checks pass on the design
# -----------------------------------------------------------------------------

for check in sclk_edges lock_crossings; do
  python3 "$flow/$check.py" "$out/routed_delays.json" "$out/report.json" > "$out/$check.txt" 2>&1
  status=$?
  cat "$out/$check.txt"
  [ $status -eq 0 ] || { echo "routed-demo FAILED: $check failed on the demonstration design"; exit 1; }
done

# -----------------------------------------------------------------------------
# Each planted fault must fail its check, for its own reason
# -----------------------------------------------------------------------------

planted=0
expect_failure() {
  local name=$1 reason=$2 check=$3
  shift 3
  python3 "$flow/$check.py" "$@" > "$out/$name.txt" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "routed-demo FAILED: $check passed with the planted fault $name"
    exit 1
  fi
  if ! tail -n 1 "$out/$name.txt" | grep -q "FAILED, .*$reason"; then
    tail -n 3 "$out/$name.txt"
    echo "routed-demo FAILED: $check failed on $name, but not on: $reason"
    exit 1
  fi
  echo "  $name: $(tail -n 1 "$out/$name.txt")"
  planted=$((planted + 1))
}

delays="$out/routed_delays.json"
report="$out/report.json"
missing="$out/missing.json"
expect_failure sclk_path19    "over 17.80 ns"                sclk_edges "$delays" "$report" --inject path19
expect_failure sclk_one_edge  "no path between opposite"     sclk_edges "$delays" "$report" --inject one-edge
expect_failure sclk_no_clock  "no register is clocked"       sclk_edges "$delays" "$report" --inject no-clock
expect_failure sclk_no_detail "not among nextpnr's"          sclk_edges "$delays" "$report" --inject no-detail
expect_failure sclk_no_report "cannot read"                  sclk_edges "$delays" "$missing"
expect_failure lock_slow      "over budget"                  lock_crossings "$delays" "$report" --inject slow
expect_failure lock_no_lock   "has no LOCK net"              lock_crossings "$delays" "$report" --inject no-lock
expect_failure lock_no_sink   "reaches no flop in clk_sdram" lock_crossings "$delays" "$report" --inject no-sink
expect_failure lock_unread    "no routed delay"              lock_crossings "$delays" "$report" --inject unread
expect_failure lock_no_delays "cannot read"                  lock_crossings "$missing" "$report"

echo "routed-demo: both checks pass on the demonstration design and fail on all $planted planted faults"
