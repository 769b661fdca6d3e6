#!/usr/bin/env bash
# =============================================================================
# run.sh : Compiles and checks every Murphi model
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/formal}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
command -v gcc   >/dev/null || { echo "gcc not found"; exit 1; }

status=0
for model in "$root"/formal/*.m; do
  name=$(basename "$model" .m)
  rumur --threads 4 --deadlock-detection stuck "$model" --output "$out/$name.c"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  if timeout 300 "$out/$name" > "$out/$name.log" 2>&1 \
     && grep -q "No error found" "$out/$name.log"; then
    echo "$name: no error found ($(grep -o '[0-9]* states,' "$out/$name.log" | tail -1 | tr -d ,))"
  else
    echo "$name: FAILED or timed out, see $out/$name.log"
    status=1
  fi

  # the same model with a known fault must fail
  while IFS= read -r edit; do
    sed "$edit" "$model" > "$out/$name.negative.m"
    if cmp -s "$model" "$out/$name.negative.m"; then
      echo "$name: negative edit '$edit' matched nothing"; status=1; continue
    fi
    rumur --threads 4 --deadlock-detection stuck "$out/$name.negative.m" --output "$out/$name.negative.c"
    gcc -O2 -mcx16 -o "$out/$name.negative" "$out/$name.negative.c" -lpthread
    if timeout 300 "$out/$name.negative" > "$out/$name.negative.log" 2>&1; then
      echo "$name: negative edit '$edit' was not caught"; status=1
    else
      echo "$name: negative edit caught ($(grep -m1 -A2 'error trace for the error' "$out/$name.negative.log" | grep -v 'error trace' | grep -m1 . | sed 's/^[[:space:]]*//'))"
    fi
  done < <(sed -n 's/^-- negative: //p' "$model")
done
exit $status
