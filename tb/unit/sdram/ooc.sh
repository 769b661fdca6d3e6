#!/bin/sh
# ============================================================================
# ooc.sh : Out-of-context synthesis and timing of the SDRAM controller
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${SDRAM_BUILD:-$ROOT/build/sdram}/ooc
SEEDS=${SEEDS:-"1 2"}
export TMPDIR=/tmp

mkdir -p "$BUILD"
cd "$ROOT"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

yosys -q -l "$BUILD/synth.log" \
  -p "read_slang rtl/sdram/acq_sdram_ctrl.sv --top acq_sdram_ctrl" \
  -p "synth_ecp5 -top acq_sdram_ctrl -json $BUILD/sdram.json" \
  -p "tee -o $BUILD/synth_stat.txt stat"

# ----------------------------------------------------------------------------
# Place and route, one process per seed
# ----------------------------------------------------------------------------

# 133 MHz leaves a third of margin over the 100 MHz clk_sdram
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$BUILD/sdram.json" --freq 133 --seed "$seed" \
    --report "$BUILD/pnr_s$seed.json" -l "$BUILD/pnr_s$seed.log" > /dev/null 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

status=0
grep -E "Total LUT4s|TRELLIS_FF:" "$BUILD/pnr_s$(echo $SEEDS | cut -d' ' -f1).log"
for seed in $SEEDS; do
  fmax=$(grep "Max frequency for clock" "$BUILD/pnr_s$seed.log" | tail -1)
  if [ -z "$fmax" ]; then
    echo "seed $seed: no timing report"
    status=1
  else
    echo "seed $seed: $fmax"
    echo "$fmax" | grep -q PASS || status=1
  fi
done
exit $status
