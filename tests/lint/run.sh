#!/usr/bin/env bash
# ===========================================================================
# run.sh : drivers and loops of the RTL, by synthesis lint
# ===========================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/owncheck/lint
rtl_list=
rtl_top=
bad=0

usage() {
  echo "usage: tests/lint/run.sh [--rtl LIST.f --top TOP] [--bad]" >&2
  echo "  --rtl LIST.f  RTL listed in LIST.f, paths from the repository root, instead of the design descriptions" >&2
  echo "  --top TOP     top module of LIST.f" >&2
  echo "  --bad         add a second driver in a copy of rtl/lane.sv, and expect the check to fail" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_list=$(realpath -m "$2"); shift 2 ;;
    --top) rtl_top=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    *)     usage ;;
  esac
done
[ -z "$rtl_list" ] || [ -n "$rtl_top" ] || usage

verdict() {
  echo "lint: $1"
  [ "$1" = PASS ]
  exit $?
}

mkdir -p "$out"
cd "$root"

# ---------------------------------------------------------------------------
# File lists
# ---------------------------------------------------------------------------

# One list a top: the solver partition and the chip around it
tops=()
if [ -n "$rtl_list" ]; then
  [ -f "$rtl_list" ] || { echo "lint: no file list $rtl_list" >&2; verdict FAIL; }
  grep -v '^\s*\(#\|//\|$\)' "$rtl_list" > "$out/$rtl_top.f"
  tops+=("$rtl_top")
else
  for description in designs/solver.json design.json; do
    top=$(python3 scripts/design_files.py "$description" top)
    python3 scripts/design_files.py "$description" files | tr ' ' '\n' > "$out/$top.f"
    tops+=("$top")
  done
fi

for top in "${tops[@]}"; do
  while read -r file; do
    [ -f "$file" ] || { echo "lint: NOT RUN, $file of $top is missing" >&2; verdict FAIL; }
  done < "$out/$top.f"
done

# Second driver of scale_exp row 0, on the ungated clock
if [ $bad -eq 1 ]; then
  mkdir -p "$out/bad"
  perl -0pe 's/(\n  \/\/ Shift count)/\n  always_ff \@(posedge clk) begin\n    if (norm_first) begin\n      scale_exp[0] <= \x270;\n    end\n  end\n$1/' \
    rtl/lane.sv > "$out/bad/lane.sv"
  if cmp -s rtl/lane.sv "$out/bad/lane.sv"; then
    echo "lint: the second driver could not be added to rtl/lane.sv"
    verdict FAIL
  fi
  for top in "${tops[@]}"; do
    sed -i "s|^rtl/lane.sv\$|$out/bad/lane.sv|" "$out/$top.f"
  done
  echo "lint: second driver of scale_exp added in a copy of rtl/lane.sv"
fi

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

# The testbench's macro models and the clock gate cell model stand in for
# the kit's views.
failed=0
for top in "${tops[@]}"; do
  status=0
  tools/lint.sh --top "$top" --files "$out/$top.f" --log "$out/$top.log" \
    --trusted tb/sram_activity.sv --trusted tb/sram_models.sv \
    --trusted tests/models/sg13g2_slgcp_1.sv || status=$?
  echo "lint: $top exit $status, log in ${out#$root/}/$top.log"
  [ $status -eq 0 ] || failed=1
done

[ $failed -eq 0 ] && verdict PASS
verdict FAIL
