#!/bin/sh
# Usage: run_model.sh RUN OUTDIR
set -u
run=$1
out=$2
timeout_s=${MODEL_TIMEOUT:-300}

line=$(awk -v r="$run" '!/^#/ && $1 == r' formal/runs.txt)
[ -n "$line" ] || { echo "FAIL $run: not in formal/runs.txt"; exit 1; }
set -- $line
model=$2
expect=$3
deadlock=$4
constants=$5
shift 5
wanted="$*"

command -v rumur >/dev/null 2>&1 || { echo "FAIL $run: rumur not found (apt-get install -y rumur)"; exit 1; }
command -v "${CC:-cc}" >/dev/null 2>&1 || { echo "FAIL $run: no C compiler"; exit 1; }
mkdir -p "$out"

# Copy of the model with the run's constants
cp "formal/$model.m" "$out/$run.m"
if [ "$constants" != "-" ]; then
  for pair in $(echo "$constants" | tr ',' ' '); do
    name=${pair%%=*}
    value=${pair#*=}
    grep -qE "^  $name: " "$out/$run.m" || { echo "FAIL $run: constant $name not found in $model"; exit 1; }
    sed -i -E "s/^  $name: [^;]+;/  $name: $value;/" "$out/$run.m"
  done
fi

rumur --threads 1 --deadlock-detection "$deadlock" "$out/$run.m" --output "$out/$run.c" > "$out/$run.gen.log" 2>&1 \
  || { echo "FAIL $run: rumur could not translate the model"; cat "$out/$run.gen.log"; exit 1; }
"${CC:-cc}" -std=c11 -O2 -mcx16 "$out/$run.c" -o "$out/$run" -lpthread > "$out/$run.cc.log" 2>&1 \
  || { echo "FAIL $run: verifier did not compile"; cat "$out/$run.cc.log"; exit 1; }

start=$(date +%s)
timeout "$timeout_s" "$out/$run" > "$out/$run.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$run.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $rc -eq 124 ]; then
  echo "FAIL $run: timed out after ${timeout_s} s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $run: no summary in $out/$run.log (exit $rc)"
  exit 1
fi

if grep -q 'No error found' "$out/$run.log" && [ $rc -eq 0 ]; then
  result=pass
elif grep -qE '[1-9][0-9]* error\(s\) found' "$out/$run.log" && [ $rc -ne 0 ]; then
  result=fail
  reason=$(grep -E 'Assertion failed|Invariant .* failed|liveness property .* violated|deadlock' "$out/$run.log" | head -1 | sed 's/^[[:space:]]*//')
else
  echo "FAIL $run: unrecognised verifier result (exit $rc), see $out/$run.log"
  exit 1
fi

# A mutant must fail for the reason its line gives, not for another one.
if [ "$result" = fail ] && [ "$expect" = fail ] && [ -n "$wanted" ]; then
  case "$reason" in
    *"$wanted"*) ;;
    *) echo "FAIL $run: failed, but not with '$wanted': $reason"; exit 1 ;;
  esac
fi
if [ "$result" = "$expect" ]; then
  echo "OK   $run: expected $expect, $states, ${seconds} s ${reason:+(${reason})}"
  exit 0
fi
echo "FAIL $run: expected $expect but the model gave $result, $states ${reason:+(${reason})}"
exit 1
