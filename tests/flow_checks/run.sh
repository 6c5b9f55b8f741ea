#!/usr/bin/env bash
# ===========================================================================
# run.sh : stop checks of the flow against spoiled inputs
# ===========================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/flow_checks
out=${FLOW_CHECKS_OUT:-$root/build/flow_checks}
placed=${FLOW_CHECKS_PLACED:-build/solver}
cd "$root"

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

verdict() {
  echo "flow_checks: $1"
  [ "$1" = PASS ]
  exit $?
}

# Layout command of the flow, unless make passes it
layout=${LAYOUT_TOOL:-$(make -s --no-print-directory -f tools/tools.mk \
  --eval 'layout-tool: ; @echo $(LAYOUT_TOOL)' layout-tool)}
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4

setting() { sed -n "s/^$1 *= *//p" flow/solver.mk; }
sdc=$(setting FLOW_SDC)
supplies=$(setting FLOW_SUPPLIES)
spare_fanout=$(setting SPARE_FANOUT)

if [ -z "$layout" ] || [ ! -f "$sdc" ] || [ -z "$supplies" ]; then
  echo "flow_checks: NOT RUN, no layout command, constraints or supplies"
  verdict FAIL
fi
if [ ! -f $placed/4_place.odb ]; then
  echo "flow_checks: NOT RUN, no placed database $placed/4_place.odb"
  verdict FAIL
fi

rm -rf "$out"
mkdir -p "$out/logs"

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

# $1: log name, $2: script, then NAME=VALUE settings
session() {
  local log=$out/logs/$1.log script=$2
  shift 2
  env FLOW_BLOCKS= FLOW_THREADS=$threads FLOW_SDC=$sdc FLOW_SUPPLIES=$supplies SPARE_FANOUT=$spare_fanout "$@" \
    $layout -exit "$script" > "$log" 2>&1
}

failures=0

report() {
  printf '%-18s %-44s %s\n' "$1" "$2" "$3"
  case $3 in
    caught|passed) ;;
    *) failures=$((failures + 1)) ;;
  esac
}

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Copy of the constraints with one edit, which must change them
# $1: fault, $2: perl expression
sdc_copy() {
  perl -0pe "$2" "$sdc" > "$out/$1.sdc"
  if cmp -s "$sdc" "$out/$1.sdc"; then
    echo "flow_checks: the fault $1 could not be planted in $sdc"
    rm -f "$out/$1.sdc"
  fi
}

# Copy of the placed database with one fault
# $1: name of the copy, $2: fault, $3: instance, $4: other macro or supply pin
db_copy() {
  session "spoil_$1" "$here/spoil.tcl" FLOW_BUILD=$placed FLOW_CHECKS_OUT="$out" FLOW_CHECKS_COPY="$1" \
    FLOW_CHECKS_FAULT="$2" FLOW_CHECKS_INSTANCE="$3" FLOW_CHECKS_DETAIL="${4:-}"
  if [ $? -ne 0 ] || [ ! -f "$out/$1.odb" ]; then
    echo "flow_checks: the fault $1 could not be planted, see ${out#$root/}/logs/spoil_$1.log"
    rm -f "$out/$1.odb"
  fi
}

# Parasitics estimated from the placed database, whole and without the net
# on one flop's output
# $1: name of the whole file, $2: name of the copy, $3: flop
spef_copy() {
  session "spoil_$2" "$here/parasitics.tcl" FLOW_BUILD=$placed FLOW_CHECKS_OUT="$out" FLOW_CHECKS_WHOLE="$1" \
    FLOW_CHECKS_COPY="$2" FLOW_CHECKS_INSTANCE="$3"
  if [ $? -ne 0 ] || [ ! -f "$out/$1.spef" ] || [ ! -f "$out/$2.spef" ]; then
    echo "flow_checks: the fault $2 could not be planted, see ${out#$root/}/logs/spoil_$2.log"
    rm -f "$out/$1.spef" "$out/$2.spef"
  fi
}

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

# The check must return and say nothing of a flow error.
# $1: check, $2: good copy of the placed database, a good SPEF or nothing,
# $3: description, $4: pattern of a line the log must hold besides
passes() {
  local check=$1 copy=${2:-} text=${3:-good input} also=${4:-} name=good_$1${2:+_$2}
  local log=$out/logs/$name.log input=(FLOW_BUILD=$placed FLOW_CHECKS_STAGE=4_place)
  if [ -n "$copy" ]; then
    if [ -f "$out/$copy.odb" ]; then
      input=(FLOW_BUILD="$out" FLOW_CHECKS_STAGE="$copy")
    elif [ -f "$out/$copy.spef" ]; then
      input+=(FLOW_CHECKS_SPEF="$out/$copy.spef")
    else
      report "$check" "$text" "NOT RUN"
      return
    fi
  fi
  session "$name" "$here/check.tcl" "${input[@]}" FLOW_CHECKS_CHECK="$check"
  local status=$?
  if [ $status -eq 0 ] && grep -qx "checked: $check" "$log" && ! grep -q FLOW-ERROR "$log" &&
     { [ -z "$also" ] || grep -Eqx -- "$also" "$log"; }; then
    report "$check" "$text" passed
  else
    report "$check" "$text" "REFUSED"
    grep -m 3 -E '^(FLOW-ERROR|unconstrained)' "$log" | sed 's/^/    /'
  fi
}

