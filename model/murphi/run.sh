#!/bin/bash
# Usage: run.sh [build folder] [model name ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
shift $(( $# > 0 ? 1 : 0 ))
models=${*:-release_protocol tracker_pipeline}
limit=300
threads=2

mkdir -p "$build"
status=0

if ! command -v rumur > /dev/null || ! command -v cc > /dev/null; then
  echo "FAIL: rumur or cc not found (apt package rumur)"
  exit 1
fi

for model in $models; do
  log=$build/$model.log

  # BUILD
  if ! rumur --threads $threads --deadlock-detection off --pack-state off \
         --output "$build/$model.c" "$here/$model.m" > "$build/$model.rumur.log" 2>&1; then
    echo "FAIL: $model does not translate, see $build/$model.rumur.log"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread 2> "$build/$model.cc.log"; then
    echo "FAIL: $model does not compile, see $build/$model.cc.log"
    status=1
    continue
  fi

  # RUN
  start=$(date +%s)
  timeout $limit taskset -c "${MURPHI_CPUS:-0,1}" "$build/$model" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # VERDICT
  # A pass needs exit status 0, the verifier's own closing words and a state
  # count. A time-out or any other exit is a fail.
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -1)
  if [ $code -eq 124 ]; then
    echo "FAIL: $model ran past $limit s, see $log"
    status=1
  elif [ $code -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
    echo "PASS: $model, $states, $seconds s"
  else
    reason=$(grep -m1 -A2 "error trace for" "$log" | grep -v "^$" | tail -1 | sed 's/^[[:space:]]*//')
    reason=${reason:-$(grep -m1 "violated" "$log" | sed 's/^[[:space:]]*//; s/:$//')}
    echo "FAIL: $model (exit $code) ${reason:-no verdict}, see $log"
    status=1
  fi
done

exit $status
