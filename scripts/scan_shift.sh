#!/usr/bin/env bash
set -uo pipefail

for name in SCAN_NETLIST SCAN_CHAINS CELL_MODELS CHECKS_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "ERROR: scan_shift: $name is not set"
    exit 2
  fi
done
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "ERROR: scan_shift: $tool is not on PATH"
    exit 2
  fi
done
for file in "$SCAN_NETLIST" "$SCAN_CHAINS" "$CELL_MODELS" macros/*.sv; do
  if [ ! -r "$file" ]; then
    echo "ERROR: scan_shift: cannot read $file"
    exit 2
  fi
done

# the kit's models put edge-sensitive paths under ifnone, which Icarus skips with a warning
simulation="${SCAN_NETLIST%.v}.vvp"
iverilog -g2012 -o "$simulation" -s scan_shift_tb scripts/scan_shift.sv "$SCAN_NETLIST" "$CELL_MODELS" macros/*.sv 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path'
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "ERROR: scan_shift: $SCAN_NETLIST does not compile"
  exit 2
fi

timeout "${CHECK_TIMEOUT:-1800}" vvp -n "$simulation" +chains="$SCAN_CHAINS"
status=$?
case $status in
  0 | 1) exit $status ;;
  124) echo "ERROR: scan_shift: the simulation timed out" ;;
  *) echo "ERROR: scan_shift: the simulation stopped with status $status" ;;
esac
exit 2
