#!/usr/bin/env bash
# =============================================================================
# run.sh : Symbol path unit testbench over the sym vectors
# =============================================================================
# usage: tb/unit/sym/run.sh [RTL_SYM_DIR]      (default rtl/sym)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/sym/tb
sym_dir=$(cd "${1:-$root/rtl/sym}" && pwd)
cases=$root/tests/cases
export TMPDIR=/tmp
mkdir -p "$build"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

models=("$root/tb/models/ecp5_sim_pkg.sv")
for file in "$root"/tb/models/*.sv; do
  [ "$file" != "$root/tb/models/ecp5_sim_pkg.sv" ] && models+=("$file")
done

# Builds the testbench into folder $2 from the image's source list, with
# rtl/sym taken from folder $1
build_sim() {
  local sources=()
  while read -r file; do
    case $file in
      ''|'#'*) ;;
      rtl/sym/*) sources+=("$1/${file#rtl/sym/}") ;;
      *) sources+=("$root/$file") ;;
    esac
  done < "$root/flow/sources.f"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_acq_symbol_path --Mdir "$2" -o tb_acq_symbol_path \
    "${models[@]}" "${sources[@]}" "$root/tb/unit/sym/tb_acq_symbol_path.sv" > "$2.log" 2>&1
}

build_sim "$sym_dir" "$build/obj" || { tail -30 "$build/obj.log"; echo "FAIL: build"; exit 1; }
sim=$build/obj/tb_acq_symbol_path

# -----------------------------------------------------------------------------
# Runs: case, scenario and options
# -----------------------------------------------------------------------------

runs=(
  "sym_short plain seed=1"
  "sym_short plain seed=2 jitter=0 gaps=1 ready_max=4000"
  "sym_rules plain seed=3"
  "sym_rates plain seed=4 gaps=1"
  "sym_four plain seed=5"
  "sym_four plain seed=6 jitter=0 ready_max=0"
  "sym_queue plain seed=13"
  "sym_collide plain seed=3 ready_max=0 claims_min=1"
  "sym_rules disable seed=7"
  "sym_short disable seed=8 cut=70"
  "sym_rules fault seed=9"
  "sym_four fault seed=10 cut=60"
  "sym_short reset seed=11"
  "sym_rates reset seed=12 cut=45"
  "sym_start_mixed plain seed=21"
  "sym_start_mixed disable seed=22 cut=40"
  "sym_start_bpsk plain seed=23 gaps=1"
  "sym_start_false plain seed=24"
  "sym_start_false reset seed=25 cut=45"
  "sym_start_gaps plain seed=26 jitter=0"
  "sym_start_gaps fault seed=27 cut=50"
  "sym_start_level plain seed=31"
  "sym_start_strong plain seed=32 gaps=1"
  "sym_start_code3 plain seed=33 jitter=0"
)

status=0
latency=0
spacing=1000000
for run in "${runs[@]}"; do
  set -- $run
  name=$1
  scenario=$2
  shift 2
  options=()
  for option in "$@"; do options+=("+$option"); done
  log="$build/$name.$scenario.${1/=/}.log"
  [ -d "$cases/$name" ] || { echo "FAIL $name: case folder missing"; status=1; continue; }
  if "$sim" +case="$cases/$name" +scenario="$scenario" "${options[@]}" > "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    echo "PASS $name $scenario ($*): $(grep -m 1 "closest spacing" "$log")"
    measured=$(sed -n 's/.*closest spacing \([0-9]*\) cycles, longest latency \([0-9]*\) cycles/\1 \2/p' "$log")
    set -- $measured
    [ "$1" -lt "$spacing" ] && spacing=$1
    [ "$2" -gt "$latency" ] && latency=$2
  else
    echo "FAIL $name $scenario ($*), see $log"
    grep -m 8 -E "ERROR|FAIL|Error|Assert" "$log" || tail -5 "$log"
    status=1
  fi
done
echo "closest spacing $spacing cycles, longest latency $latency cycles over all runs"

# -----------------------------------------------------------------------------
# Planted faults: each run must fail
# -----------------------------------------------------------------------------

# Only meaningful once every run above passes
if [ $status -ne 0 ]; then
  echo "FAIL: planted faults not run, a run above failed"
  exit 1
fi

# one symbol value and one counter of the vectors off by one
bad=$build/bad
rm -rf "$bad"
mkdir -p "$bad"
cp -r "$cases/sym_short" "$bad/symbol"
cp -r "$cases/sym_rules" "$bad/counter"
python3 - "$bad" <<'PY'
import sys
path = sys.argv[1] + "/symbol/symbols_c0.txt"
lines = open(path).read().split("\n")
fields = lines[5000].split()
fields[1] = "%03x" % ((int(fields[1], 16) + 1) & 0xFFF)
lines[5000] = " ".join(fields)
open(path, "w").write("\n".join(lines))
path = sys.argv[1] + "/counter/counters.txt"
key, value = open(path).read().split()
open(path, "w").write("%s %x\n" % (key, int(value, 16) + 1))
PY

faults=(
  "symbol $bad/symbol seed=1"
  "counter $bad/counter seed=3"
  "latency $cases/sym_four seed=5 latency_max=$((latency - 1))"
  "spacing $cases/sym_four seed=5 spacing_min=$((spacing + 1))"
  "claims $cases/sym_collide seed=4 ready_max=0 claims_min=1"
)
for fault in "${faults[@]}"; do
  set -- $fault
  name=$1
  dir=$2
  shift 2
  options=()
  for option in "$@"; do options+=("+$option"); done
  log="$build/fault_$name.log"
  "$sim" +case="$dir" "${options[@]}" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" || ! grep -q "^ERROR" "$log"; then
    echo "FAIL planted fault '$name' was not caught, see $log"
    status=1
  else
    echo "PASS planted fault '$name' caught: $(grep -m 1 "^ERROR" "$log" | cut -c1-110)"
  fi
done

# -----------------------------------------------------------------------------
# Planted RTL faults: each copy of the symbol path must fail its run
# -----------------------------------------------------------------------------

# name @ file @ text to replace @ replacement @ run (case and options)
rtl_faults=(
  "gate@acq_sym_estimate.sv@power < LEVEL_POWER;@power <= LEVEL_POWER;@sym_start_level seed=31"
  "tracked_code3@acq_sym_carrier.sv@acquired ? PAYLOAD_DECIDED[k] : PAYLOAD_TRACKED[k];@acquired ? PAYLOAD_DECIDED[k] : PAYLOAD_TRACKED[k] || k == 3;@sym_start_code3 seed=33 jitter=0"
  "strong_keeps_start@acq_sym_carrier.sv@          starting    <= head_weak;@          starting    <= head_weak || starting;@sym_start_strong seed=32 gaps=1"
)
for fault in "${rtl_faults[@]}"; do
  IFS=@ read -r name file original replacement run <<< "$fault"
  dir=$build/rtl_$name
  rm -rf "$dir"
  mkdir -p "$dir/sym"
  cp "$sym_dir"/*.sv "$dir/sym/"
  if ! python3 "$root/scripts/plant_fault.py" "$dir/sym/$file" "$original" "$replacement"; then
    echo "FAIL planted RTL fault '$name' could not be planted in $file"
    status=1
    continue
  fi
  if ! build_sim "$dir/sym" "$dir/obj"; then
    echo "FAIL planted RTL fault '$name' does not build, see $dir/obj.log"
    status=1
    continue
  fi
  set -- $run
  case_name=$1
  shift
  options=()
  for option in "$@"; do options+=("+$option"); done
  log=$dir/run.log
  "$dir/obj/tb_acq_symbol_path" +case="$cases/$case_name" +scenario=plain "${options[@]}" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" || ! grep -q "^ERROR" "$log"; then
    echo "FAIL planted RTL fault '$name' was not caught by $case_name, see $log"
    status=1
  else
    echo "PASS planted RTL fault '$name' caught by $case_name: $(grep -m 1 "^ERROR" "$log" | cut -c1-110)"
  fi
done

exit $status
