#!/bin/sh
# ============================================================================
# run.sh : Capture and replay bench, with planted faults
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${REPLAY_BUILD:-$(cd "$ROOT" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/replay}
TB=$ROOT/tb/unit/replay
JOBS=${JOBS:-4}
export TMPDIR=/tmp

mkdir -p "$BUILD"

SOURCES="$ROOT/rtl/generated/acq_pkg.sv $ROOT/rtl/sdram/acq_sdram_pkg.sv
  $ROOT/rtl/io/acq_reset_sync.sv $ROOT/rtl/infra/acq_async_fifo.sv $ROOT/rtl/infra/acq_regs.sv
  $ROOT/rtl/sdram/acq_sdram_ctrl.sv $ROOT/rtl/sdram/acq_sdram_handshake.sv
  $ROOT/rtl/sdram/acq_sdram_capture.sv $ROOT/rtl/sdram/acq_sdram_presenter.sv
  $ROOT/rtl/sdram/acq_sdram_scheduler.sv $ROOT/rtl/sdram/acq_sdram_replay.sv
  $ROOT/tb/models/sdram_model.sv $TB/tb_replay.sv"

# Runs of the full buffer, then of the buffer shortened to 8 pages
RUNS_FULL="basic host seams s4 s9 s11 s6 s7 s10 s3 dp_reset carrier"
RUNS_SHORT="s1 s2 s8"

FAILED=""

# Builds with the rtl folder $1 into $2, buffer of $3 pages
build() {
  rm -rf "$2/obj"
  mkdir -p "$2"
  sources=$(echo "$SOURCES" | sed "s|$ROOT/rtl|$1|g")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_replay -GPAGES="$3" -I"$TB" $sources \
    -Mdir "$2/obj" -o sim -j "$JOBS" > "$2/build.log" 2>&1
}

# Runs test $2 of the build in $1, returns 0 on PASS
run() {
  log=$1/$2.log
  timeout 1200 "$1/obj/sim" +test="$2" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL|check|figures)|ERROR|Error" "$log" | head -12 | sed 's/^/  /'
  [ $status -eq 0 ] && grep -q "^PASS" "$log"
}

run_tests() {
  for size in full short; do
    if [ $size = full ]; then pages=32768; runs=$RUNS_FULL; else pages=8; runs=$RUNS_SHORT; fi
    [ -z "$runs" ] && continue
    dir=$BUILD/$size
    echo "build, buffer of $pages pages"
    if ! build "$ROOT/rtl" "$dir" $pages; then
      echo "  build failed, see $dir/build.log"; FAILED="$FAILED build_$size"; continue
    fi
    for test in $runs; do
      echo " run $test"
      run "$dir" "$test" || FAILED="$FAILED $test"
    done
  done
}

# ----------------------------------------------------------------------------
# Planted faults, each must fail its run with its own message
# ----------------------------------------------------------------------------

