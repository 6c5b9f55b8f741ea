#!/bin/sh
# ===========================================================================
# mutant_proof.sh : eqcheck of a mutated RTL copy against the RTL
# ===========================================================================

set -eu

usage() {
  echo "usage: tools/mutant_proof.sh --top TOP --files 'FILES' --patch PATCH --folder DIR" \
       "[--constant NAME=VALUE] [--unset-registers VALUE] [--budget SECONDS]" \
       "[--expect equivalent|different]" >&2
  exit 2
}

top= files= patch= folder= constants= unset=fixed budget=1800 expect=equivalent
while [ $# -gt 0 ]; do
  case $1 in
    --top)      top=$2; shift 2 ;;
    --files)    files=$2; shift 2 ;;
    --patch)    patch=$2; shift 2 ;;
    --folder)   folder=$2; shift 2 ;;
    --constant) constants="$constants${constants:+, }$(echo "$2" | sed 's/=/: /')"; shift 2 ;;
    --unset-registers) unset=$2; shift 2 ;;
    --budget)   budget=$2; shift 2 ;;
    --expect)   expect=$2; shift 2 ;;
    *)          usage ;;
  esac
done
[ -n "$top" ] && [ -n "$files" ] && [ -n "$patch" ] && [ -n "$folder" ] || usage

root=$(pwd)
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
synthesis=${SYNTHESIS_TOOL:-gatesyn}
equivalence=${EQUIVALENCE_TOOL:-eqcheck}

# Copies of the RTL
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/golden" "$folder/mutant"
folder=$(readlink -f "$folder")
for side in golden mutant; do
  for file in $files; do
    mkdir -p "$folder/$side/$(dirname "$file")"
    cp "$file" "$folder/$side/$file"
  done
done
patch -d "$folder/mutant" -p1 -s < "$root/$patch"

# References
for side in golden mutant; do
  (cd "$folder/$side" && $synthesis ref --top "$top" --lib "$cells" -o "$folder/in/$side.v" \
    --findings "$folder/in/$side.findings" $files) > "$folder/reference_$side.log" 2>&1
done

# eqcheck takes word cells in the golden only, so the mutant's reference is
# lowered to gate cells. Out-of-range selects of the lowering are tied low,
# which golden_x: free covers.
yosys -q -l "$folder/lower.log" -p "read_liberty -lib $cells; read_verilog -icells $folder/in/mutant.v;
  hierarchy -top $top; techmap; setundef -zero; opt_clean;
  write_verilog -noattr -noexpr $folder/in/mutant_gates.v" > /dev/null

constants_line=
[ -z "$constants" ] || constants_line="constants: {$constants}
"

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant_gates.v', 'in/mutant.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells']
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: $unset
${constants_line}golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

cd "$folder"
start=$(date +%s)
status=0
$equivalence --config job.yaml > run.log 2>&1 || status=$?
echo "$status $(( $(date +%s) - start ))" > exit_and_seconds
grep 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict: //' | cut -c1-400

case $expect:$status in
  equivalent:0|different:1) exit 0 ;;
  *:1)                      exit 1 ;;
  *)                        exit 2 ;;
esac
