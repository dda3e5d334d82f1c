#!/usr/bin/env bash
# Build and run one protocol model (FAULT 0, must pass) or seeded fault (must stop on MESSAGE)
set -euo pipefail

name=$1
fault=$2
expect=${3:-}
model_dir=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}

if [ "$fault" != 0 ] && [ -z "$expect" ]; then
  echo "FAIL $name fault $fault: no expected error given"
  exit 1
fi

# Variant source
mkdir -p "$out"
base=$out/${name}_fault$fault
sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$model_dir/$name.m" > "$base.m"
if ! grep -q "^  FAULT: $fault;" "$base.m"; then
  echo "FAIL $name fault $fault: no FAULT constant in $name.m"
  exit 1
fi

# Verifier, one thread
rumur --quiet --threads 1 --pack-state off --set-capacity 268435456 \
  --deadlock-detection stuttering --output "$base.c" "$base.m"
cc -O2 -mcx16 -o "$base" "$base.c" -lpthread

# Run under the time limit
set +e
timeout "$limit" "$base" > "$base.log" 2>&1
status=$?
set -e
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -1 | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name fault $fault: over $limit s"
  exit 1
fi

if [ "$fault" = 0 ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$base.log"; then
    echo "FAIL $name: $(grep -m1 -E 'failed|violated|deadlock|not hit|error' "$base.log" || echo "exit $status")"
    echo "  see $base.log"
    exit 1
  fi
  echo "PASS $name: $summary"
  exit 0
fi

if [ "$status" -eq 0 ]; then
  echo "FAIL $name fault $fault: seeded fault not found"
  exit 1
fi
if ! grep -qF "$expect" "$base.log"; then
  echo "FAIL $name fault $fault: stopped on another error, expected \"$expect\""
  echo "  see $base.log"
  exit 1
fi
echo "PASS $name fault $fault found: $expect ($summary)"
