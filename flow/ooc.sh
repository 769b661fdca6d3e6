#!/usr/bin/env bash
# =============================================================================
# ooc.sh : Out-of-context synthesis and timing of one unit
# =============================================================================
# usage: KEEP=... IMAGE_PATH=... [UNIT_PATH=...] flow/ooc.sh TOP OUT_DIR CLOCK=MHZ [CLOCK=MHZ ...]
#        (SEEDS, EXTRA_SOURCES)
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
# Keep list of the image
# -----------------------------------------------------------------------------

# KEEP is the image's keep list, with paths from the image's top. The
# entries under IMAGE_PATH, the unit's instance in the image, move to
# UNIT_PATH, its instance in TOP (empty for TOP itself), and the others are
# left out. Each entry that moves must select a wire of the unit, so that a
# renamed register fails the run instead of leaving its copies merged.
[ -n "${KEEP+set}" ] || { echo "ooc $top: KEEP, the image's keep list, is not set"; exit 1; }
[ -n "${IMAGE_PATH:-}" ] || { echo "ooc $top: IMAGE_PATH, the unit's instance in the image, is not set"; exit 1; }
unit_prefix=${UNIT_PATH:+$UNIT_PATH.}

set -f
entries=()
for token in $KEEP; do
  case $token in
    %*) [ ${#entries[@]} -gt 0 ] && entries[-1]+=" $token" ;;
    *) entries+=("$token") ;;
  esac
done
set +f

keep=""
checks=""
applied=0
for entry in "${entries[@]}"; do
  pattern=${entry%% *}
  kind=${pattern%%:*}
  path=${pattern#*:}
  case $path in
    "$IMAGE_PATH".*) ;;
    *) continue ;;
  esac
  moved="$kind:$unit_prefix${path#"$IMAGE_PATH".}"
  keep+=" $moved${entry#"$pattern"}"
  checks+="select -assert-any $moved; "
  applied=$((applied + 1))
done
echo "keep list: $applied of ${#entries[@]} entries under $IMAGE_PATH"
keep_pass=()
[ $applied -eq 0 ] || keep_pass=(-p "${checks}setattr -set keep 1$keep")

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The whole source list is read, and slang elaborates only what TOP
# instantiates. A test wrapper comes in through EXTRA_SOURCES.
yosys -q -l "$out/synth.log" \
  -p "read_slang -D SYNTHESIS $(tr '\n' ' ' < flow/sources.f) ${EXTRA_SOURCES:-} --top $top" \
  "${keep_pass[@]}" \
  -p "synth_ecp5 -top $top -json $out/$top.json" \
  -p "tee -q -o $out/synth_stat.txt stat" > /dev/null 2>&1 \
  || {
    empty=$(grep -m 1 -o 'selection is empty: .*' "$out/synth.log")
    if [ -n "$empty" ]; then
      echo "ooc $top: keep entry ${empty#selection is empty: } matches nothing in the unit"
    else
      tail -n 20 "$out/synth.log"
    fi
    echo "ooc $top: synthesis failed"
    exit 1
  }

# large nets of each clock
for clock in "${clocks[@]}"; do
  name=${clock%%=*}
  python3 flow/fanout.py "$out/$top.json" --clock "$name" --min-sinks 300 > "$out/fanout_$name.txt" 2>&1 \
    || { cat "$out/fanout_$name.txt"; echo "ooc $top: no fan-out list for $name"; exit 1; }
  head -n 1 "$out/fanout_$name.txt"
done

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