# The check must stop the session with its own FLOW-ERROR.
# $1: check, $2: fault, $3: description, $4: pattern of the message,
# $5: a line the log must hold besides
caught() {
  local check=$1 fault=$2 text=$3 message=$4 also=${5:-} log=$out/logs/$2.log input=()
  if [ -f "$out/$fault.sdc" ]; then
    input=(FLOW_BUILD=$placed FLOW_CHECKS_STAGE=4_place FLOW_SDC="$out/$fault.sdc")
  elif [ -f "$out/$fault.odb" ]; then
    input=(FLOW_BUILD="$out" FLOW_CHECKS_STAGE="$fault")
  elif [ -f "$out/$fault.spef" ]; then
    input=(FLOW_BUILD=$placed FLOW_CHECKS_STAGE=4_place FLOW_CHECKS_SPEF="$out/$fault.spef")
  else
    report "$check" "$text" "NOT RUN"
    return
  fi
  session "$fault" "$here/check.tcl" "${input[@]}" FLOW_CHECKS_CHECK="$check"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "^FLOW-ERROR: $message\$" "$log" &&
     { [ -z "$also" ] || grep -qxF -- "$also" "$log"; }; then
    report "$check" "$text" caught
  else
    report "$check" "$text" "NOT CAUGHT"
    grep -m 3 -E 'FLOW-ERROR|ERROR|Error' "$log" | sed 's/^/    /'
  fi
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

sdc_copy unknown_port 's/(set_false_path -hold -from \[get_ports )rst_n\]/${1}rst_nn]/'
sdc_copy unknown_pin  's/\z/set_false_path -hold -to [get_pins u_eigen_a.u_macro\/A_NOTHING]\n/'
sdc_copy virtual_clock 's/(create_clock -name clk -period \$core_period) \[get_ports clk\]/$1/'
sdc_copy gate_disabled 's/\z/set_disable_timing [get_cells u_eigen_a.u_cg.u_icg]\n/'

passes read_constraints
caught read_constraints  unknown_port  "port rst_nn in a false path" \
  "1 constraints of .*/unknown_port\.sdc match nothing"
caught read_constraints  unknown_pin   "pin A_NOTHING of a macro in a false path" \
  "1 constraints of .*/unknown_pin\.sdc match nothing"

passes check_constrained
caught check_constrained virtual_clock "clock clk taken off its port" \
  "[0-9]+ unconstrained endpoints or unclocked registers"
caught check_constrained gate_disabled "clock gate of eigen A disabled" \
  "[0-9]+ unconstrained endpoints or unclocked registers"

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------

# The spare flops' clock pins are tied from the start. The copy of the placed
# database passes only when it holds spares and their pins are left out.
db_copy spare_clocks spare_clocks ""
db_copy clock_tied   clock_tied   'u_seq.valid_q$_DFFE_PN0P_'
db_copy spare_used   spare_used   spare_0_flop spare_0_buf

passes check_constrained spare_clocks "spare clocks tied, as placed" \
  "check_constrained: [1-9][0-9]* pins of unused spare flops left out"
caught check_constrained clock_tied   "clock of the sequencer's valid flop tied" \
  "[0-9]+ unconstrained endpoints or unclocked registers" 'unconstrained: u_seq.valid_q$_DFFE_PN0P_/CLK'
caught check_constrained spare_used   "spare 0 used by an ECO, its clock still tied" \
  "[0-9]+ unconstrained endpoints or unclocked registers" "unconstrained: spare_0_flop/CLK"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

db_copy outside  outside  u_exp_table.u_macro
db_copy overlap  overlap  u_coef_b0.u_macro u_coef_a0.u_macro
db_copy unfixed  unfixed  u_eigen_a.u_macro
db_copy off_grid off_grid u_sincos_table.u_macro

passes check_macros
caught check_macros outside  "exponential table 5 um west of the core" \
  "u_exp_table\.u_macro lies outside the core"
caught check_macros overlap  "bank B0 half over bank A0" \
  "u_coef_a0\.u_macro overlaps u_coef_b0\.u_macro"
caught check_macros unfixed  "eigen A placed, not fixed" \
  "u_eigen_a\.u_macro is not fixed"
caught check_macros off_grid "sine-cosine table one unit off the grid" \
  "u_sincos_table\.u_macro is off the manufacturing grid"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

db_copy open_cell   open_pin   u_array.u_cg_lane0.u_icg VDD
db_copy open_macro open_pin   u_coef_a3.u_macro VDDARRAY!
db_copy ground_pin ground_pin u_array.u_cg_lane1.u_icg VDD

passes check_supplies
caught check_supplies open_cell  "VDD of a lane clock gate left open" \
  "1 supply pins are not on a supply net" "unconnected supply: u_array.u_cg_lane0.u_icg/VDD"
caught check_supplies open_macro "VDDARRAY! of bank A3 left open" \
  "1 supply pins are not on a supply net" "unconnected supply: u_coef_a3.u_macro/VDDARRAY!"
caught check_supplies ground_pin "VDD of a lane clock gate on the ground net" \
  "1 supply pins are not on a supply net" "unconnected supply: u_array.u_cg_lane1.u_icg/VDD"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Flat timing reads the extracted parasitics of the routed levels. The
# placed database has none, so its estimated parasitics stand in here.
spef_copy estimated unannotated 'u_seq.first_q$_DFF_PN1_'

passes check_annotation estimated "estimated parasitics, unused spares bare" \
  "check_annotation: [1-9][0-9]* unannotated drivers have no load"
caught check_annotation unannotated "net of the sequencer's first flop dropped" \
  '1 loaded drivers are left without parasitics: \{?u_seq\.first_q\$_DFF_PN1_/Q\}?'

echo "flow_checks: logs and spoiled inputs in ${out#$root/}"
[ $failures -eq 0 ] && verdict PASS
verdict FAIL
