#!/usr/bin/env bash
# Murphi model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=$root/build/murphi
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}
failures=0

mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt package rumur)"
  exit 1
fi

# Build one model, with its broken variant switched on when one is named
build() {
  local model=$1 variant=$2 name=$3
  local source=$out/$name.m
  if [ -n "$variant" ]; then
    if ! grep -q "^  $variant: false;" "$here/$model.m"; then
      echo "FAIL $name: no switch $variant in $model.m"
      return 1
    fi
    sed "s/^  $variant: false;/  $variant: true;/" "$here/$model.m" > "$source"
  else
    cp "$here/$model.m" "$source"
  fi
  echo "== $name: generating C with rumur"
  rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$source" || return 1
  echo "== $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
}

# Run one verifier and report pass or fail
check() {
  local model=$1 variant=$2
  local name=$model${variant:+_$variant}
  local log=$out/$name.log
  local start status

  if ! build "$model" "$variant" "$name"; then
    echo "FAIL $name: did not build"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: checking (limit ${limit} s, log $log)"
  start=$(date +%s)
  # Show about one progress line in ten seconds while the verifier runs
  timeout "$limit" "$out/$name" 2>&1 | tee "$log" \
    | grep --line-buffered -E "thread 0: .* states explored in [0-9]*0s|liveness constraints remaining|error\(s\) found|No error found|states, .* rules fired"
  status=${PIPESTATUS[0]}
  local seconds=$(( $(date +%s) - start ))
  local states
  states=$(grep -Eo "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | awk '{print $1}')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after ${limit} s"
    failures=$((failures + 1))
  elif [ -z "$variant" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: no error, ${states:-?} states, ${seconds} s"
    else
      echo "FAIL $name: $(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')"
      failures=$((failures + 1))
    fi
  else
    if grep -q "error trace for" "$log"; then
      echo "PASS $name: expected counterexample found: $(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')"
    else
      echo "FAIL $name: the broken variant shows no counterexample"
      failures=$((failures + 1))
    fi
  fi
}

check ioc_messages ""
check ioc_messages B_AT_ISSUE
check ioc_messages READ_REPLAY
check ioc_messages WB_SNOOP_NOWAIT
check ioc_pipeline ""
check ioc_pipeline NO_BYPASS
check ioc_pipeline HIT_IGNORES_ORDER

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model runs failed"
  exit 1
fi
echo "PASS: every model run gave its expected result"
