#!/bin/sh
# ============================================================================
# run.sh : Lint, synthesis and testbenches of the infrastructure units
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$(cd "$ROOT" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)/infra
RTL=$ROOT/rtl
TB=$ROOT/tb/unit/infra
JOBS=2
export TMPDIR=/tmp

mkdir -p "$BUILD"
# a list left by an interrupted run would fail this one
rm -f "$BUILD/mutants_failed"

PACKAGE=$RTL/generated/acq_pkg.sv
INFRA=""
for file in acq_crc8 acq_async_fifo acq_adc_input acq_clock_monitor acq_spi acq_regs acq_link_symbols acq_link; do
  INFRA="$INFRA $RTL/infra/$file.sv"
done

# The SPI testbench reaches the unit through the I/O ring and its cell models
RING="$ROOT/tb/models/ecp5_sim_pkg.sv"
for file in "$ROOT"/tb/models/*.sv; do
  [ "$file" != "$ROOT/tb/models/ecp5_sim_pkg.sv" ] && RING="$RING $file"
done
RING="$RING $RTL/io/acq_reset_sync.sv $RTL/io/acq_io.sv"

FAILED=""

# ----------------------------------------------------------------------------
# Testbench sources per test
# ----------------------------------------------------------------------------

sources() {
  case $1 in
    fifo) echo "$2/acq_async_fifo.sv $TB/tb_acq_async_fifo.sv" ;;
    adc)  echo "$PACKAGE $2/acq_async_fifo.sv $2/acq_adc_input.sv $TB/tb_acq_adc_input.sv" ;;
    spi)  echo "$PACKAGE $RING $2/acq_spi.sv $2/acq_regs.sv $TB/tb_acq_spi_regs.sv" ;;
    link) echo "$PACKAGE $2/acq_crc8.sv $2/acq_link_symbols.sv $2/acq_link.sv $TB/tb_acq_link.sv" ;;
    clock) echo "$PACKAGE $2/acq_async_fifo.sv $2/acq_adc_input.sv $2/acq_clock_monitor.sv $2/acq_regs.sv
                 $RTL/io/acq_reset_sync.sv $TB/tb_acq_clock_monitor.sv" ;;
  esac
}

top() {
  case $1 in
    fifo) echo tb_acq_async_fifo ;;
    adc)  echo tb_acq_adc_input ;;
    spi)  echo tb_acq_spi_regs ;;
    link) echo tb_acq_link ;;
    clock) echo tb_acq_clock_monitor ;;
  esac
}

# Builds and runs one testbench on the RTL in $2, into $3. Returns 0 on PASS.
simulate() {
  name=$1
  rtl_dir=$2
  out=$3
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$(top "$name")" $(sources "$name" "$rtl_dir") \
       -Mdir "$out/obj" -o sim -j $JOBS > "$out/build.log" 2>&1; then
    echo "  build failed, see $out/build.log"
    return 2
  fi
  "$out/obj/sim" > "$out/sim.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)|ERROR" "$out/sim.log" | head -5 | sed 's/^/  /'
  grep -v "^-" "$out/sim.log" | grep -vE "ERROR|PASS|FAIL|Fatal|\\\$stop|Aborting" | tail -3 | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q "^PASS" "$out/sim.log"; then
    return 0
  fi
  return 1
}

# ----------------------------------------------------------------------------
# Lint and synthesis
# ----------------------------------------------------------------------------

run_lint() {
  echo "lint"
  for module in acq_crc8 acq_async_fifo acq_adc_input acq_clock_monitor acq_spi acq_regs acq_link; do
    if verilator --lint-only -Wall "$TB/lint.vlt" $PACKAGE $INFRA --top-module $module \
         > "$BUILD/lint_$module.log" 2>&1; then
      echo "  $module clean"
    else
      echo "  $module has warnings, see $BUILD/lint_$module.log"
      FAILED="$FAILED lint_$module"
    fi
  done
}

run_synth() {
  echo "synth"
  for module in acq_async_fifo acq_adc_input acq_clock_monitor acq_spi acq_regs acq_link; do
    log=$BUILD/synth_$module.log
    if yosys -q -l "$log" -p "read_slang $PACKAGE $INFRA --top $module; synth_ecp5 -top $module; stat" \
         > /dev/null 2>&1; then
      rams=$(awk '/Printing statistics/{f=1} f && /DP16KD/{print $1; exit}' "$log")
      luts=$(awk '/Printing statistics/{f=1} f && /LUT4/{print $1; exit}' "$log")
      flops=$(awk '/Printing statistics/{f=1} f && /TRELLIS_FF/{print $1; exit}' "$log")
      echo "  $module: ${luts:-0} LUT4, ${flops:-0} flops, ${rams:-0} DP16KD"
      case $module in
        acq_async_fifo|acq_adc_input)
          if [ "${rams:-0}" != 1 ]; then
            echo "  $module should hold its RAM in one DP16KD"
            FAILED="$FAILED synth_$module"
          fi ;;
        acq_link)
          if [ "${rams:-0}" != 5 ]; then
            echo "  $module should hold its word queue and four packet buffers in five DP16KD"
            FAILED="$FAILED synth_$module"
          fi ;;
      esac
    else
      echo "  $module failed, see $log"
      FAILED="$FAILED synth_$module"
    fi
  done
}

run_test() {
  echo "test $1"
  if ! simulate "$1" "$RTL/infra" "$BUILD/$1"; then
    FAILED="$FAILED $1"
  fi
}

# ----------------------------------------------------------------------------
# Planted faults, each must make its testbench fail
# ----------------------------------------------------------------------------

# test @ file @ text to replace @ replacement, with \n for a line break
MUTANTS='
fifo@acq_async_fifo.sv@{~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]}@{~rd_gray_sync[PTR_BITS-1], rd_gray_sync[PTR_BITS-2:0]}
fifo@acq_async_fifo.sv@      rd_binary <= '"'"'0;\n      rd_gray   <= '"'"'0;@      rd_gray   <= '"'"'0;
adc@acq_adc_input.sv@!restart_due && !read_last;@!restart_due;
spi@acq_spi.sv@      toggle_seen   <= toggle_sync;@      toggle_seen   <= toggle_seen;
spi@acq_regs.sv@(irq_status & ~irq_clear) | irq_events@(irq_status | irq_events) & ~irq_clear
spi@acq_regs.sv@(pll_loss & ~pll_loss_clear) | (lock_previous & ~lock_sync)@(pll_loss | (lock_previous & ~lock_sync)) & ~pll_loss_clear
spi@acq_regs.sv@    if (rst_chip) begin\n      lock_previous@    if (rst_chip || rst) begin\n      lock_previous
spi@acq_regs.sv@      pll_loss_seen  <= '"'"'0;@      pll_loss_seen  <= pll_loss;
spi@acq_regs.sv@{lock_sync, link_test_active@{lock_sync[0], lock_sync[1], link_test_active
spi@acq_spi.sv@(negedge spi_sclk or posedge spi_cs_n)\n    if (spi_cs_n) begin@(posedge spi_sclk or posedge spi_cs_n)\n    if (spi_cs_n) begin
link@acq_link.sv@byte_beat.first ? 8'"'"'h00 : crc@crc
link@acq_link_symbols.sv@      send_slot <= read_slot;@      send_slot <= send_slot;
link@acq_link.sv@      retiring <= settled;@      retiring <= sent;
link@acq_link_symbols.sv@(2**SLOT_BITS - 1)@(2**SLOT_BITS)
link@acq_link.sv@    if (!word_pending)\n@    if (1'"'"'b1)\n
link@acq_link.sv@clear_sync && drained && !testing@clear_sync && !testing
link@acq_link.sv@STARTUP_CYCLES = 4@STARTUP_CYCLES = 2
link@acq_link_symbols.sv@      drop       <= 1'"'"'b0;\n    end else begin@      drop       <= 1'"'"'b0;\n      write_slot <= '"'"'0;\n    end else begin
link@acq_link_symbols.sv@symbol_bytes[8*(bytes_left - 1'"'"'b1) +: 8]@symbol_bytes[8*(4'"'"'d3 - bytes_left) +: 8]
link@acq_link.sv@3'"'"'($countones(drop))@3'"'"'($countones(drop[2:0]))
clock@acq_clock_monitor.sv@STOP_LIMIT     = 80;@STOP_LIMIT     = 90;
clock@acq_clock_monitor.sv@START_LIMIT    = 80_000;@START_LIMIT    = 8_000;
clock@acq_clock_monitor.sv@SPAN_LOW       = 638;@SPAN_LOW       = 630;
clock@acq_clock_monitor.sv@SPAN_HIGH      = 642;@SPAN_HIGH      = 660;
clock@acq_clock_monitor.sv@WINDOW_LOW     = 79_995;@WINDOW_LOW     = 79_998;
clock@acq_clock_monitor.sv@WINDOW_HIGH    = 80_005;@WINDOW_HIGH    = 80_010;
clock@acq_clock_monitor.sv@DRAIN_CYCLES   = 128;@DRAIN_CYCLES   = 64;
clock@acq_clock_monitor.sv@stopped || frequency || slip || path_reset@stopped || frequency || path_reset
clock@acq_clock_monitor.sv@reset_sync && !hold && !releasing@reset_sync && !hold
clock@acq_clock_monitor.sv@    if (rst || indication || stamps_held != 5'"'"'(SPAN_PERIODS))\n      window_open <= 1'"'"'b0;@    if (rst || stamps_held != 5'"'"'(SPAN_PERIODS))\n      window_open <= 1'"'"'b0;
clock@acq_clock_monitor.sv@!drain_pending && &buffers_free@!drain_pending
clock@acq_clock_monitor.sv@    divider <= divider + 1'"'"'b1;@    divider <= rst_adc ? 4'"'"'d0 : divider + 1'"'"'b1;
clock@acq_clock_monitor.sv@causes        <= {slip, frequency, stopped};@causes        <= {slip, stopped, frequency};
'

# Plants fault $1 and runs its testbench, printing a report of a few lines.
run_mutant() {
  index=$1
  name=$2
  file=$3
  dir=$BUILD/mutant_$index
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$RTL"/infra/*.sv "$dir/rtl/"
  if ! python3 "$ROOT/scripts/plant_fault.py" "$dir/rtl/$file" "$4" "$5"; then
    echo "  fault $index in $file could not be planted"
    echo "fault_$index" >> "$BUILD/mutants_failed"
    return
  fi
  echo "  fault $index in $file, test $name"
  simulate "$name" "$dir/rtl" "$dir/run" > "$dir/summary.log" 2>&1
  status=$?
  sed 's/^/  /' "$dir/summary.log" | head -3
  if [ $status -eq 1 ]; then
    echo "  caught"
  else
    echo "  NOT caught"
    echo "fault_$index" >> "$BUILD/mutants_failed"
  fi
}

# Four faults run at a time, each build on JOBS threads, to keep this unit
# off the critical path of make test. A fault starts as soon as the oldest
# one running ends, not when a group of four has ended.
run_mutants() {
  echo "planted faults"
  printf '%s\n' "$MUTANTS" | grep -v '^$' > "$BUILD/mutants.txt"
  index=0
  running=""
  while IFS='@' read -r name file original replacement; do
    index=$((index + 1))
    run_mutant "$index" "$name" "$file" "$original" "$replacement" > "$BUILD/mutant_$index.report" 2>&1 &
    running="$running $!"
    set -- $running
    if [ $# -ge 4 ]; then
      wait "$1"
      shift
      running="$*"
    fi
  done < "$BUILD/mutants.txt"
  wait
  number=1
  while [ $number -le $index ]; do
    cat "$BUILD/mutant_$number.report"
    number=$((number + 1))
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

TARGETS=${*:-lint synth fifo adc spi link clock mutants}

for target in $TARGETS; do
  case $target in
    lint)               run_lint ;;
    synth)              run_synth ;;
    fifo|adc|spi|link|clock) run_test "$target" ;;
    mutants)            run_mutants ;;
    *) echo "unknown target $target"; FAILED="$FAILED $target" ;;
  esac
done

if [ -n "$FAILED" ]; then
  echo "FAIL:$FAILED"
  exit 1
fi
echo "PASS: $TARGETS"
