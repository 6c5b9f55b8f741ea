#!/usr/bin/env bash
# ===========================================================================
# run.sh : scan shift through every chain of the stitched netlists
# ===========================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=$root/build/owncheck/scan
solver=
top=
bad=0
seed=1

usage() {
  echo "usage: tests/scan/run.sh --solver NETLIST [--top NETLIST] [--bad] [--seed N]" >&2
  echo "  --solver NETLIST  stitched netlist of the solver, shifted alone at its ports" >&2
  echo "  --top NETLIST     stitched netlist of plumbago, shifted at the chip's ports with the solver inside" >&2
  echo "  --bad             break one link of a chain in a copy, and expect the run to fail" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --solver) solver=$(realpath -ms "$2"); shift 2 ;;
    --top)    top=$(realpath -ms "$2"); shift 2 ;;
    --bad)    bad=1; shift ;;
    --seed)   seed=$2; shift 2 ;;
    *)        usage ;;
  esac
done
[ -n "$solver" ] || usage

verdict() {
  echo "scan: $1"
  [ "$1" = PASS ]
  exit $?
}

for netlist in "$solver" $top; do
  [ -f "$netlist" ] || { echo "scan: NOT RUN, no netlist $netlist" >&2; verdict FAIL; }
done
[ $bad -eq 0 ] || out=$out/bad
mkdir -p "$out"
cd "$root"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit's models switch a flop's output at the clock edge itself, which
# leaves a flop on a deeper branch of the tree, or behind a clock gate, to
# the simulator's order of events. A copy gives flop and latch outputs
# 0.1 ns, so that every link is sampled before it changes.
cells=$out/sg13g2_stdcell.v
perl -pe 's/^(\s*)buf \((Q(?:_N)?), (int_fwire_IQN?)\);/$1buf #(0.1) ($2, $3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
delayed=$(grep -c 'buf #(0.1)' "$cells")
[ "$delayed" -gt 0 ] || { echo "scan: no flop output found in the cell models"; verdict FAIL; }

sram=$kit/sg13g2_sram/verilog

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $1: name of the run, $2: top module's netlist, $3: the solver netlist
# under it or nothing
shift_run() {
  local name=$1 design=$2 inner=$3 folder=$out/$1 status=0 level_args=()
  mkdir -p "$folder"
  if [ -n "$inner" ]; then
    level_args=(--solver "$inner" --top "$design")
  else
    level_args=(--solver "$design")
  fi

  python3 tests/scan/chains.py "${level_args[@]}" --include "$folder/chains.svh" | tee "$folder/chains.txt" \
    || return 1

  # The bench expects the chains of the intact netlist and shifts the copy.
  if [ $bad -eq 1 ]; then
    python3 tests/scan/chains.py "${level_args[@]}" --include "$folder/unused.svh" --break-chain 0 \
      --broken "$folder/$(basename "$design")" || return 1
    design=$folder/$(basename "$design")
  fi

  {
    echo "+define+FUNCTIONAL"
    [ -n "$inner" ] && echo "+define+SCAN_TOP"
    echo "+incdir+$folder"
    echo "-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "-v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $cells"
    [ -n "$inner" ] && echo "$inner"
    echo "$design"
    echo "$root/tests/scan/tb.sv"
  } > "$folder/files.f"

  echo "scan: shifting $name from ${design#$root/}"
  "$root/tools/sim.sh" --files "$folder/files.f" --top scan_tb --log "$folder/sim.log" --seed "$seed" || status=$?
  grep -E "^(ERROR|scan: )" "$folder/sim.log" | head -40
  if [ $status -ne 0 ] && ! grep -q "^scan: FAIL" "$folder/sim.log"; then
    tail -20 "$folder/sim.log"
  fi
  echo "scan: log in ${folder#$root/}/sim.log"
  [ $status -eq 0 ] && grep -q "^scan: PASS$" "$folder/sim.log"
}

failed=0
shift_run solver "$solver" "" || failed=1
if [ -n "$top" ]; then
  shift_run plumbago "$top" "$solver" || failed=1
fi
[ $failed -eq 0 ] && verdict PASS
verdict FAIL
