#!/usr/bin/env bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
out=build/unit_lanes
mkdir -p "$out"

lane_files=(
  tests/unit/kit_cells.sv
  macros/fakeregfile_64x64.sv
  rtl/sync_bit.sv
  rtl/reset_sync.sv
  rtl/clock_gate.sv
  rtl/clock_forward.sv
  rtl/regfile_2clk.sv
  rtl/rx_lane_write.sv
  rtl/rx_lane_read.sv
  rtl/rx_lane.sv
  rtl/tx_lane.sv
)

verilator --lint-only --quiet -Wall tests/unit/lanes/lint.vlt "${lane_files[@]}" --top-module rx_lane
verilator --lint-only --quiet -Wall tests/unit/lanes/lint.vlt "${lane_files[@]}" --top-module tx_lane
verilator --lint-only --quiet -Wall tests/unit/lanes/lint.vlt tests/unit/kit_cells.sv macros/fakeram_256x64.sv \
  rtl/sram_bank.sv --top-module sram_bank
verilator --lint-only --quiet -Wall tests/unit/lanes/lint.vlt tests/unit/kit_cells.sv rtl/clock_gate.sv rtl/register_block.sv \
  --top-module register_block
verilator --lint-only --quiet -Wall rtl/bus_stages.sv
echo "lint: clean"

verilator --binary --timing --timescale 1ps/1fs -j 2 --Mdir "$out/rx_lane" -Wno-fatal -Wno-lint -Wno-style \
  --top-module rx_lane_tb "${lane_files[@]}" tests/unit/lanes/rx_lane_tb.sv > "$out/rx_lane_build.log" 2>&1 \
  || { cat "$out/rx_lane_build.log"; exit 1; }

status=0
for run in "+ppm=100 +seed=1" "+ppm=-100 +seed=2" "+ppm=100 +seed=3" "+ppm=-100 +seed=4"; do
  log="$out/rx_lane_${run//[^a-z0-9=-]/_}.log"
  timeout 300 "$out/rx_lane/Vrx_lane_tb" $run > "$log" 2>&1 || true
  result=$(grep -E "^TEST (PASS|FAIL)" "$log" | tail -n 1 || true)
  echo "rx_lane $run: $result"
  [[ "$result" == "TEST PASS" ]] || { status=1; grep -m 10 ERROR "$log" || true; }
  grep -E "^(FIGURE|full rate|drop test)" "$log" || true
done

verilator --binary --timing -j 2 --Mdir "$out/register_block" -Wno-fatal -Wno-lint -Wno-style \
  --top-module register_block_tb tests/unit/kit_cells.sv rtl/clock_gate.sv rtl/register_block.sv \
  tests/unit/lanes/register_block_tb.sv \
  > "$out/register_block_build.log" 2>&1 || { cat "$out/register_block_build.log"; exit 1; }
log="$out/register_block.log"
timeout 300 "$out/register_block/Vregister_block_tb" > "$log" 2>&1 || true
result=$(grep -E "^TEST (PASS|FAIL)" "$log" | tail -n 1 || true)
echo "register_block: $result"
[[ "$result" == "TEST PASS" ]] || { status=1; grep -m 10 ERROR "$log" || true; }

# four-state runs
iverilog -g2012 -o "$out/rx_lane.vvp" -s rx_lane_tb "${lane_files[@]}" tests/unit/lanes/rx_lane_tb.sv
iverilog -g2012 -o "$out/register_block.vvp" -s register_block_tb tests/unit/kit_cells.sv rtl/clock_gate.sv rtl/register_block.sv \
  tests/unit/lanes/register_block_tb.sv
for run in "+ppm=100 +seed=5" "+ppm=-100 +seed=6"; do
  log="$out/rx_lane_icarus_${run//[^a-z0-9=-]/_}.log"
  timeout 600 vvp -n "$out/rx_lane.vvp" $run > "$log" 2>&1 || true
  result=$(grep -E "^TEST (PASS|FAIL)" "$log" | tail -n 1 || true)
  echo "rx_lane icarus $run: $result"
  [[ "$result" == "TEST PASS" ]] || { status=1; grep -m 10 ERROR "$log" || true; }
done
log="$out/register_block_icarus.log"
timeout 600 vvp -n "$out/register_block.vvp" > "$log" 2>&1 || true
result=$(grep -E "^TEST (PASS|FAIL)" "$log" | tail -n 1 || true)
echo "register_block icarus: $result"
[[ "$result" == "TEST PASS" ]] || { status=1; grep -m 10 ERROR "$log" || true; }

exit $status
