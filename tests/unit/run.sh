#!/usr/bin/env bash
# usage: tests/unit/run.sh [test ...]
# RTL_DIR points the tests at another copy of the RTL.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl="${RTL_DIR:-rtl}"
out="${UNIT_OUT:-build/unit}"
unit=tests/unit

declare -A sources
sources[allocator]="$rtl/dmu_pkg.sv $rtl/bank_allocator.sv $unit/allocator_tb.sv"

sources[reorder]="$rtl/dmu_pkg.sv macros/fakeregfile_64x64.sv $unit/kit_cells.sv $rtl/clock_gate.sv $rtl/regfile_2clk.sv $rtl/reorder_buffer.sv $unit/reorder_tb.sv"

sources[hash]="$rtl/dmu_pkg.sv $rtl/shard_hash.sv $unit/hash_tb.sv"

top_files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))" 2>/dev/null)
sources[dmu]="$top_files macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv $unit/kit_cells.sv $unit/dmu_tb.sv"

all_tests="allocator reorder hash dmu"
tests="${*:-$all_tests}"

if ! command -v verilator >/dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

failed=0
for test in $tests; do
  if [ -z "${sources[$test]:-}" ]; then
    echo "FAIL $test: no such test"
    failed=$((failed + 1))
    continue
  fi
  for file in ${sources[$test]}; do
    if [ ! -f "$file" ]; then
      echo "FAIL $test: missing $file"
      failed=$((failed + 1))
      continue 2
    fi
  done

  build="$out/$test"
  rm -rf "$build"
  mkdir -p "$build"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${test}_tb" -Mdir "$build/obj" ${sources[$test]} >"$build/build.log" 2>&1; then
    echo "FAIL $test: build failed, see $build/build.log"
    failed=$((failed + 1))
    continue
  fi

  timeout 600 "$build/obj/V${test}_tb" >"$build/run.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! grep -qx "PASS ${test}_tb" "$build/run.log" \
      || grep -q '^\(ERROR\|FAIL\|%Error\)' "$build/run.log"; then
    echo "FAIL $test (exit $status)"
    grep -m 5 '^\(ERROR\|FAIL\|%Error\)' "$build/run.log"
    failed=$((failed + 1))
  else
    echo "PASS $test"
    grep '^note' "$build/run.log" | sed 's/^/  /'
  fi
done

[ "$failed" -eq 0 ]
