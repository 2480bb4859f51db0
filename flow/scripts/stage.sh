#!/usr/bin/env bash
set -euo pipefail

stamp=$1
output=$2
log=$3
shift 3
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$file: input missing" >&2
    exit 1
  fi
done

digest=$({ sha256sum "${inputs[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$output is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "$output failed, see $log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$output was not written, see $log" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "$output written in $(( $(date +%s) - start )) s"
