#!/bin/bash
# Usage: check_model.sh MODEL.m FAULT OUTDIR [PATTERN]
# FAULT 0 must finish with no error. Any other FAULT must stop on an error
# whose message matches PATTERN.
set -euo pipefail

model=$1
fault=$2
out=$3
pattern=${4:-}
threads=2
limit=300

name=$(basename "$model" .m)-f$fault
mkdir -p "$out"

# VARIANT
sed "s/^  FAULT : 0;/  FAULT : $fault;/" "$model" > "$out/$name.m"
if ! grep -q "^  FAULT : $fault;" "$out/$name.m"; then
  echo "$name: FAIL, no FAULT constant in $model"
  exit 1
fi

# BUILD
rumur --threads $threads --pack-state off --max-errors 1 --colour off \
  --deadlock-detection stuttering -o "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# RUN
set +e
timeout $limit "$out/$name" > "$out/$name.log" 2>&1
status=$?
set -e

states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)
if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, checker exited with $status and no state count"
  exit 1
fi

# VERDICT
if [ "$fault" = 0 ]; then
  if [ $status -eq 0 ] && grep -q '^[[:space:]]*No error found\.$' "$out/$name.log"; then
    echo "$name: pass, $states"
    exit 0
  fi
  echo "$name: FAIL ($status), $states"
  grep -A3 'error trace for' "$out/$name.log" | head -4 || true
  exit 1
fi

found=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
if [ -z "$found" ]; then
  found=$(grep -m1 -E 'liveness property .* violated' "$out/$name.log" | sed 's/^[[:space:]]*//' || true)
fi
if [ $status -ne 0 ] && grep -q 'error(s) found' "$out/$name.log" && [ -n "$found" ] \
   && grep -qE -- "$pattern" <<< "$found"; then
  echo "$name: counterexample as expected, $found ($states)"
  exit 0
fi
echo "$name: FAIL, expected an error matching '$pattern', got '${found:-none}' ($status)"
exit 1
