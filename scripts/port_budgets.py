#!/usr/bin/env python3
# ===========================================================================
# port_budgets.py : shift-mode port budgets from the shift SDC
# ===========================================================================

import argparse
import difflib
import re
import subprocess
import sys
from fnmatch import fnmatchcase
from pathlib import Path

BEGIN = "# Shift-mode port budgets, written by scripts/port_budgets.py"
END = "# End of the shift-mode port budgets"

# Stand-ins for the SDC commands, so that tclsh evaluates the SDC as the
# timer would and reports the shares and the delays that it sets.
STUBS = r"""
proc _option {words name} {
    set index [lsearch -exact $words $name]
    if {$index < 0} { return "" }
    return [lindex $words [expr {$index + 1}]]
}
proc create_clock {args} {
    puts [join [list period [_option $args -name] [_option $args -period]] "\t"]
}
proc get_ports {patterns} { return [list ports {*}$patterns] }
proc get_clocks {args} { return {} }
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc _delay {direction words} {
    set maximum [_option $words -max]
    if {$maximum eq ""} { return }
    set ports [lrange [lindex $words end] 1 end]
    puts [join [list record $direction [_option $words -clock] $maximum [join $ports " "]] "\t"]
}
proc set_input_delay {args} { _delay input $args }
proc set_output_delay {args} { _delay output $args }
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                 set_load set_max_delay set_false_path set_multicycle_path set_clock_groups
                 set_max_transition set_max_fanout set_propagated_clock} {
    proc $command {args} {}
}
rename source _source
proc source {path} {
    if {[string match /opt/signoff/* $path]} { return }
    uplevel 1 [list _source $path]
}
source [lindex $argv 0]
foreach {name value} [array get share] {
    puts [join [list share $name $value] "\t"]
}
"""


class Mismatch(Exception):
    pass


# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------

def evaluate(sdc):
    script = Path(sdc).resolve()
    result = subprocess.run(["tclsh"], input=STUBS.replace("[lindex $argv 0]", "{%s}" % script),
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Mismatch(f"{sdc}: tclsh stopped: {result.stderr.strip()}")
    records, periods, shares = [], {}, {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "record" and len(fields) == 5:
            records.append((fields[1], fields[2], float(fields[3]), fields[4].split()))
        elif fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "share" and len(fields) == 3:
            shares[fields[1]] = float(fields[2])
        else:
            raise Mismatch(f"{sdc}: unread line from tclsh: {line}")
    if not shares:
        raise Mismatch(f"{sdc}: the array share is not set")
    return records, periods, shares


def budgets(sdc):
    """Input and output share of each group of the SDC's array share."""
    records, periods, shares = evaluate(sdc)
    if not records:
        raise Mismatch(f"{sdc}: no set_input_delay or set_output_delay with -max")
    groups = {name: {"share": share, "input": False, "output": False} for name, share in shares.items()}
    for direction, clock, maximum, ports in records:
        if clock not in periods:
            raise Mismatch(f"{sdc}: delay on {ports} against unknown clock {clock}")
        percent = 100.0 * maximum / periods[clock]
        for port in ports:
            name = port.split("[")[0]
            matches = [group for group in shares if fnmatchcase(name, group)]
            named = [group for group in matches if group != "*"] or matches
            if len(named) != 1:
                raise Mismatch(f"{sdc}: {direction} {port} matches {len(named)} groups of share")
            group = named[0]
            if abs(percent - 100.0 * shares[group]) > 1e-6:
                raise Mismatch(f"{sdc}: {direction} {port} has {percent:.3f}% of {clock}, "
                               f"its group {group} {100.0 * shares[group]:.3f}%")
            groups[group][direction] = True
    unused = [name for name, group in groups.items() if not (group["input"] or group["output"])]
    if unused:
        raise Mismatch(f"{sdc}: share {', '.join(unused)} times no port")
    return groups


# ---------------------------------------------------------------------------
# Configuration block
# ---------------------------------------------------------------------------

def block(sdc, groups):
    lines = [BEGIN, f"# from {sdc} (make port-budgets). Change the shares there."]
    order = sorted(groups, key=lambda name: (name != "*", name))
    for name in order:
        group = groups[name]
        percent = round(100.0 * group["share"], 3)
        value = int(percent) if percent == int(percent) else percent
        lines += ["[[timing.port]]", f'name       = "{name}"', 'modes      = ["shift"]']
        if group["input"]:
            lines.append(f"input_pct  = [0, {value}]")
        if group["output"]:
            lines.append(f"output_pct = [0, {value}]")
        lines.append("")
    lines.append(END)
    return "\n".join(lines) + "\n"


def split(config):
    text = Path(config).read_text()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        raise Mismatch(f"{config}: no shift-mode port budget block")
    stop = text.index("\n", stop) + 1
    return text[:start], text[start:stop], text[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", metavar=("SDC", "CONFIG"), required=True)
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--sdc-copy", help="read this SDC in place of the first pair's")
    arguments = parser.parse_args()

    failed = False
    for index, (sdc, config) in enumerate(arguments.pair):
        source = arguments.sdc_copy if (index == 0 and arguments.sdc_copy) else sdc
        try:
            wanted = block(sdc, budgets(source))
            head, current, tail = split(config)
        except Mismatch as problem:
            print(f"FAIL {problem}")
            failed = True
            continue
        if arguments.write:
            Path(config).write_text(head + wanted + tail)
            print(f"wrote {config}")
        elif current != wanted:
            print(f"FAIL {config}: the shift-mode port budgets differ from {sdc}")
            for line in difflib.unified_diff(current.splitlines(), wanted.splitlines(),
                                             config, source, lineterm="", n=1):
                print(f"  {line}")
            failed = True
        else:
            groups = budgets(source)
            print(f"PASS {config} agrees with {sdc}: "
                  + ", ".join(f"{name} {100.0 * group['share']:g}%" for name, group in groups.items()))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
