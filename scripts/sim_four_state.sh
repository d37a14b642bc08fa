#!/usr/bin/env bash
# Four-state simulation of dvt_top and its tiles in Icarus, RTL and netlists: no control output may be unknown after reset
#
# usage: sim_four_state.sh WORK TOP_NETLIST TILE_NETLIST
set -uo pipefail

work=${1:?usage: sim_four_state.sh WORK TOP_NETLIST TILE_NETLIST}
top_netlist=${2:?usage: sim_four_state.sh WORK TOP_NETLIST TILE_NETLIST}
tile_netlist=${3:?usage: sim_four_state.sh WORK TOP_NETLIST TILE_NETLIST}
root=$(cd "$(dirname "$0")/.." && pwd)
kit_ram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v
bench=$root/scripts/sim_four_state.sv
regfile=$root/sim/fakeregfile_128x64.v

fail() {
  echo "sim_four_state: FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "no $tool on the path"
done
for file in "$top_netlist" "$tile_netlist" "$bench" "$regfile" "$kit_ram"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work" || fail "cannot create $work"

# SRAM model
# The kit's fakeram ORs a written word into the old one, so the copy
# replaces the word. Its specify block goes, because Icarus cannot parse
# the edge-sensitive path in it.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit_ram" > "$work/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v" \
  || fail "the write of $kit_ram was not found, so the model is not corrected"

# Cell models
"$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"
models=("$work/cells.v" "$work/fakeram_256x64.v" "$regfile")

# Compile and run one configuration; prints its verdict line
# A "sorry" from Icarus outside the cell models means that it left out or
# changed part of the design, so that run would not show the design's
# behaviour. Inside the cell models they concern specify blocks only.
run() {
  local name=$1
  shift
  local compiled=1
  iverilog -g2012 -o "$work/$name.vvp" -s sim_four_state_tb "$bench" "${models[@]}" "$@" \
    > "$work/$name.compile.log" 2>&1 || compiled=0
  if grep -v "^$work/cells.v:" "$work/$name.compile.log" | grep -q 'sorry:'; then
    compiled=0
  fi
  if [[ $compiled -eq 0 ]]; then
    grep -v "^$work/cells.v:" "$work/$name.compile.log" | grep -m5 -E 'error|sorry|Unknown module' | sed 's/^/    /'
    fail "Icarus cannot compile the $name (see $work/$name.compile.log)"
  fi

  vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  grep -E '^(unknown|error):' "$work/$name.log" | head -20 | sed "s/^/  $name: /"
  local verdict
  verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$work/$name.log" | tail -1)
  if [[ -z $verdict ]]; then
    echo "  $name: no verdict in $work/$name.log"
    return 1
  fi
  echo "  $name: $verdict"
  [[ $verdict == "FOUR_STATE PASS"* ]]
}

echo "sim_four_state: RTL of $root/rtl, netlists $top_netlist with $tile_netlist"
failures=0

# RTL and netlists of both levels
# The netlists run too, because Icarus reads an unknown condition in the
# RTL as false, which can hide an unknown that the gates pass on.
rtl=("$root/rtl/dvt_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/tile/*.sv "$root"/rtl/top/*.sv)
run rtl "${rtl[@]}" || failures=$((failures + 1))
run netlist "$top_netlist" "$tile_netlist" || failures=$((failures + 1))

if [[ $failures -gt 0 ]]; then
  echo "sim_four_state: FAIL"
  exit 1
fi
echo "sim_four_state: PASS"
