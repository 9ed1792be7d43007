#!/usr/bin/env bash
# Usage: bash model/run.sh [--variants]
# Without options, checks both models and fails on any error, build failure or time-out.
# With --variants, also builds every known-bad variant and fails if one of them passes.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=4
status=0

mkdir -p "$out" || exit 1
for tool in rumur cc timeout; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# check MODEL VARIANT EXPECT (EXPECT is pass or error)
check() {
  local model=$1 variant=$2 expect=$3
  local name=$model-v$variant
  local log=$out/$name.log

  sed "s/^  VARIANT: [0-9]*;/  VARIANT: $variant;/" "$root/model/$model.m" > "$out/$name.m"
  if ! grep -q "^  VARIANT: $variant;" "$out/$name.m"; then
    echo "FAIL: $name: no VARIANT constant"; status=1; return
  fi
  if ! rumur --deadlock-detection off --threads $threads --colour off -o "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur failed (see $out/$name.rumur.log)"; status=1; return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL: $name: cc failed (see $out/$name.cc.log)"; status=1; return
  fi

  local start=$SECONDS rc
  timeout $limit "$out/$name" > "$log" 2>&1
  rc=$?
  local seconds=$((SECONDS - start))
  if [ $rc -eq 124 ]; then
    echo "FAIL: $name: timed out after ${limit}s"; status=1; return
  fi

  local states result
  states=$(grep -A2 '^State Space Explored' "$log" | grep -o '[0-9]* states' | head -1)
  if grep -q '^[[:space:]]*No error found' "$log"; then
    result=pass
  elif grep -q 'error(s) found' "$log"; then
    result=error
  else
    echo "FAIL: $name: no result in $log (exit $rc)"; status=1; return
  fi
  [ -n "$states" ] || { echo "FAIL: $name: no state count in $log"; status=1; return; }
  if [ $result = pass ] && [ $rc -ne 0 ]; then
    echo "FAIL: $name: exit $rc without an error report"; status=1; return
  fi

  local what
  what=$(grep -m1 -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ $result = $expect ]; then
    echo "ok    $name: $result, $states, ${seconds}s ${what:+($what)}"
  else
    echo "FAIL: $name: expected $expect, got $result, $states, ${seconds}s ${what:+($what)}"
    status=1
  fi
}

variants() {
  sed -n 's/^  --   \([0-9][0-9]*\) .*/\1/p' "$root/model/$1.m"
}

for model in afe_messages afe_pipeline; do
  check $model 0 pass
done

if [ "${1:-}" = "--variants" ]; then
  for model in afe_messages afe_pipeline; do
    for v in $(variants $model); do
      check $model $v error
    done
  done
fi

exit $status
