#!/bin/sh
# ============================================================================
# ooc_sym.sh : Out-of-context synthesis and timing of the symbol path
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/sym/ooc}
SEEDS=${SEEDS:-"1 2"}
SYNTH_OPTIONS=${SYNTH_OPTIONS:-}

mkdir -p "$BUILD"
cd "$ROOT"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SOURCES="rtl/generated/acq_pkg.sv rtl/generated/acq_sym_pkg.sv rtl/generated/acq_mix_rom.sv
  rtl/generated/acq_code_rom.sv rtl/sof/acq_sof_cordic.sv
  rtl/sym/acq_sym_delay.sv rtl/sym/acq_sym_engine.sv rtl/sym/acq_sym_carrier.sv
  rtl/sym/acq_sym_estimate.sv rtl/sym/acq_symbol_path.sv"

TMPDIR=/tmp yosys -q -l "$BUILD/synth.log" \
  -p "read_slang -D SYNTHESIS $(echo $SOURCES) --top acq_symbol_path" \
  -p "synth_ecp5 $SYNTH_OPTIONS -top acq_symbol_path -json $BUILD/sym.json" \
  -p "tee -o $BUILD/synth_stat.txt stat"

# ----------------------------------------------------------------------------
# Place and route, one process per seed
# ----------------------------------------------------------------------------

# 107 MHz leaves a third of margin over the 80 MHz clk_dp out of context
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$BUILD/sym.json" --freq 107 --seed "$seed" \
    --report "$BUILD/pnr_s$seed.json" -l "$BUILD/pnr_s$seed.log" > /dev/null 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

status=0
grep -E "Total LUT4s|TRELLIS_FF:|MULT18X18D:|DP16KD:" "$BUILD/pnr_s$(echo $SEEDS | cut -d' ' -f1).log"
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
