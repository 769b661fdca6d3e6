#!/bin/sh
# ============================================================================
# ooc.sh : Out-of-context timing of the capture and replay unit
# ============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${REPLAY_BUILD:-$ROOT/build/replay}/ooc
SEEDS=${SEEDS:-"1 2"}
export TMPDIR=/tmp

mkdir -p "$BUILD"
cd "$ROOT"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SOURCES="rtl/sdram/acq_sdram_pkg.sv rtl/io/acq_reset_sync.sv rtl/infra/acq_async_fifo.sv
  rtl/sdram/acq_sdram_ctrl.sv rtl/sdram/acq_sdram_handshake.sv rtl/sdram/acq_sdram_capture.sv
  rtl/sdram/acq_sdram_presenter.sv rtl/sdram/acq_sdram_scheduler.sv rtl/sdram/acq_sdram_replay.sv"

yosys -q -l "$BUILD/synth.log" \
  -p "read_slang -D SYNTHESIS $(echo $SOURCES) --top acq_sdram_replay" \
  -p "synth_ecp5 -top acq_sdram_replay -json $BUILD/replay.json" \
  -p "tee -o $BUILD/synth_stat.txt stat"

# ----------------------------------------------------------------------------
# Place and route, one process per seed
# ----------------------------------------------------------------------------

# A third of margin over each clock: 107 MHz for clk_dp, 133 MHz for
# clk_sdram. Paths between the two are asynchronous and not timed here.
cat > "$BUILD/clocks.py" <<'PYTHON'
ctx.addClock("clk_dp", 107)
ctx.addClock("clk_sdram", 133)
PYTHON

for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$BUILD/replay.json" --pre-pack "$BUILD/clocks.py" --seed "$seed" \
    --report "$BUILD/pnr_s$seed.json" -l "$BUILD/pnr_s$seed.log" > /dev/null 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

status=0
grep -E "Total LUT4s|TRELLIS_FF:|DP16KD:" "$BUILD/pnr_s$(echo $SEEDS | cut -d' ' -f1).log"
for seed in $SEEDS; do
  for clock in clk_dp clk_sdram; do
    fmax=$(grep "Max frequency for clock *'$clock'" "$BUILD/pnr_s$seed.log" | tail -1)
    if [ -z "$fmax" ]; then
      echo "seed $seed: no timing report for $clock"
      status=1
    else
      echo "seed $seed: $fmax"
      echo "$fmax" | grep -q PASS || status=1
    fi
  done
done
exit $status
