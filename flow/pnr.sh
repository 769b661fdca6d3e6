#!/usr/bin/env bash
# =============================================================================
# pnr.sh : Place and route of the whole image on four seeds
# =============================================================================
# usage: flow/pnr.sh OUT_DIR NETLIST_JSON COMMITTED_SEED [SEED ...]
# FLOORPLAN (default constraints/hard_blocks.txt) fixes the sites of the block
# RAMs and multipliers; FLOORPLAN=none places them freely.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
netlist=$2
shift 2
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || { echo "usage: pnr.sh OUT_DIR NETLIST_JSON COMMITTED_SEED [SEED ...]"; exit 2; }
[ -f "$netlist" ] || { echo "pnr: netlist $netlist is missing"; exit 1; }
mkdir -p "$out"
cd "$root"

# -----------------------------------------------------------------------------
# Floorplan of the block RAMs and multipliers
# -----------------------------------------------------------------------------

# Placed freely, the static placer spreads the block RAMs over the die and
# then moves them onto the four block RAM rows in one legalisation step, which
# adds 53 to 78 % to the wirelength (eight seeds of the netlist of run 10) and
# leaves the final wirelength, and with it router1's time, to the seed. The
# floorplan fixes them instead (flow/floorplan.sh, record of run 11).
floorplan=${FLOORPLAN:-constraints/hard_blocks.txt}
if [ "$floorplan" != none ]; then
  python3 flow/floorplan.py apply "$netlist" "$floorplan" --out "$out/netlist_floorplan.json" \
    || { echo "pnr: the floorplan $floorplan does not fit the netlist"; exit 1; }
  netlist="$out/netlist_floorplan.json"
fi

# -----------------------------------------------------------------------------
# Place and route, one process per seed
# -----------------------------------------------------------------------------

# A seed still running at the limit is stopped and counts as failed. At
# 72.6 % COMB the static placer takes about 1,200 s and router1 3,200 s on
# seed 2 (run 08), while seed 3 still had 30,929 arcs to route at the old
# limit of 5,400 s and was clearing about 10,000 arcs each 500 s.
time_limit=9000

# router1 stays although it does not converge on some placements, where it
# keeps re-routing the trees of the clk_dp reset (about 4,500 sinks) and of
# the lanes' shared clock enable (about 3,000). router2 routes every seed but
# leaves clk_dp at 66 to 75 MHz, against 92 MHz from router1 (run 04).
router=router1

for seed in "${seeds[@]}"; do
  (
    dir="$out/seed$seed"
    mkdir -p "$dir"
    rm -f "$dir/report.json" "$dir/routed.json" "$dir/ehime_acq.config" "$dir/exit" "$dir/seconds" \
      "$dir/routed_delays.json"
    begin=$(date +%s)
    timeout --kill-after=60 $time_limit \
      nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
      --json "$netlist" --lpf constraints/ehime_acq.lpf \
      --placer static --router $router --seed "$seed" \
      --report "$dir/report.json" --detailed-timing-report --write "$dir/routed.json" \
      --textcfg "$dir/ehime_acq.config" --log "$dir/nextpnr.log" > /dev/null 2>&1
    echo $? > "$dir/exit"
    echo $(( $(date +%s) - begin )) > "$dir/seconds"
  ) &
done
wait

# -----------------------------------------------------------------------------
# Routed arc delays of every seed, side by side
# -----------------------------------------------------------------------------

# nextpnr times no path from a PLL's LOCK and times each I/O cell register on
# the rising edge, so the lock and SCLK checks below reload the routed design
# into another nextpnr and take the delay of every routed arc from it.
for seed in "${seeds[@]}"; do
  dir="$out/seed$seed"
  python3 flow/routed_timing.py "$dir/routed.json" "$dir/routed_delays.json" > "$dir/routed_timing.txt" 2>&1 &
done
wait

# -----------------------------------------------------------------------------
# Figures and verdict of every seed
# -----------------------------------------------------------------------------

passed=()
for seed in "${seeds[@]}"; do
  dir="$out/seed$seed"
  status=$(cat "$dir/exit")
  reasons=()
  echo "=== seed $seed: nextpnr exit $status, $(cat "$dir/seconds") s"

  case $status in
    0) ;;
    124|137) reasons+=("stopped at the time limit of $time_limit s") ;;
    *) reasons+=("nextpnr exit $status") ;;
  esac

  if [ -f "$dir/report.json" ]; then
    python3 flow/pnr_report.py "$dir/report.json" --log "$dir/nextpnr.log" --require-met \
      > "$dir/summary.txt" 2>&1 || reasons+=("$(tail -n 1 "$dir/summary.txt")")
    cat "$dir/summary.txt"
    python3 flow/crossings.py "$dir/nextpnr.log" > "$dir/crossings.txt" 2>&1 \
      || reasons+=("$(tail -n 1 "$dir/crossings.txt")")
    cat "$dir/crossings.txt"
    python3 flow/arrivals.py "$dir/report.json" > "$dir/arrivals.txt" 2>&1 \
      || reasons+=("$(tail -n 1 "$dir/arrivals.txt")")
    tail -n 5 "$dir/arrivals.txt"
    cat "$dir/routed_timing.txt"
    [ -f "$dir/routed_delays.json" ] || reasons+=("$(tail -n 1 "$dir/routed_timing.txt")")
    python3 flow/sclk_edges.py "$dir/routed_delays.json" "$dir/report.json" > "$dir/sclk_edges.txt" 2>&1 \
      || reasons+=("$(tail -n 1 "$dir/sclk_edges.txt")")
    cat "$dir/sclk_edges.txt"
    python3 flow/lock_crossings.py "$dir/routed_delays.json" "$dir/report.json" > "$dir/lock_crossings.txt" 2>&1 \
      || reasons+=("$(tail -n 1 "$dir/lock_crossings.txt")")
    cat "$dir/lock_crossings.txt"
  else
    reasons+=("no timing report")
    echo "last lines of the log:"
    tail -n 5 "$dir/nextpnr.log"
  fi

  if [ ${#reasons[@]} -eq 0 ]; then
    passed+=("$seed")
    echo "seed $seed: PASS"
  else
    printf 'seed %s: FAILED (%s)\n' "$seed" "$(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
  fi
done

# -----------------------------------------------------------------------------
# Picture and bitstream of the committed seed
# -----------------------------------------------------------------------------

first="$out/seed${seeds[0]}"
if [ -f "$first/routed.json" ]; then
  python3 flow/placement_png.py "$first/routed.json" "$out/placement.png"
fi
if [ -f "$first/ehime_acq.config" ]; then
  ecppack --compress "$first/ehime_acq.config" "$out/ehime_acq.bit" && echo "bitstream packed"
fi

# The release needs the committed seed and at least one other to pass.
echo "seeds passing: ${passed[*]:-none} of ${seeds[*]}"
committed_passed=0
others_passed=0
for seed in "${passed[@]}"; do
  if [ "$seed" = "${seeds[0]}" ]; then committed_passed=1; else others_passed=1; fi
done
[ $committed_passed -eq 1 ] && [ $others_passed -eq 1 ]