# case @ message @ buffer @ run @ file @ text to replace @ replacement, with \n
# for a line break
MUTANTS='
S1@replayed sample|CAUSE@short@s1@sdram/acq_sdram_scheduler.sv@assign overwrite    = take_capture \&\& reader_active \&\& overwrite_due;@assign overwrite    = 1'"'"'b0;
S2@no start was stopped|replayed sample@short@s2@sdram/acq_sdram_scheduler.sv@        end else if (start_stale) begin@        end else if (1'"'"'b0) begin
S3@SEAM_HEAD|replayed sample|CAUSE@full@s3@sdram/acq_sdram_capture.sv@    if (rst || link_lost) begin\n      capturing     <= 1'"'"'b0;@    if (rst) begin\n      capturing     <= 1'"'"'b0;
S4@replayed sample|END@full@s4@sdram/acq_sdram_presenter.sv@        copy.closed <= 1'"'"'b1;\n@
S6@HOST_ADDR|IGNORED@full@s6@infra/acq_regs.sv@            if (host_busy) host_ignored <= 1'"'"'b1;\n            else           host_address <= request_data[23:0];@            host_address <= request_data[23:0];
S7@ENABLE set while STOPPING@full@s7@infra/acq_regs.sv@request_data[0] \&\& !replay_enable \&\& !replay_status[5]@request_data[0] \&\& !replay_enable
S8@no replay running@short@s8@sdram/acq_sdram_presenter.sv@          if (notice_pending \&\& !notice_data[0]) begin\n            fifo_flush <= 1'"'"'b1;@          if (notice_pending) begin\n            fifo_flush <= 1'"'"'b1;
S9@replayed sample@full@s9@sdram/acq_sdram_scheduler.sv@completed_any \&\& reader_page <= completed_high@(completed_any ? reader_page <= completed_high + 1'"'"'b1 : reader_page == '"'"'0)
S10@replayed sample|seam entry|CAUSE@full@s10@sdram/acq_sdram_presenter.sv@    next_kept   <= head_distance != '"'"'0 \&\& head_distance[31:8] == '"'"'0\n                   \&\& (!head_distance[7] || head_distance[6:1] == '"'"'0);@    next_kept   <= 1'"'"'b1;
S11@first replayed count|replayed sample@full@s11@sdram/acq_sdram_presenter.sv@          if (notice_pending \&\& !notice_data[0]) begin\n            fifo_flush <= 1'"'"'b1;@          if (notice_pending \&\& !notice_data[0]) begin
drain@restarted with a buffer busy@full@basic@sdram/acq_sdram_presenter.sv@if (timer == '"'"'0 \&\& buffers_free[carrier]) begin@if (timer == '"'"'0) begin
count@replayed sample@full@basic@sdram/acq_sdram_presenter.sv@replay_tag <= replay_tag + (48'"'"'d4 << copy.rate);@replay_tag <= replay_tag + (48'"'"'d8 << copy.rate);
abort@ABORTED@full@s3@sdram/acq_sdram_replay.sv@host_aborted    <= host_pending_dp;@host_aborted    <= 1'"'"'b0;
carrier@carrier disabled during the replay|did not stop@full@carrier@sdram/acq_sdram_presenter.sv@carrier_lost <= !carrier_enable[copy.carrier] || carrier_rate[copy.carrier] != copy.rate;@carrier_lost <= 1'"'"'b0;
mask@DQM in the burst@full@dp_reset@sdram/acq_sdram_scheduler.sv@assign write_mask = write_kind == WRITE_CAPTURE \&\& !sample_held;@assign write_mask = 1'"'"'b0;
order@data in the burst cut@full@dp_reset@sdram/acq_sdram_scheduler.sv@WRITE_CAPTURE: write_data = word_odd ? sample_data[15:0] : sample_data[31:16];@WRITE_CAPTURE: write_data = word_odd ? sample_data[31:16] : sample_data[15:0];
'

# Plants one fault, builds and runs its test, and prints one line
run_mutant() {
  index=$1
  name=$2
  message=$3
  size=$4
  test=$5
  file=$6
  original=$7
  replacement=$8
  dir=$BUILD/mutant_$index
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$ROOT/rtl" "$dir/rtl"
  if ! python3 "$ROOT/scripts/plant_fault.py" "$dir/rtl/$file" "$original" "$replacement"; then
    echo "  fault $name could not be planted"
    echo "$name" >> "$BUILD/mutants_failed"
    return
  fi
  pages=32768
  [ "$size" = short ] && pages=8
  if ! build "$dir/rtl" "$dir" $pages; then
    echo "  fault $name: build failed, see $dir/build.log"
    echo "$name" >> "$BUILD/mutants_failed"
    return
  fi
  run "$dir" "$test" > /dev/null
  log=$dir/$test.log
  if ! grep -q "^PASS" "$log" && grep -Eq "(ERROR|Error).*($message)" "$log"; then
    echo "  fault $name in $file, run $test: caught, $(grep -Em 1 "(ERROR|Error).*($message)" "$log" | cut -c1-110)"
  else
    echo "  fault $name in $file, run $test: NOT caught"
    echo "$name" >> "$BUILD/mutants_failed"
  fi
}

# Four faults run at a time, since one after another they took most of this
# unit's time. Their reports are printed in order.
run_mutants() {
  echo "planted faults"
  rm -f "$BUILD/mutants_failed"
  index=0
  running=""
  printf '%s\n' "$MUTANTS" | {
    while IFS='@' read -r name message size test file original replacement; do
      [ -z "$name" ] && continue
      [ -n "${FAULTS:-}" ] && ! echo " $FAULTS " | grep -q " $name " && continue
      index=$((index + 1))
      run_mutant $index "$name" "$message" "$size" "$test" "$file" "$original" "$replacement" \
        > "$BUILD/mutant_$index.report" 2>&1 &
      running="$running $!"
      set -- $running
      if [ $# -ge 4 ]; then
        wait "$1"
        shift
        running="$*"
      fi
    done
    wait
    number=1
    while [ $number -le $index ]; do
      cat "$BUILD/mutant_$number.report"
      number=$((number + 1))
    done
  }
  if [ -s "$BUILD/mutants_failed" ]; then
    FAILED="$FAILED $(tr '\n' ' ' < "$BUILD/mutants_failed")"
  fi
  rm -f "$BUILD/mutants_failed"
}

TARGETS=${*:-tests mutants}
for target in $TARGETS; do
  case $target in
    tests)   run_tests ;;
    mutants) run_mutants ;;
    *) echo "unknown target $target"; FAILED="$FAILED $target" ;;
  esac
done

if [ -n "$FAILED" ]; then
  echo "FAIL:$FAILED"
  exit 1
fi
echo "PASS: $TARGETS"
