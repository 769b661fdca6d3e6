#!/usr/bin/env bash
# =============================================================================
# run.sh : Release race of a decision commit, directed case
# =============================================================================
# usage: tb/unit/race/run.sh [CASE_DIR]      (default tests/cases/search_merge)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/race/tb
case_dir=${1:-$root/tests/cases/search_merge}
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
  "$root/rtl/hdr/acq_hdr_decision.sv"
  "$root/tb/unit/race/tb_acq_release_race.sv"
)

verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_acq_release_race --Mdir "$build/obj" -o tb_acq_release_race \
  "${sources[@]}" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
sim=$build/obj/tb_acq_release_race

# -----------------------------------------------------------------------------
# Directed case: commits from three cycles before the release to one after,
# then restarts one to three cycles after it with the prediction queue full
# -----------------------------------------------------------------------------

status=0
log=$build/race.log
if "$sim" +case="$case_dir" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
  echo "PASS release race: $(grep -c '^offset' "$log") offsets, $(grep -c '^restart' "$log") restarts"
  grep -E '^(calibration|offset|restart)' "$log"
else
  echo "FAIL release race, see $log"
  grep -E '^(calibration|offset|restart)|Error|Fatal' "$log" | head -20 || tail -5 "$log"
  status=1
fi

# -----------------------------------------------------------------------------
# Planted faults: each run must fail
# -----------------------------------------------------------------------------

# blind: the decision unit never sees a release; span: every result carries
# code word 1, the frame length of the buffer's previous window. Both fail on
# the offsets, so these runs leave out the restart passes.
for fault in blind span; do
  log=$build/fault_$fault.log
  "$sim" +case="$case_dir" +inject=$fault +restarts= > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" || ! grep -q "Error" "$log"; then
    echo "FAIL planted fault '$fault' was not caught, see $log"
    status=1
  else
    echo "PASS planted fault '$fault' caught: $(grep -m 1 -o 'Error: .*' "$log" | cut -c1-110)"
  fi
done

# DROPS without the restart gate: a copy of the window control counts the
# full prediction queue at a restart in the release apply step. Only the
# restart passes run, and the pass at R + 2 must fail on DROPS.
fault_dir=$build/fault_drops
rm -rf "$fault_dir"
mkdir -p "$fault_dir"
python3 - "$root/rtl/sof/acq_window_control.sv" "$fault_dir/acq_window_control.sv" <<'PYTHON'
import sys
original = "if (drop_now || predict_now && predict_full && !restart)"
text = open(sys.argv[1]).read()
if text.count(original) != 1:
    sys.exit("planted fault text found %d times in %s" % (text.count(original), sys.argv[1]))
open(sys.argv[2], "w").write(text.replace(original, "if (drop_now || predict_now && predict_full)"))
PYTHON
fault_sources=()
for file in "${sources[@]}"; do
  if [ "$file" = "$root/rtl/sof/acq_window_control.sv" ]; then
    file=$fault_dir/acq_window_control.sv
  fi
  fault_sources+=("$file")
done
log=$fault_dir/restart.log
if ! verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_acq_release_race --Mdir "$fault_dir/obj" -o tb_acq_release_race \
     "${fault_sources[@]}" > "$fault_dir/verilator.log" 2>&1; then
  echo "FAIL planted fault 'drops' does not build, see $fault_dir/verilator.log"
  status=1
else
  "$fault_dir/obj/tb_acq_release_race" +case="$case_dir" +offsets= +restarts=1,2,3 > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" || ! grep -q "^Error: restart R + 2: DROPS" "$log"; then
    echo "FAIL planted fault 'drops' was not caught at the restart in R + 2, see $log"
    status=1
  else
    echo "PASS planted fault 'drops' caught: $(grep -m 1 -o 'Error: .*' "$log" | cut -c1-110)"
  fi
fi

exit $status
