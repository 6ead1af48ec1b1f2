#!/usr/bin/env bash
set -uo pipefail

# usage: scripts/reset_xsim.sh NETLIST, or scripts/reset_xsim.sh rtl
design="${1:-}"
if [ -z "$design" ]; then
  echo "ERROR: reset_xsim: name a netlist, or rtl"
  exit 2
fi
for name in CELL_MODELS CHECKS_DIR FLOW_HOME; do
  if [ -z "${!name:-}" ]; then
    echo "ERROR: reset_xsim: $name is not set"
    exit 2
  fi
done
for tool in iverilog vvp yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "ERROR: reset_xsim: $tool is not on PATH"
    exit 2
  fi
done
mkdir -p "$CHECKS_DIR"

# rtl elaborated by the synthesis front end
# Icarus 13 stops on named struct patterns and aborts on member selects of
# struct arrays, so the RTL is read by read_slang and written back as plain
# Verilog after proc, before any optimization
if [ "$design" = rtl ]; then
  lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
  netlist="$CHECKS_DIR/reset_rtl.v"
  yosys -q -l "$CHECKS_DIR/reset_rtl.log" -p "
    read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_liberty -lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib
    read_slang --threads 4 --ignore-assertions --top dmu $sources
    hierarchy -check -top dmu
    proc
    bwmuxmap
    write_verilog -noattr $netlist" > /dev/null
  if [ $? -ne 0 ]; then
    echo "ERROR: reset_xsim: the RTL does not elaborate, see $CHECKS_DIR/reset_rtl.log"
    exit 2
  fi
else
  netlist="$design"
fi
for file in "$netlist" "$CELL_MODELS" macros/*.sv; do
  if [ ! -r "$file" ]; then
    echo "ERROR: reset_xsim: cannot read $file"
    exit 2
  fi
done

simulation="${netlist%.v}_xsim.vvp"
iverilog -g2012 -o "$simulation" -s reset_xsim_tb scripts/reset_xsim.sv "$netlist" "$CELL_MODELS" macros/*.sv 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path'
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "ERROR: reset_xsim: $netlist does not compile"
  exit 2
fi

timeout "${CHECK_TIMEOUT:-1800}" vvp -n "$simulation"
status=$?
case $status in
  0 | 1) exit $status ;;
  124) echo "ERROR: reset_xsim: the simulation timed out" ;;
  *) echo "ERROR: reset_xsim: the simulation stopped with status $status" ;;
esac
exit 2
