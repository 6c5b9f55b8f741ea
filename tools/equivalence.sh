#!/bin/sh
# ===========================================================================
# equivalence.sh : eqcheck of a placed netlist against the RTL
# ===========================================================================

set -eu

top=$1
files=$2
netlist=$3
stages=$4
folder=$5
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cells=$platform/sg13g2_stdcell_slow_1p08V_125C.lib
macros="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")
rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

# Reference without the scan outputs, which the chains will drive
libs=""
for lib in $cells $macros; do libs="$libs --lib $lib"; done
${SYNTHESIS_TOOL:-gatesyn} ref --top "$top" $libs --remove-port scan_out \
    -o "$folder/in/reference.v" --findings "$folder/in/findings.txt" $files \
    > "$folder/reference.log" 2>&1

# Netlist copy with scan_out turned into a wire. Until the chains are
# stitched the scan inputs of the flops are open, and are tied low here.
python3 - "$netlist" "$folder/in/netlist.v" "$top" <<'PYTHON'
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

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', $(echo $macros | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
${EQUIVALENCE_TOOL:-eqcheck} --config job.yaml
