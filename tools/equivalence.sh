#!/bin/sh
# ===========================================================================
# equivalence.sh : eqcheck of a placed netlist against the RTL, in two steps
# ===========================================================================
#
# usage: tools/equivalence.sh TOP 'FILES' SYNTH_NETLIST STAGES NETLIST FOLDER
#        tools/equivalence.sh --netlists TOP GOLDEN_NETLIST NETLIST FOLDER
#        tools/equivalence.sh --rtl TOP 'FILES' NETLIST STAGES FOLDER
#
# EQUIVALENCE_BUDGET sets the time of each step in seconds (default 1800).
#
# Step 1 proves the synthesized netlist equal to the RTL, with the stages of
# synthesis as hints. Step 2 proves the placed netlist equal to the
# synthesized one, gate against gate. Both run in mode replace, in which each
# power-up of the second design acts as one of the first, so the two steps
# together prove the placed netlist against the RTL. Timing repair at
# placement restructures logic that the stage hints name, which left the
# direct comparison of RTL and placed netlist without an answer. With
# --netlists only step 2 runs, with the first netlist as the golden one;
# with --rtl only step 1 runs, on the netlist given, with the stages given
# as hints.

set -eu

netlists_only=0
rtl_only=0
if [ "$1" = "--rtl" ]; then
  rtl_only=1
  top=$2
  files=$3
  synthesized=$4
  stages=$5
  netlist=$4
  folder=$6
elif [ "$1" = "--netlists" ]; then
  netlists_only=1
  top=$2
  files=
  synthesized=$3
  stages=
  netlist=$4
  folder=$5
else
  top=$1
  files=$2
  synthesized=$3
  stages=$4
  netlist=$5
  folder=$6
fi
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
macros="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
liberty="'$cells', $(echo $macros | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")"

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so each step runs in a real folder with its inputs one level below.
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/rtl" "$folder/placed"
mkdir -p "$folder/rtl/in" "$folder/placed/in"
[ $netlists_only -eq 1 ] || cp -r "$stages" "$folder/rtl/in/stages"

# A netlist copy with scan_out turned into a wire. Until the chains are
# stitched the scan inputs of the flops are open, and are tied low here.
strip_scan() {
  python3 - "$1" "$2" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(sg13g2_sdf\w+\s+\S+\s*\()((?:(?!\);).)*?)(\);)",
              lambda m: m.group(0) if ".SCD(" in m.group(2) else m.group(1) + m.group(2) + ", .SCD(1'b0)" + m.group(3),
              text, flags=re.S)
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
}

# job FOLDER GOLDEN CANDIDATE [EXTRA]
job() {
  cat > "$1/job.yaml" <<JOB
input_paths:
  - $2
  - $3
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
${4:-}budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
}

# Step 1: reference without the scan outputs, which the chains will drive,
# against the synthesized netlist
if [ $netlists_only -eq 0 ]; then
libs=""
for lib in $cells $macros; do libs="$libs --lib $lib"; done
${SYNTHESIS_TOOL:-gatesyn} ref --top "$top" $libs --remove-port scan_out \
    -o "$folder/rtl/in/reference.v" --findings "$folder/rtl/in/findings.txt" $files \
    > "$folder/rtl/reference.log" 2>&1
strip_scan "$synthesized" "$folder/rtl/in/netlist.v"
job "$folder/rtl" "['in/reference.v', 'in/reference.v.boxes']" "['in/netlist.v', 'in/reference.v.boxes']" \
  "hints: ['in/stages']
"
echo "equivalence: RTL against the synthesized netlist"
(cd "$folder/rtl" && ${EQUIVALENCE_TOOL:-eqcheck} --config job.yaml)
fi

[ $rtl_only -eq 0 ] || exit 0

# Step 2: synthesized netlist against the placed netlist
strip_scan "$synthesized" "$folder/placed/in/golden.v"
strip_scan "$netlist" "$folder/placed/in/netlist.v"
job "$folder/placed" "['in/golden.v']" "['in/netlist.v']"
echo "equivalence: synthesized netlist against the placed netlist"
(cd "$folder/placed" && ${EQUIVALENCE_TOOL:-eqcheck} --config job.yaml)
