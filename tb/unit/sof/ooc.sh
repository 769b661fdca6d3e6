#!/usr/bin/env bash
# =============================================================================
# ooc.sh : Out-of-context synthesis, place and route of the carrier search
# =============================================================================
# usage: tb/unit/sof/ooc.sh [SEED ...]          (default seed 1)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/sof/ooc
mkdir -p "$out"
export TMPDIR=/tmp
seeds=("${@:-1}")

sources=(
  "$root/rtl/generated/acq_pkg.sv"
  "$root/rtl/sof/acq_sof_pkg.sv"
  "$root/rtl/sof/acq_sof_ram_sdp.sv"
  "$root/rtl/sof/acq_sof_ram_tdp.sv"
  "$root/rtl/sof/acq_sof_ring.sv"
  "$root/rtl/sof/acq_sof_correlator.sv"
  "$root/rtl/sof/acq_sof_detector.sv"
  "$root/rtl/sof/acq_sof_cordic.sv"
  "$root/rtl/sof/acq_window_store.sv"
  "$root/rtl/sof/acq_window_control.sv"
  "$root/rtl/sof/acq_carrier_search.sv"
)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

yosys -q -l "$out/synth.log" -p "read_slang ${sources[*]} --top acq_carrier_search; \
  synth_ecp5 -top acq_carrier_search -json $out/acq_carrier_search.json; \
  tee -o $out/synth_stat.txt stat"

# -----------------------------------------------------------------------------
# Place and route at 80 MHz plus a third, one process per seed
# -----------------------------------------------------------------------------

for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq 107 --seed "$seed" --json "$out/acq_carrier_search.json" \
    --report "$out/report$seed.json" --log "$out/nextpnr$seed.log" > /dev/null 2>&1 &
done
wait

for seed in "${seeds[@]}"; do
  echo "=== seed $seed"
  grep -E "Max frequency for clock|Device utilisation" -A0 "$out/nextpnr$seed.log" | tail -3
  python3 "$root/flow/pnr_report.py" "$out/report$seed.json" --log "$out/nextpnr$seed.log" --paths 1 || true
done
