#!/usr/bin/env bash
# =============================================================================
# run.sh : Carrier search unit testbench over the search vectors
# =============================================================================
# usage: tb/unit/sof/run.sh [CASE_DIR ...]      (default tests/cases/search_*)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/sof/tb
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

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
  "$root/tb/unit/sof/tb_acq_carrier_search.sv"
)

verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_acq_carrier_search --Mdir "$build/obj" -o tb_acq_carrier_search \
  "${sources[@]}" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

# -----------------------------------------------------------------------------
# Cases: a fixed result delay with random gaps, random delays and gaps, and
# the fixed delay at the minimum sample spacing
# -----------------------------------------------------------------------------

if [ $# -gt 0 ]; then
  cases=("$@")
else
  shopt -s nullglob
  cases=("$root"/tests/cases/search_*)
fi
[ ${#cases[@]} -gt 0 ] || { echo "FAIL: no search cases found"; exit 1; }

status=0
for dir in "${cases[@]}"; do
  name=$(basename "$dir")
  for run in "delay=2000 gaps=1 seed=1" "delay=0 gaps=1 seed=2" "delay=2000 gaps=0 seed=3" \
             "delay=2000 gaps=1 seed=4 replay=reset" "delay=2000 gaps=1 seed=5 replay=restart" \
             "delay=2000 gaps=0 seed=6 replay=enable"; do
    set -- $run
    log="$build/$name.${1/=/}.${2/=/}${4:+.${4#*=}}.log"
    if "$build/obj/tb_acq_carrier_search" +case="$dir" ${run// / +} > "$log" 2>&1 \
       && grep -q "^PASS" "$log"; then
      echo "PASS $name ($run)"
    else
      echo "FAIL $name ($run), see $log"
      grep -m 5 -E "Error|FAIL|differs" -A 2 "$log" || tail -5 "$log"
      status=1
    fi
  done
done

# -----------------------------------------------------------------------------
# Planted faults: each run must fail
# -----------------------------------------------------------------------------

dir=${cases[0]}
bad=$build/bad_events
rm -rf "$bad"
cp -r "$dir" "$bad"
# metric of the first window event one higher
python3 - "$dir/events.txt" "$bad/events.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
fields = lines[0].split()
fields[5] = "%09x" % (int(fields[5], 16) + 1)
lines[0] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
PY

# a complete window at the fault missing from fault.txt
fault_dir=
for dir in "${cases[@]}"; do
  [ "$(basename "$dir")" = search_fault_fill ] && fault_dir=$dir
done
bad_fault=$build/bad_fault
rm -rf "$bad_fault"
if [ -n "$fault_dir" ]; then
  cp -r "$fault_dir" "$bad_fault"
  grep -v '^held' "$fault_dir/fault.txt" > "$bad_fault/fault.txt"
fi

for fault in "events" "fault" "spacing" "copy" "stall" "verdict" "late"; do
  log="$build/fault_$fault.log"
  if [ "$fault" = events ]; then
    "$build/obj/tb_acq_carrier_search" +case="$bad" +delay=2000 +gaps=1 +seed=1 > "$log" 2>&1 || true
  elif [ "$fault" = fault ]; then
    if [ -z "$fault_dir" ]; then
      echo "FAIL planted fault 'fault': search_fault_fill is not among the cases"
      status=1
      continue
    fi
    "$build/obj/tb_acq_carrier_search" +case="$bad_fault" +delay=2000 +gaps=1 +seed=1 > "$log" 2>&1 || true
  else
    "$build/obj/tb_acq_carrier_search" +case="$dir" +delay=2000 +gaps=0 +seed=1 +inject=$fault > "$log" 2>&1 || true
  fi
  if grep -q "^PASS" "$log" || ! grep -q "Error" "$log"; then
    echo "FAIL planted fault '$fault' was not caught, see $log"
    status=1
  else
    echo "PASS planted fault '$fault' caught: $(grep -m 1 -o 'Assertion failed.*\|differs.*' "$log" | cut -c1-100)"
  fi
done

exit $status
