#!/bin/bash
# usage: scripts/gatesim.sh scan_shift|reset_x LEVEL NETLIST [SLICE_NETLIST]
set -euo pipefail

check=${1:-}
level=${2:-}
netlist=${3:-}
slice_netlist=${4:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

out=${GATESIM_DIR:-build/gatesim}
work=$out/${level}_${check}
report=$out/${level}_${check}.txt
mkdir -p "$work"

verdict=FAIL
finish() {
  {
    echo "$level $check: $verdict"
    echo "netlist $netlist"
    if [ -n "$slice_netlist" ]; then
      echo "slice netlist $slice_netlist"
    fi
    if [ -s "$work/trace.log" ]; then
      cat "$work/trace.log"
    fi
    if [ -s "$work/sim.log" ]; then
      grep -E '^(chain|cycle|clk cycle|reg_clk cycle|reset held|rst_n held|init_done|GATESIM)' "$work/sim.log" || true
    fi
  } > "$report"
  echo "$level $check: $verdict ($report)"
}
trap finish EXIT

fail() {
  echo "$*" | tee -a "$work/trace.log"
  exit 1
}

: > "$work/trace.log"
rm -f "$work/sim.log"

case $check in
  scan_shift) plusarg=+check=scan ;;
  reset_x) plusarg=+check=reset ;;
  *) fail "unknown check '$check', expected scan_shift or reset_x" ;;
esac
case $level in
  pmc_slice) chains=4 ;;
  pmc_tile) chains=10 ;;
  *) fail "unknown level '$level', expected pmc_slice or pmc_tile" ;;
esac
[ -f "$netlist" ] || fail "netlist '$netlist' not found"
blocks=()
if [ "$level" = pmc_tile ]; then
  [ -f "$slice_netlist" ] || fail "slice netlist '$slice_netlist' not found"
  blocks=(--block-netlist "pmc_slice=$slice_netlist")
fi

# cell models from the kit's ss Liberty
# read_liberty turns each cell's function and ff group into logic. It skips the
# ICG cells, whose latch is a statetable, so their model is written by hand.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_libs=""
for vt in LVT RVT SLVT; do
  for lib in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*; do
    [ -f "$lib" ] || fail "Liberty file $lib not found"
    read_libs+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -l "$work/cells.log" -p "${read_libs}write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "yosys could not write the cell models (see $work/cells.log)"
for vt in L R SL; do
  for size in 1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do
    sed "s/ICGx1_ASAP7_75t_L/ICGx${size}_ASAP7_75t_$vt/" tb/gate/ICGx1_ASAP7_75t_L.v
  done
done > "$work/icg_cells.v"
models=("$work/cells.v" "$work/icg_cells.v" tb/gate/fakeregfile_32x46.v tb/gate/fakeregfile_128x64.v tb/gate/pmc_bond_array.v)

# chains traced in the netlist, and empty models for cells without pins
trace=(python3 scripts/gatesim_netlist.py --top "$level" --netlist "$netlist" "${blocks[@]}"
  --models "${models[@]}" --stubs "$work/stubs.v")
if [ "$check" = scan_shift ]; then
  trace+=(--chains "$chains" --plusargs "$work/chains.plusargs")
  if [ "$level" = pmc_tile ]; then
    trace+=(--clock 9=reg_clk)
  fi
fi
rm -f "$work/chains.plusargs"
if ! "${trace[@]}" >> "$work/trace.log" 2>&1; then
  fail "netlist check failed"
fi
plusargs=()
if [ "$check" = scan_shift ]; then
  read -r -a plusargs <<< "$(tr '\n' ' ' < "$work/chains.plusargs")"
fi

# simulation
sources=("${models[@]}" "$work/stubs.v")
if [ "$level" = pmc_tile ]; then
  sources+=("$slice_netlist")
fi
sources+=("$netlist" tb/gate/pmc_scan_checker.v "tb/gate/${level}_gate_tb.v")
if ! iverilog -g2005 -o "$work/sim.vvp" -s "${level}_gate_tb" "${sources[@]}" > "$work/compile.log" 2>&1; then
  head -5 "$work/compile.log" >> "$work/trace.log"
  fail "iverilog failed (see $work/compile.log)"
fi
if ! vvp -n "$work/sim.vvp" "$plusarg" "${plusargs[@]}" > "$work/sim.log" 2>&1; then
  tail -5 "$work/sim.log" >> "$work/trace.log"
  fail "vvp failed (see $work/sim.log)"
fi

if grep -q '^GATESIM FAIL' "$work/sim.log" || ! grep -q '^GATESIM PASS' "$work/sim.log"; then
  exit 1
fi
verdict=PASS
