# ===========================================================================
# harness.sh : file lists and runs of the own top-level checks
# ===========================================================================

# Sourced by run.sh with $check set to the check's name.

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=$root/build/owncheck/$check
netlist=
rtl_list=
bad=0
seed=1
plusargs=()

usage() {
  echo "usage: tests/$check/run.sh [--netlist LIST.f | --rtl LIST.f] [--bad] [--seed N] [+ARG ...]" >&2
  echo "  --netlist LIST.f  netlists of plumbago and solver listed in LIST.f" >&2
  echo "  --rtl LIST.f      RTL listed in LIST.f instead of the design description" >&2
  echo "  paths in LIST.f are taken from the repository root" >&2
  echo "  --bad             plant a known fault in a copy and expect this check to fail" >&2
  exit 2
}

parse_options() {
  while [ $# -gt 0 ]; do
    case $1 in
      --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
      --rtl)     rtl_list=$(realpath -m "$2"); shift 2 ;;
      --bad)     bad=1; shift ;;
      --seed)    seed=$2; shift 2 ;;
      +*)        plusargs+=("$1"); shift ;;
      *)         usage ;;
    esac
  done
  mkdir -p "$out"
  cd "$root"
}

verdict() {
  echo "$check: $1"
  [ "$1" = PASS ]
  exit $?
}

# ---------------------------------------------------------------------------
# Design files
# ---------------------------------------------------------------------------

# One path a line. A run from the RTL needs every file that the design
# description names, so a unit still missing stops it here.
design_files() {
  local list=${netlist:-$rtl_list} missing=() line
  if [ -n "$list" ]; then
    [ -f "$list" ] || { echo "$check: no file list $list" >&2; return 1; }
    grep -v '^\s*\(#\|//\|$\)' "$list"
  else
    python3 scripts/design_files.py design.json files | tr ' ' '\n'
  fi > "$out/design.f"
  while read -r line; do
    case $line in
      [-+]*) ;;
      *) [ -f "$line" ] || missing+=("$line") ;;
    esac
  done < "$out/design.f"
  if [ ${#missing[@]} -gt 0 ]; then
    echo "$check: NOT RUN, design files missing: ${missing[*]}" >&2
    return 1
  fi
}

# Replaces one design file by a copy with an edit, which must change it
plant() {
  local file=$1 expression=$2 copy
  copy=$out/bad/$(basename "$file")
  mkdir -p "$out/bad"
  perl -0pe "$expression" "$root/$file" > "$copy"
  if cmp -s "$root/$file" "$copy"; then
    echo "$check: the fault could not be planted in $file"
    return 1
  fi
  sed -i "s|^$file\$|$copy|" "$out/design.f"
  echo "$check: fault planted in a copy of $file"
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

# Kit models: the two SRAM macros in their functional form and the cells,
# which the clock gate wrappers use even in the RTL.
sram=$kit/sg13g2_sram/verilog
sram_core=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v

write_file_list() {
  local bench=$1
  {
    echo "+define+FUNCTIONAL"
    echo "+incdir+$root/tests/xprop"
    echo "+incdir+$out"
    echo "-v $sram_core"
    echo "-v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "-v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    cat "$out/design.f"
    echo "$root/tb/load_switch.sv"
    echo "$root/tests/$check/$bench"
  } > "$out/files.f"
}

run_bench() {
  local top=$1 status=0
  echo "$check: simulating $top from ${netlist:-${rtl_list:-the RTL in design.json}}, seed $seed"
  "$root/tools/sim.sh" --files "$out/files.f" --top "$top" --log "$out/sim.log" \
    --seed "$seed" "${plusargs[@]}" || status=$?
  grep -E "^(ERROR|$check: )|NOT RUN" "$out/sim.log" | grep -v "^$check: PASS\$" | head -40
  if [ $status -ne 0 ] && ! grep -q "^$check: FAIL" "$out/sim.log"; then
    tail -20 "$out/sim.log"
  fi
  echo "$check: log in ${out#$root/}/sim.log"
  if [ $status -eq 0 ] && grep -q "^$check: PASS\$" "$out/sim.log"; then
    verdict PASS
  fi
  verdict FAIL
}
