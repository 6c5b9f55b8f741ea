#!/bin/sh
# ===========================================================================
# release_proof.sh : eqcheck of the working RTL against a release
# ===========================================================================

set -eu

usage() {
  echo "usage: tools/release_proof.sh --folder DIR [--release REV] [--design JSON] [--top TOP]" \
       "[--patch PATCH] [--constant NAME=VALUE] [--unset-registers VALUE] [--golden-input NAME] [--race free|hold] [--budget SECONDS]" \
       "[--expect equivalent|different]" >&2
  exit 2
}

release=ff48b54 design=designs/solver.json top= folder= patch= budget=1800 expect=equivalent unset=fixed golden_input= race=free
constants=
while [ $# -gt 0 ]; do
  case $1 in
    --release)  release=$2; shift 2 ;;
    --design)   design=$2; shift 2 ;;
    --top)      top=$2; shift 2 ;;
    --folder)   folder=$2; shift 2 ;;
    --patch)    patch=$2; shift 2 ;;
    --constant) constants="$constants${constants:+, }$(echo "$2" | sed 's/=/: /')"; shift 2 ;;
    --unset-registers) unset=$2; shift 2 ;;
    --golden-input) golden_input=$2; shift 2 ;;
    --race)     race=$2; shift 2 ;;
    --budget)   budget=$2; shift 2 ;;
    --expect)   expect=$2; shift 2 ;;
    *)          usage ;;
  esac
done
[ -n "$folder" ] || usage
[ -z "$patch" ] || patch=$(readlink -f "$patch")

root=$(pwd)
files() { python3 "$root/scripts/design_files.py" "$1" "$2"; }
[ -n "$top" ] || top=$(files "$design" top)
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
synthesis=${SYNTHESIS_TOOL:-gatesyn}
equivalence=${EQUIVALENCE_TOOL:-eqcheck}

# A step that fails ends the proof without a verdict, which is never a pass.
stop() {
  echo "RELEASE PROOF $top against $release: NOT RUN, $1 failed (see $folder)"
  exit 2
}

# Release and working copies
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/golden" "$folder/candidate"
folder=$(readlink -f "$folder")
git -C "$root" archive "$release" rtl designs | tar -x -C "$folder/golden" || stop "git archive"
golden_files=$(cd "$folder/golden" && files "$design" files) || stop "file list of the release"
candidate_files=$(files "$design" files) || stop "file list"
for file in $candidate_files; do
  mkdir -p "$folder/candidate/$(dirname "$file")"
  cp "$file" "$folder/candidate/$file"
done
# A port that the release's top lacks (test_mode of a unit) is added to the
# release copy as an unread input after its clk port, and held by --constant.
if [ -n "$golden_input" ]; then
  top_file=$(grep -l "^module $top\b" $(cd "$folder/golden" && printf "$folder/golden/%s " $golden_files)) \
    || stop "finding module $top in the release"
  sed -i "/^module $top\b/,/);/ s/^\( *input  *logic  *\)clk,/&\n\1$golden_input,/" "$top_file"
  grep -q "logic  *$golden_input," "$top_file" || stop "adding $golden_input to the release's $top"
fi
if [ -n "$patch" ]; then
  patch -d "$folder/candidate" -p1 -s < "$patch" || stop "patch"
fi

# References
libs=""
for lib in $cells $macros; do libs="$libs --lib $lib"; done
(cd "$folder/golden" && $synthesis ref --top "$top" $libs -o "$folder/in/golden.v" \
  --findings "$folder/in/golden.findings" $golden_files) > "$folder/reference_golden.log" 2>&1 \
  || stop "reference of the release"
(cd "$folder/candidate" && $synthesis ref --top "$top" $libs -o "$folder/in/candidate.v" \
  --findings "$folder/in/candidate.findings" $candidate_files) > "$folder/reference_candidate.log" 2>&1 \
  || stop "reference of the working RTL"

# eqcheck takes word cells in the golden only, so the candidate's reference
# is lowered to gate cells, with its x tied low as golden_x: free allows. The
# clock gates stay kit cells, which the checker models from their Liberty
# statetable, so no behavioural stand-in replaces them.
yosys -q -l "$folder/lower.log" -p "read_liberty -lib $cells $macros; read_verilog -icells $folder/in/candidate.v;
  hierarchy -top $top; techmap; setundef -zero; opt_clean;
  write_verilog -noattr -noexpr $folder/in/candidate_gates.v" > /dev/null || stop "lowering"

quoted=$(for lib in $cells $macros; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate_gates.v', 'in/candidate.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: $unset
race: $race
constants: {$constants}
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

# Proof
cd "$folder"
start=$(date +%s)
status=0
$equivalence --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "$status $seconds" > exit_and_seconds
grep 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict: //' | cut -c1-600

case $status in
  0) verdict=EQUIVALENT ;;
  1) verdict=DIFFERENT ;;
  2) verdict="UNDECIDED, no answer within the budget (exit 2), not a pass" ;;
  *) verdict="REFUSED or NOT RUN (exit $status), not a pass" ;;
esac
echo "RELEASE PROOF $top against $release: $verdict in $seconds s"

case $expect:$status in
  equivalent:0|different:1) exit 0 ;;
  *:1)                      exit 1 ;;
  *)                        exit 2 ;;
esac
