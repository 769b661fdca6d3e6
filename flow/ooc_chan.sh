#!/bin/sh
# ============================================================================
# ooc_chan.sh : Out-of-context synthesis and timing of one channelizer
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/chan/ooc}
SEEDS=${SEEDS:-"1 2 3"}
SYNTH_OPTIONS=${SYNTH_OPTIONS:-}

mkdir -p "$BUILD"
cd "$ROOT"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SOURCES="rtl/generated/acq_pkg.sv rtl/generated/acq_mix_rom.sv rtl/chan/acq_chan_halfband.sv
  rtl/chan/acq_chan_matched.sv rtl/chan/acq_chan_agc.sv rtl/chan/acq_channelizer.sv"

TMPDIR=/tmp yosys -q -l "$BUILD/synth.log" \
  -p "read_slang -D SYNTHESIS $(echo $SOURCES) --top acq_channelizer" \
  -p "synth_ecp5 $SYNTH_OPTIONS -top acq_channelizer -json $BUILD/chan.json" \
  -p "tee -o $BUILD/synth_stat.txt stat"

# ----------------------------------------------------------------------------
# Place and route, one process per seed (three at most)
# ----------------------------------------------------------------------------

# 107 MHz leaves a third of margin over the 80 MHz clk_dp out of context
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$BUILD/chan.json" --freq 107 --seed "$seed" \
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
