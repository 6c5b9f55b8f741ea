#!/usr/bin/env python3
# ===========================================================================
# solver_state.py : bench tasks that spoil and free the solver's state
# ===========================================================================

import argparse
import re
import sys

SOLVER = "dut.u_solver"
MACRO_MODEL = "i_SRAM_1P_behavioral_bm_bist"
MACRO_WORDS = 512

# Wrappers of the sixteen macros in the RTL, each holding its macro as u_macro
RTL_MACROS = ["u_coef_a%d" % r for r in range(6)] + ["u_coef_b%d" % r for r in range(6)] + [
    "u_eigen_a", "u_eigen_b", "u_exp_table", "u_sincos_table"]

# Flip-flops and latches of the kit; clock gates are left alone, since their
# output is held low by the gated clock while the rail is off.
STATE_CELL = re.compile(r"^sg13g2_(df|sdf|dlh|dll)\w*$")
MACRO_CELL = re.compile(r"^RM_IHPSG13_\w+$")
OUTPUT_PINS = ("Q", "Q_N")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\bmodule\s+(%s)\s*(?:#\s*\(.*?\)\s*)?\(.*?\);(.*?)\bendmodule\b" % NAME, re.S)
INSTANCE = re.compile(r"(?:\A|(?<=;))\s*(%s)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(%s)\s*\((.*?)\)\s*;" % (NAME, NAME),
                      re.S)
PIN = re.compile(r"\.(%s)\s*\(" % NAME)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in MODULE.finditer(text):
            instances = []
            for cell, name, pins in INSTANCE.findall(match.group(2)):
                if cell in KEYWORDS:
                    continue
                instances.append((cell, name, set(PIN.findall(pins))))
            modules[match.group(1)] = instances
    return modules


def reference(path, name):
    # An escaped name must end in white space before the next dot
    return "%s.%s " % (path, name) if name.startswith("\\") else "%s.%s" % (path, name)


def walk(modules, module, path, flops, macros):
    for cell, name, pins in modules[module]:
        here = reference(path, name)
        if STATE_CELL.match(cell):
            for pin in OUTPUT_PINS:
                if pin in pins:
                    flops.append("%s.%s" % (here, pin))
        elif MACRO_CELL.match(cell):
            macros.append(here)
        elif cell in modules:
            walk(modules, cell, here, flops, macros)


def write_tasks(out, flops, macros, source):
    lines = ["// " + "=" * 75,
             "// solver_state.svh : solver flops and macros, from %s" % source,
             "// " + "=" * 75,
             "",
             "  localparam int SOLVER_FLOP_PINS = %d;" % len(flops),
             "  localparam int SOLVER_MACROS    = %d;" % len(macros),
             "",
             "  task force_solver_flops();"]
    lines += ["    force %s = 1'bx;" % pin for pin in flops]
    lines += ["  endtask", "", "  task release_solver_flops();"]
    lines += ["    release %s;" % pin for pin in flops]
    lines += ["  endtask", "", "  task clear_solver_macros();"]
    for macro in macros:
        model = "%s.%s" % (macro, MACRO_MODEL)
        lines.append("    for (int i = 0; i < %d; i++) %s.memory[i] = 'x;" % (MACRO_WORDS, model))
        lines.append("    %s.dr_r = 'x;" % model)
    lines += ["  endtask", ""]
    open(out, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the force, release and clear tasks.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", nargs="*", default=[], help="netlist files; none for the RTL")
    args = parser.parse_args()

    flops = []
    macros = []
    if args.netlist:
        modules = read_modules(args.netlist)
        if "solver" not in modules:
            print("solver_state: no module solver in %s" % " ".join(args.netlist), file=sys.stderr)
            return 1
        walk(modules, "solver", SOLVER, flops, macros)
        source = "the netlist"
    else:
        macros = ["%s.%s.u_macro" % (SOLVER, wrapper) for wrapper in RTL_MACROS]
        source = "the RTL"
    write_tasks(args.out, flops, macros, source)
    print("solver_state: %d flop outputs, %d macros in u_solver" % (len(flops), len(macros)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
