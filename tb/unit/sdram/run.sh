#!/bin/sh
# ============================================================================
# run.sh : Lint, synthesis and testbench of the SDRAM controller
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${SDRAM_BUILD:-$(cd "$ROOT" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/sdram}
RTL=$ROOT/rtl
TB=$ROOT/tb/unit/sdram
JOBS=${JOBS:-4}
export TMPDIR=/tmp

mkdir -p "$BUILD"
# a list left by an interrupted run would fail this one
rm -f "$BUILD/mutants_failed"

CONTROLLER=$RTL/sdram/acq_sdram_ctrl.sv

# The testbench reaches the pins through the I/O ring and its cell models
MODELS="$ROOT/tb/models/ecp5_sim_pkg.sv"
for file in "$ROOT"/tb/models/*.sv; do
  [ "$file" != "$ROOT/tb/models/ecp5_sim_pkg.sv" ] && MODELS="$MODELS $file"
done

FAILED=""

# Board corners as output delay and return delay in ns: I/O register clock
# to pad plus trace, then trace back
CORNERS="3.4/0.4 5.6/0.6"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Builds the testbench on the controller and I/O ring in $1, into $2
build() {
  rm -rf "$2/obj"
  mkdir -p "$2"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_acq_sdram_ctrl $MODELS "$RTL/io/acq_reset_sync.sv" "$1/acq_io.sv" \
    "$1/acq_sdram_ctrl.sv" "$TB/tb_acq_sdram_ctrl.sv" \
    -Mdir "$2/obj" -o sim -j "$JOBS" > "$2/build.log" 2>&1
}

# Runs a built testbench at one corner. Returns 0 on PASS.
run() {
  out_delay=$(echo "$2" | cut -d/ -f1)
  return_delay=$(echo "$2" | cut -d/ -f2)
  stream_length=$(echo "$2/512" | cut -d/ -f3)
  log=$1/sim_$out_delay.log
  "$1/obj/sim" +output_delay="$out_delay" +return_delay="$return_delay" \
    +stream_length="$stream_length" > "$log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)|ERROR" "$log" | head -4 | sed 's/^/  /'
  [ $status -eq 0 ] && grep -q "^PASS" "$log"
}

# ----------------------------------------------------------------------------
# Lint and synthesis
# ----------------------------------------------------------------------------

run_lint() {
  echo "lint"
  if verilator --lint-only -Wall "$CONTROLLER" --top-module acq_sdram_ctrl \
       > "$BUILD/lint.log" 2>&1; then
    echo "  acq_sdram_ctrl clean"
  else
    echo "  acq_sdram_ctrl has warnings, see $BUILD/lint.log"
    FAILED="$FAILED lint"
  fi
}

run_synth() {
  echo "synth"
  log=$BUILD/synth.log
  if yosys -q -l "$log" -p "read_slang $CONTROLLER --top acq_sdram_ctrl; synth_ecp5 -top acq_sdram_ctrl; stat" \
       > /dev/null 2>&1; then
    luts=$(awk '/Printing statistics/{f=1} f && /LUT4/{print $1; exit}' "$log")
    flops=$(awk '/Printing statistics/{f=1} f && /TRELLIS_FF/{print $1; exit}' "$log")
    echo "  acq_sdram_ctrl: ${luts:-0} LUT4, ${flops:-0} flops"
  else
    echo "  acq_sdram_ctrl failed, see $log"
    FAILED="$FAILED synth"
  fi
}

run_test() {
  echo "test"
  dir=$BUILD/test
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$CONTROLLER" "$RTL/io/acq_io.sv" "$dir/rtl/"
  if ! build "$dir/rtl" "$dir"; then
    echo "  build failed, see $dir/build.log"
    FAILED="$FAILED test"
    return
  fi
  TEST_BUILD=$dir
  for corner in $CORNERS; do
    echo " corner $corner ns"
    if run "$dir" "$corner"; then
      grep -E "^(init|bursts|masked|back|throughput|refresh)" "$dir/sim_${corner%/*}.log" | sed 's/^/  /'
    else
      FAILED="$FAILED test_$corner"
    fi
  done
}

# ----------------------------------------------------------------------------
# Planted faults, each must stop the testbench with its own message
# ----------------------------------------------------------------------------

# message @ corner @ file @ text to replace @ replacement, with \n for a line
# break. A corner may add a stream burst length, and file - plants nothing.
MUTANTS='
tRCD violated@3.4/0.4@acq_sdram_ctrl.sv@T_RCD_PS        = 18_000@T_RCD_PS        = 8_000
tRP violated@3.4/0.4@acq_sdram_ctrl.sv@T_RP_PS         = 18_000@T_RP_PS         = 8_000
tRC violated@3.4/0.4@acq_sdram_ctrl.sv@        ROW_CLOSE:\n          if (timer_done \&\& open_done) begin\n            timer <= TIMER_BITS'"'"'(T_RP - 1);@        ROW_CLOSE:\n          if (timer_done \&\& open_done) begin\n            timer <= '"'"'0;
tRAS violated@3.4/0.4@acq_sdram_ctrl.sv@larger(cycles(T_RAS_PS), cycles(T_RC_PS) - T_RP)@cycles(T_RAS_PS) - 1
tRFC violated@3.4/0.4@acq_sdram_ctrl.sv@T_RFC_PS        = 66_000@T_RFC_PS        = 46_000
tWR violated@3.4/0.4@acq_sdram_ctrl.sv@end else if (!burst_write \&\& open_done) begin\n          // the@end else if (open_done) begin\n          // the
refresh overdue@3.4/0.4@acq_sdram_ctrl.sv@REFRESH_PS      = 7_812_500@REFRESH_PS      = 9_812_500
power-up wait@3.4/0.4@acq_sdram_ctrl.sv@POWER_UP_PS     = 200_000_000@POWER_UP_PS     = 90_000_000
initialization order violated@3.4/0.4@acq_sdram_ctrl.sv@            if (init_refresh_last)\n              state <= INIT_MODE;@            state <= INIT_MODE;
mode register setting@3.4/0.4@acq_sdram_ctrl.sv@1'"'"'b0, 3'"'"'b111}@1'"'"'b0, 3'"'"'b011}
ran past the end of the row@3.4/0.4@acq_sdram_ctrl.sv@words_left   <= command_length - 1'"'"'b1;@words_left   <= command_length;
no write data left@3.4/0.4@acq_sdram_ctrl.sv@words_left   <= command_length - 1'"'"'b1;@words_left   <= command_length;
with none expected@3.4/0.4@acq_sdram_ctrl.sv@words_left   <= command_length - 1'"'"'b1;@words_left   <= command_length;
tMRD violated@3.4/0.4@acq_sdram_ctrl.sv@            timer <= TIMER_BITS'"'"'(T_MRD_CYCLES - 1);\n            state <= IDLE;@            timer <= '"'"'0;\n            init_done <= 1'"'"'b1;\n            state <= IDLE;
bank state violated@3.4/0.4@acq_sdram_ctrl.sv@          address     = {4'"'"'b0000, burst_column};@          address     = {4'"'"'b0010, burst_column};
DQ not driven@3.4/0.4@acq_sdram_ctrl.sv@        end else begin\n          command = COMMAND_STOP;@        end else begin\n          command = COMMAND_NOP;
tI[SH] violated@3.4/0.4@acq_io.sv@    .D0   (1'"'"'b0),\n    .D1   (1'"'"'b1),\n    .Q    (sdram_clk)@    .D0   (1'"'"'b1),\n    .D1   (1'"'"'b0),\n    .Q    (sdram_clk)
DQ driven by the controller@3.4/0.4@acq_sdram_ctrl.sv@      sdram_dq_oe  <= write_ready;@      sdram_dq_oe  <= 1'"'"'b1;
masked word written@3.4/0.4@acq_sdram_ctrl.sv@{2{!init_done || (write_ready \&\& write_mask)}}@{2{!init_done}}
DQM high at@3.4/0.4@acq_sdram_ctrl.sv@{2{!init_done || (write_ready \&\& write_mask)}}@{2{!init_done || write_mask}}
read word@3.4/0.4@acq_sdram_ctrl.sv@CAPTURE_DELAY   = CAS_LATENCY + 3@CAPTURE_DELAY   = CAS_LATENCY + 2
read word@2.0/0.2@-@-@-
read word@9.0/0.7@-@-@-
time-out@3.4/0.4@acq_sdram_ctrl.sv@            command_ready = 1'"'"'b1;@            command_ready = 1'"'"'b0;
throughput below@3.4/0.4/1@-@-@-
'

run_mutants() {
  echo "planted faults"
  rm -rf "$BUILD"/build_*
  index=0
  printf '%s\n' "$MUTANTS" | while IFS='@' read -r message corner file original replacement; do
    [ -z "$message" ] && continue
    index=$((index + 1))
    dir=$BUILD/mutant_$index
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$CONTROLLER" "$RTL/io/acq_io.sv" "$dir/rtl/"
    if [ "$file" != "-" ] && ! python3 "$ROOT/scripts/plant_fault.py" "$dir/rtl/$file" "$original" "$replacement"; then
      echo "  fault $index in $file could not be planted"
      echo "fault_$index" >> "$BUILD/mutants_failed"
      continue
    fi
    where=$file
    [ "$file" = "-" ] && where="board delays or traffic"
    echo "  fault $index in $where at $corner ns, expecting \"$message\""

    # A fault that plants the same text as an earlier one, or none, runs on
    # the build already made for it.
    key=$(printf '%s@%s@%s' "$file" "$original" "$replacement" | sha256sum | cut -c1-16)
    [ "$file" = "-" ] && key=none
    binary=$BUILD/build_$key
    # A fault that plants nothing takes the binary of the test above, when
    # this run has built it, since the build would be the same.
    if [ "$key" = none ] && [ -n "${TEST_BUILD:-}" ] && [ ! -x "$binary/obj/sim" ]; then
      mkdir -p "$binary/obj"
      ln "$TEST_BUILD/obj/sim" "$binary/obj/sim"
    fi
    if [ ! -x "$binary/obj/sim" ] && ! build "$dir/rtl" "$binary"; then
      echo "  build failed, see $binary/build.log"
      echo "fault_$index" >> "$BUILD/mutants_failed"
      continue
    fi
    run "$binary" "$corner" > /dev/null
    log=$dir/sim_$(echo "$corner" | cut -d/ -f1).log
    cp "$binary/${log##*/}" "$log"
    if ! grep -q "^PASS" "$log" && grep -q "ERROR.*$message" "$log"; then
      grep -m 1 "ERROR.*$message" "$log" | sed 's/^/  /'
      echo "  caught"
    else
      grep -m 2 -E "^PASS|ERROR" "$log" | sed 's/^/  /'
      echo "  NOT caught"
      echo "fault_$index" >> "$BUILD/mutants_failed"
    fi
  done
  if [ -s "$BUILD/mutants_failed" ]; then
    FAILED="$FAILED $(tr '\n' ' ' < "$BUILD/mutants_failed")"
  fi
  rm -f "$BUILD/mutants_failed"
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

for tool in verilator yosys python3; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

TARGETS=${*:-lint synth test mutants}

for target in $TARGETS; do
  case $target in
    lint)    run_lint ;;
    synth)   run_synth ;;
    test)    run_test ;;
    mutants) run_mutants ;;
    *) echo "unknown target $target"; FAILED="$FAILED $target" ;;
  esac
done

if [ -n "$FAILED" ]; then
  echo "FAIL:$FAILED"
  exit 1
fi
echo "PASS: $TARGETS"
