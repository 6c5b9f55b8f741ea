#!/bin/sh
# ===========================================================================
# run.sh : host path reset test with unequal reset tree delays
# ===========================================================================
# usage: run.sh [--before [1.6 | 1.7 | 1.8] | --tree DIR]

set -eu

cd "$(dirname "$0")/../../.."
root=$(pwd)
usage="usage: tests/unit/host_reset/run.sh [--before [1.6 | 1.7 | 1.8] | --tree DIR]"

files=tests/unit/host_reset/files.f
out=build/unit/host_reset

# A tree is a copy holding rtl/ and tests/unit/host_reset/, as a mutant's
# patch leaves it. The test reads its files there and writes its log there.
case ${1:-} in
  "") ;;
  --before)
    case ${2:-1.6} in
      1.6)
        files=tests/unit/host_reset/before/files.f
        out=$out/before
        ;;
      1.7)
        files=tests/unit/host_reset/before_1.7/files.f
        out=$out/before_1.7
        ;;
      1.8)
        files=tests/unit/host_reset/before_1.8/files.f
        out=$out/before_1.8
        ;;
      *) echo "$usage" >&2; exit 2 ;;
    esac
    ;;
  --tree)
    [ -n "${2:-}" ] || { echo "$usage" >&2; exit 2; }
    cd "$2"
    ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

mkdir -p "$out"

# Gate netlist of the slave in the list, with its flops' data delays
slave=$(grep 'axi_slave\.sv$' "$files")
package=$(grep 'plumbago_pkg\.sv$' "$files")
"$root/tools/unit_synth.sh" --top axi_slave --period 14814 --out "$out/gates" "$package" "$slave"
${PYTHON:-python3} tests/unit/host_reset/delay_netlist.py --module axi_slave_gates \
  "$out/gates/axi_slave.v" "$out/gates/axi_slave_gates.v"

# The kit's cell models are read where they lie
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  cat "$files"
  echo "$out/gates/axi_slave_gates.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
} > "$out/files.f"

status=0
"$root/tools/sim.sh" --files "$out/files.f" --top tb --log "$out/sim.log" || status=$?

grep '^host_reset: FAIL' "$out/sim.log" || true
grep -E '^host_reset: .+: [0-9]+ passed' "$out/sim.log" || true
summary=$(grep -E '^host_reset: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log" || true)
if [ -z "$summary" ]; then
  tail -20 "$out/sim.log"
  echo "host_reset: no result, see $out/sim.log"
  exit 1
fi

echo "$summary"
[ "$status" -eq 0 ]
case $summary in
  *", 0 failed") ;;
  *) exit 1 ;;
esac
