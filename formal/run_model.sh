#!/bin/sh
# Usage: run_model.sh MODEL.m OUTDIR pass|fail [DEADLOCK_MODE]
set -u
model=$1
out=$2
expect=$3
deadlock=${4:-stuck}
name=${model##*/}
name=${name%.m}
timeout_s=${MODEL_TIMEOUT:-300}

command -v rumur >/dev/null 2>&1 || { echo "FAIL $name: rumur not found (apt-get install -y rumur)"; exit 1; }
command -v "${CC:-cc}" >/dev/null 2>&1 || { echo "FAIL $name: no C compiler"; exit 1; }
mkdir -p "$out"

rumur --threads 1 --deadlock-detection "$deadlock" "$model" --output "$out/$name.c" > "$out/$name.gen.log" 2>&1 \
  || { echo "FAIL $name: rumur could not translate the model"; cat "$out/$name.gen.log"; exit 1; }
"${CC:-cc}" -std=c11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread > "$out/$name.cc.log" 2>&1 \
  || { echo "FAIL $name: verifier did not compile"; cat "$out/$name.cc.log"; exit 1; }

start=$(date +%s)
timeout "$timeout_s" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $rc -eq 124 ]; then
  echo "FAIL $name: timed out after ${timeout_s} s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no summary in $out/$name.log (exit $rc)"
  exit 1
fi

if grep -q 'No error found' "$out/$name.log" && [ $rc -eq 0 ]; then
  result=pass
elif grep -qE '[1-9][0-9]* error\(s\) found' "$out/$name.log" && [ $rc -ne 0 ]; then
  result=fail
  reason=$(grep -E 'Assertion failed|Invariant .* failed|liveness property .* violated|deadlock' "$out/$name.log" | head -1 | sed 's/^[[:space:]]*//')
else
  echo "FAIL $name: unrecognised verifier result (exit $rc), see $out/$name.log"
  exit 1
fi

if [ "$result" = "$expect" ]; then
  echo "OK   $name: expected $expect, $states, ${seconds} s ${reason:+(${reason})}"
  exit 0
fi
echo "FAIL $name: expected $expect but the model gave $result, $states ${reason:+(${reason})}"
exit 1
