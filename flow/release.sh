#!/usr/bin/env bash
# =============================================================================
# release.sh : Every release check on one clean commit
# =============================================================================
# usage: flow/release.sh BUILD_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:?usage: flow/release.sh BUILD_DIR}

# The figures must name one commit, so a modified or untracked file stops
# the run.
if [ -n "$(git status --porcelain)" ]; then
  echo "release: the checkout is not clean"
  git status --short | head -n 20
  exit 1
fi
commit=$(git rev-parse --short=7 HEAD)
logs="$build/release/$commit"
mkdir -p "$logs"
echo "release: commit $commit, logs in $logs"

# Runs one make target with its log, exit code and seconds in the log folder.
stage() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
  echo $(( $(date +%s) - begin )) > "$logs/$name.seconds"
  echo "release: $name exit $(cat "$logs/$name.rc") after $(cat "$logs/$name.seconds") s"
}

# -----------------------------------------------------------------------------
# Test vector cases, written once before the stages that read them run side by side
# -----------------------------------------------------------------------------

stage cases make --no-print-directory BUILD="$build" cases

# -----------------------------------------------------------------------------
# SDRAM lap, and CI beside it as on a clean checkout
# -----------------------------------------------------------------------------

# The SDRAM lap takes one core for over two hours, the longest check.
stage tb-full-sdram make --no-print-directory BUILD="$build" JOBS=2 tb-full-sdram &
lap=$!

stage ci env -i PATH="$PATH" HOME= bash .ci/run

# -----------------------------------------------------------------------------
# Place and route, and the other checks in groups that leave the router its cores
# -----------------------------------------------------------------------------

# Place and route takes four cores for up to 9,000 s per seed after a
# synthesis of about 15 minutes.
stage pnr make --no-print-directory BUILD="$build" pnr &
pnr=$!

stage ooc make --no-print-directory -k -j 3 BUILD="$build" ooc &
group=($!)
stage four-state make --no-print-directory BUILD="$build" four-state &
group+=($!)
stage model make --no-print-directory BUILD="$build" model &
group+=($!)
stage tb-full-rate make --no-print-directory BUILD="$build" JOBS=2 tb-full-rate &
group+=($!)
stage tb-reacq-full make --no-print-directory BUILD="$build" JOBS=2 tb-reacq-full &
group+=($!)
wait "${group[@]}"

stage coverage make --no-print-directory BUILD="$build" JOBS=4 coverage &
group=($!)
stage netlist-smoke make --no-print-directory BUILD="$build" JOBS=2 netlist-smoke &
group+=($!)
stage tb-full-mixed make --no-print-directory BUILD="$build" JOBS=2 tb-full-mixed &
group+=($!)
wait "${group[@]}" "$lap" "$pnr"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

status=0
for rc in "$logs"/*.rc; do
  name=$(basename "$rc" .rc)
  if [ "$(cat "$rc")" = 0 ]; then
    echo "passed  $name ($(cat "$logs/$name.seconds") s)"
  else
    echo "FAILED  $name ($(cat "$logs/$name.seconds") s, log $logs/$name.log)"
    status=1
  fi
done
exit $status
