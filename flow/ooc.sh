#!/usr/bin/env bash
# =============================================================================
# ooc.sh : Out-of-context synthesis and timing of one unit
# =============================================================================
# usage: flow/ooc.sh TOP OUT_DIR CLOCK=MHZ [CLOCK=MHZ ...]   (SEEDS, EXTRA_SOURCES)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
out=$2
shift 2
clocks=("$@")
[ ${#clocks[@]} -gt 0 ] || { echo "usage: ooc.sh TOP OUT_DIR CLOCK=MHZ [CLOCK=MHZ ...]"; exit 2; }
seeds=(${SEEDS:-1 2})
mkdir -p "$out"
cd "$root"
export TMPDIR=/tmp

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The whole source list is read, and slang elaborates only what TOP
# instantiates. A test wrapper comes in through EXTRA_SOURCES.
yosys -q -l "$out/synth.log" \
  -p "read_slang -D SYNTHESIS $(tr '\n' ' ' < flow/sources.f) ${EXTRA_SOURCES:-} --top $top" \
  -p "synth_ecp5 -top $top -json $out/$top.json" \
  -p "tee -q -o $out/synth_stat.txt stat" > /dev/null 2>&1 \
  || { tail -n 20 "$out/synth.log"; echo "ooc $top: synthesis failed"; exit 1; }

# -----------------------------------------------------------------------------
# Place and route, one process per seed
# -----------------------------------------------------------------------------

# Each clock is given a third above its frequency in the image, because a
# full device takes that margin back. Crossings between them are not timed.
: > "$out/clocks.py"
for clock in "${clocks[@]}"; do
  echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> "$out/clocks.py"
done

for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --pre-pack "$out/clocks.py" --seed "$seed" \
    --report "$out/report$seed.json" --log "$out/nextpnr$seed.log" > /dev/null 2>&1 &
done
wait

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

status=0
grep -E "Total LUT4s|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" \
  "$out/nextpnr${seeds[0]}.log" | head -n 6
for seed in "${seeds[@]}"; do
  for clock in "${clocks[@]}"; do
    name=${clock%%=*}
    line=$(grep -E "Max frequency for clock +'$name(\\\$[A-Za-z_]+)?'" "$out/nextpnr$seed.log" | tail -n 1)
    if [ -z "$line" ]; then
      echo "seed $seed: no timing report for $name"
      status=1
    else
      echo "seed $seed: $line"
      echo "$line" | grep -q PASS || status=1
    fi
  done
done
exit $status
