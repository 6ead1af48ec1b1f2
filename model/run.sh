#!/bin/sh
# usage: model/run.sh [model.m | case.patch ...]   (default: every model in model/)
# a case is a unified diff on one model, applied to a copy in the output folder

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur gcc timeout patch; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 2
  fi
done

if [ $# -eq 0 ]; then
  set -- "$root"/model/*.m
fi

mkdir -p "$out" || exit 2
failed=0

for model in "$@"; do
  name=$(basename "$model")
  name=${name%.*}
  log=$out/$name.log

  if [ ! -f "$model" ]; then
    echo "FAIL $name: no such model $model"
    failed=1
    continue
  fi

  case $model in
    *.patch)
      base=$(sed -n 's/^--- \([^[:space:]]*\).*/\1/p' "$model" | head -n 1)
      if [ -z "$base" ] || ! cp "$root/$base" "$out/$name.m" 2>"$log" \
          || ! patch -s --fuzz=0 --no-backup-if-mismatch "$out/$name.m" "$model" >>"$log" 2>&1; then
        echo "FAIL $name: the patch does not apply to ${base:-a model}, see $log"
        failed=1
        continue
      fi
      model=$out/$name.m
      ;;
  esac

  if ! rumur --threads 2 --pack-state off "$model" --output "$out/$name.c" >"$log" 2>&1; then
    echo "FAIL $name: rumur could not translate it, see $log"
    failed=1
    continue
  fi

  if ! gcc -std=gnu11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: gcc could not build the verifier, see $log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  # the verifier prints its verdict last, so a crash or a cut run never reads as a pass
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$states" ]; then
    reason=$(grep -A 2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    echo "FAIL $name: ${reason:-verifier exit status $status}, see $log"
    failed=1
  else
    echo "PASS $name: $states states in $seconds s"
  fi
done

exit $failed
