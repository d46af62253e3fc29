#!/bin/bash
set -euo pipefail

stamp=$1
log=$2
shift 2

# One stage of a level at a time, so that two make runs never write the same
# checkpoint. The digest is taken once the lock is held.
mkdir -p "$(dirname "$stamp")"
exec 9> "$(dirname "$stamp")/.lock"
flock 9

digest=$({ sha256sum $STAGE_INPUTS; echo "$STAGE_SETTINGS"; } | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp" .sha256)

outputs_present=1
for output in $STAGE_OUTPUTS; do
  [ -s "$output" ] || outputs_present=0
done

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] && [ $outputs_present = 1 ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 25 "$log"
  echo "$name: failed"
  exit 1
fi
for output in $STAGE_OUTPUTS; do
  if [ ! -s "$output" ]; then
    echo "$name: $output was not written"
    exit 1
  fi
done
echo "$(( $(date +%s) - start ))" > "${stamp%.sha256}.seconds"
echo "$digest" > "$stamp"
echo "$name: done in $(cat "${stamp%.sha256}.seconds") s"
