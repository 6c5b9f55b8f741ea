#!/bin/sh
# ===========================================================================
# unit_synth.sh : gatesyn netlist of one unit for simulation
# ===========================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
synthesis=${SYNTHESIS_TOOL:-$(sed -n 's/^SYNTHESIS_TOOL *?*= *//p' "$root/tools/tools.mk")}

top=
out=
period=
while [ $# -gt 0 ]; do
  case $1 in
    --top)    top=$2; shift 2 ;;
    --out)    out=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --)       shift; break ;;
    *)        break ;;
  esac
done

if [ -z "$top" ] || [ -z "$out" ] || [ -z "$period" ] || [ $# -eq 0 ]; then
  echo "usage: tools/unit_synth.sh --top TOP --out DIR --period PS FILE ..." >&2
  exit 2
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell

# The kit's slow corner, as in synthesis of the levels. Registers keep their
# RTL names and polarity, and scan flops and clock gates stay out, so that
# the netlist's flops can be found by the names of the RTL.
mkdir -p "$out"
status=0
$synthesis --top "$top" \
  --lib "$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lef "$cells/lef/sg13g2_tech.lef" --lef "$cells/lef/sg13g2_stdcell.lef" \
  --period "$period" --same-polarity --registers keep \
  --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_*lgcp_1' --dont-use sg13g2_sighold \
  --dont-use sg13g2_dfrbp_2 --dont-use 'sg13g2_dlygate*' \
  -o "$out/$top.v" "$@" > "$out/synthesis.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$out/synthesis.log"
  exit "$status"
fi
