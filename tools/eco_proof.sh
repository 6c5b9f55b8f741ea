#!/bin/sh
# ===========================================================================
# eco_proof.sh : eqcheck of the ECO solver netlist against release 1.2
# ===========================================================================

set -eu

usage() {
  echo "usage: tools/eco_proof.sh --golden NETLIST --candidate NETLIST --folder DIR" \
       "[--flags tied|free|kept] [--read-bits compared|dropped] [--budget SECONDS]" \
       "[--expect equivalent|different]" >&2
  exit 2
}

golden= candidate= folder= flags=tied read_bits=compared budget=1800 expect=equivalent
while [ $# -gt 0 ]; do
  case $1 in
    --golden)    golden=$2; shift 2 ;;
    --candidate) candidate=$2; shift 2 ;;
    --folder)    folder=$2; shift 2 ;;
    --flags)     flags=$2; shift 2 ;;
    --read-bits) read_bits=$2; shift 2 ;;
    --budget)    budget=$2; shift 2 ;;
    --expect)    expect=$2; shift 2 ;;
    *)           usage ;;
  esac
done
[ -n "$golden" ] && [ -n "$candidate" ] && [ -n "$folder" ] || usage
case $flags:$read_bits in tied:compared|free:compared|kept:compared|kept:dropped) ;; *) usage ;; esac

golden=$(readlink -f "$golden")
candidate=$(readlink -f "$candidate")
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
equivalence=${EQUIVALENCE_TOOL:-eqcheck}

stop() {
  echo "ECO PROOF solver, flags $flags, read bits 15:10 $read_bits: NOT RUN, $1 failed (see $folder)"
  exit 2
}

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")

# Netlist copies
python3 - "$golden" "$candidate" "$folder/in" "$flags" "$read_bits" > "$folder/edits.log" 2>&1 <<'PYTHON' || stop "netlist edit"
import re, sys

golden_path, candidate_path, out, flags, read_bits = sys.argv[1:]
states = range(6)

def read(path):
    return open(path).read()

def drop_scan_out(text):
    head = re.search(r"module\s+solver\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
    text, count = re.subn(r"\boutput\s*(\[[^\]]*\])\s+scan_out\s*;", r"wire \1 scan_out;", text, count=1)
    assert count == 1, "no scan_out port"
    return text

def instance(text, name):
    match = re.search(r"^\s*(\w+)\s+%s\s*\((.*?)\);" % re.escape(name + " "), text, re.S | re.M)
    assert match, "no instance " + name
    return match

def pin(text, name, pin_name):
    body = instance(text, name).group(2)
    match = re.search(r"\.%s\(\s*(.*?)\s*\)(?=\s*,|\s*$)" % pin_name, body, re.S)
    assert match, "no pin %s on %s" % (pin_name, name)
    net = match.group(1)
    if net.startswith("\\") and " " not in net:
        net += " "
    return net

def set_pin(text, name, pin_name, net):
    match = instance(text, name)
    body, count = re.subn(r"(\.%s\()\s*.*?\s*(\))(?=\s*,|\s*$)" % pin_name,
                          lambda m: m.group(1) + net + m.group(2), match.group(2), count=1, flags=re.S)
    assert count == 1
    return text[:match.start(2)] + body + text[match.end(2):]

def add_input(text, name, width):
    head = re.search(r"module\s+solver\s*\((.*?)\);", text, re.S)
    text = text[:head.end(1)] + ", " + name + text[head.end(1):]
    head = re.search(r"module\s+solver\s*\(.*?\);", text, re.S)
    return text[:head.end()] + "\n input [%d:0] %s;" % (width - 1, name) + text[head.end():]

def add_wires(text, names):
    head = re.search(r"module\s+solver\s*\(.*?\);", text, re.S)
    return text[:head.end()] + "".join("\n wire %s;" % name for name in names) + text[head.end():]

def add_cells(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]

flag = "\\u_bank.saturated_q[%d]$_DFFE_PN0P_"

# Release netlist
golden = drop_scan_out(read(golden_path))

# ECO netlist
candidate = drop_scan_out(read(candidate_path))
cells, wires = [], []

# Each flag register keeps its own Q net, which now goes nowhere. Its former
# readers get a tie cell (tied) or a new input port of the top (free).
if flags in ("tied", "free"):
    for state in states:
        net = pin(candidate, flag % state, "Q")
        opened = "eco_proof_flag_open_%d" % state
        candidate = set_pin(candidate, flag % state, "Q", opened)
        wires.append(opened)
        if flags == "tied":
            cells.append(" sg13g2_tielo eco_proof_flag_tie_%d (.L_LO(%s));" % (state, net))
        else:
            cells.append(" sg13g2_buf_1 eco_proof_flag_in_%d (.A(eco_proof_flags[%d]), .X(%s));" % (state, state, net))
        print("candidate: %s Q %s -> %s" % (flag % state, net, "0" if flags == "tied" else "eco_proof_flags[%d]" % state))
    if flags == "free":
        candidate = add_input(candidate, "eco_proof_flags", 6)
    candidate = add_cells(add_wires(candidate, wires), cells)

# With free flags the release netlist reads the same port into read data bits
# 15:10 on a STATUS read that the bank answers at once: request_q, not
# write_q, address_q = 0x0041 (solver registers, offset 1) and no window read
# leaving read_pipe[2]. Every other term of host_rdata keeps its 1.2 logic.
if flags == "free":
    def q(name):
        found = re.findall(r"(%s\$_\w+) " % re.escape("\\u_bank." + name), golden)
        assert len(set(found)) == 1, "register u_bank.%s: %s" % (name, found)
        return pin(golden, found[0], "Q")

    lines = []
    address = [q("address_q[%d]" % bit) for bit in range(14)]
    ones = [bit for bit in range(14) if (0x0041 >> bit) & 1]
    literals = []
    for bit in range(14):
        if bit in ones:
            literals.append(address[bit])
        else:
            lines.append(" sg13g2_inv_1 eco_proof_address_inv_%d (.A(%s), .Y(eco_proof_address_n_%d));"
                         % (bit, address[bit], bit))
            literals.append("eco_proof_address_n_%d" % bit)
    lines.append(" sg13g2_inv_1 eco_proof_write_inv (.A(%s), .Y(eco_proof_read));" % q("write_q"))
    lines.append(" sg13g2_inv_1 eco_proof_pipe_inv (.A(%s), .Y(eco_proof_no_window));" % q("read_pipe[2]"))
    literals += [q("request_q"), "eco_proof_read", "eco_proof_no_window"]
    while len(literals) % 4:
        literals.append("1'b1")
    groups = []
    for index in range(0, len(literals), 4):
        group = "eco_proof_select_%d" % (index // 4)
        lines.append(" sg13g2_and4_1 eco_proof_and_%d (.A(%s), .B(%s), .C(%s), .D(%s), .X(%s));"
                     % ((index // 4,) + tuple(literals[index:index + 4]) + (group,)))
        groups.append(group)
    assert len(groups) == 5
    lines.append(" sg13g2_and4_1 eco_proof_and_top (.A(%s), .B(%s), .C(%s), .D(%s), .X(eco_proof_high));"
                 % tuple(groups[:4]))
    lines.append(" sg13g2_and2_1 eco_proof_and_status (.A(eco_proof_high), .B(%s), .X(eco_proof_status));"
                 % groups[4])
    for state in states:
        register = "\\u_bank.host_rdata[%d]$_DFF_PN0_" % (10 + state)
        data = pin(golden, register, "D")
        lines.append(" sg13g2_and2_1 eco_proof_flag_and_%d (.A(eco_proof_flags[%d]), .B(eco_proof_status), .X(eco_proof_flag_read_%d));"
                     % (state, state, state))
        lines.append(" sg13g2_or2_1 eco_proof_flag_or_%d (.A(%s), .B(eco_proof_flag_read_%d), .X(eco_proof_data_%d));"
                     % (state, data, state, state))
        golden = set_pin(golden, register, "D", "eco_proof_data_%d" % state)
        print("golden: %s D %s -> %s | (eco_proof_flags[%d] & STATUS read)" % (register, data, data, state))
    names = sorted(set(re.findall(r"\((eco_proof_\w+)\)", "\n".join(lines))))
    golden = add_input(golden, "eco_proof_flags", 6)
    golden = add_cells(add_wires(golden, names), lines)

# Read data bits 15:10 tied low in both netlists, with their registers left
# without readers
def drop_read_bits(text, side):
    wires, cells = [], []
    for bit in range(10, 16):
        opened = "eco_proof_rdata_open_%d" % bit
        text, count = re.subn(r"(\.\w+\()\s*host_rdata\[%d\]\s*\)" % bit, r"\g<1>%s)" % opened, text)
        assert count == 1, "host_rdata[%d] has %d drivers" % (bit, count)
        wires.append(opened)
        cells.append(" sg13g2_tielo eco_proof_rdata_tie_%d (.L_LO(host_rdata[%d]));" % (bit, bit))
        print("%s: host_rdata[%d] -> 0" % (side, bit))
    return add_cells(add_wires(text, wires), cells)

if read_bits == "dropped":
    golden = drop_read_bits(golden, "golden")
    candidate = drop_read_bits(candidate, "candidate")

open(out + "/golden.v", "w").write(golden)
open(out + "/candidate.v", "w").write(candidate)
PYTHON

# Job
quoted=$(for lib in $cells $macros; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'solver'
verilog_design2_top: 'solver'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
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
  2) verdict="UNDECIDED, no answer (exit 2), not a pass" ;;
  *) verdict="REFUSED or NOT RUN (exit $status), not a pass" ;;
esac
echo "ECO PROOF solver against release 1.2, flags $flags, read bits 15:10 $read_bits: $verdict in $seconds s"

case $expect:$status in
  equivalent:0|different:1) exit 0 ;;
  *:1)                      exit 1 ;;
  *)                        exit 2 ;;
esac
