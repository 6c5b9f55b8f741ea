# ===========================================================================
# ir_sum.py : static IR drop of both levels, summed per rail
# ===========================================================================

import argparse
import csv
import hashlib
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

SUPPLY_V   = 1.2
LIMIT_PCT  = 2.0
HEADROOM   = 1.25
SHARES_PCT = {"solver": 1.0, "plumbago": 0.6}
RAILS      = {"solver": ["VDD_SW", "VSS"], "plumbago": ["VDD", "VDD_SW", "VSS"]}

TOP_DEF    = "build/plumbago/final/plumbago.def"
SOLVER_DEF = "build/solver/final/solver.def"
CONFIGS    = {"solver": "signoff/solver.toml", "plumbago": "signoff/plumbago.toml"}
CONFIG_DEF = {"solver": SOLVER_DEF, "plumbago": TOP_DEF}

BEGIN_MARK = "# Power: feed points"
END_MARK   = "# End of feed points"


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

class Missing(Exception):
    pass


# One section, read up to its end
def def_lines(path, section):
    if not Path(path).is_file():
        raise Missing(f"{path} does not exist")
    inside, lines = False, []
    with open(path) as stream:
        for line in stream:
            if not inside and line.startswith(section + " "):
                inside = True
            elif inside and line.startswith("END " + section):
                return lines
            elif inside:
                lines.append(line)
    raise Missing(f"{path} has no {section} section")


def def_header(path):
    units, die = None, None
    with open(path) as stream:
        for line in stream:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match[1])
            if match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = tuple(int(value) for value in match.groups())
            if units and die:
                return units, die
    raise Missing(f"{path} states no units or die area")


# Placed pin shapes by supply net
def supply_pins(path, nets):
    pins = {net: [] for net in nets}
    net, rects = None, []
    for line in def_lines(path, "PINS"):
        if match := re.match(r"\s*- (\S+) \+ NET (\S+)", line):
            net, rects = match[2], []
        elif net in pins and (match := re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
            rects.append((match[1], *(int(value) for value in match.groups()[1:])))
        elif net in pins and (match := re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)):
            if match[3] != "N":
                raise Missing(f"{path}: a pin of {net} is turned {match[3]}, which this script does not transform")
            x, y = int(match[1]), int(match[2])
            pins[net] += [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in rects]
            rects = []
    return pins


def placement(path, instance):
    for line in def_lines(path, "COMPONENTS"):
        if match := re.match(rf"\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line):
            if match[4] != "N":
                raise Missing(f"{path}: {instance} is turned {match[4]}, which this script does not transform")
            return int(match[2]), int(match[3])
    raise Missing(f"{path} does not place {instance}")


# Special vias between two layers by net
def via_points(path, nets, lower, upper):
    names = set()
    for line in def_lines(path, "VIAS"):
        if match := re.match(rf"\s*- (\S+) .*LAYERS {lower} \S+ {upper}\b", line):
            names.add(match[1])
    points = {net: [] for net in nets}
    net = None
    for line in def_lines(path, "SPECIALNETS"):
        if match := re.match(r"\s*- (\S+) ", line):
            net = match[1]
        if net in points:
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", line):
                if via in names:
                    points[net].append((int(x), int(y)))
    return points


def inside(x, y, rect):
    return rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]


# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# Top's TopVia2 arrays on solver pins
def solver_landings():
    units, _ = def_header(TOP_DEF)
    origin = placement(TOP_DEF, "u_solver")
    pins = supply_pins(SOLVER_DEF, RAILS["solver"])
    vias = via_points(TOP_DEF, RAILS["solver"], "TopMetal1", "TopMetal2")
    found = {}
    for net in RAILS["solver"]:
        shapes = [rect for rect in pins[net] if rect[0] == "TopMetal1"]
        local = [(x - origin[0], y - origin[1]) for x, y in vias[net]]
        landed = sorted({point for point in local if any(inside(*point, rect) for rect in shapes)})
        if not landed:
            raise Missing(f"no TopMetal2 via of {net} in {TOP_DEF} lands on a TopMetal1 pin of the solver")
        found[net] = [[x / units, y / units] for x, y in landed]
    return found


# Taps, away from the die's edges
def plumbago_taps():
    units, die = def_header(TOP_DEF)
    pins = supply_pins(TOP_DEF, RAILS["plumbago"])
    found = {}
    for net in RAILS["plumbago"]:
        taps = [rect for rect in pins[net] if rect[0] == "TopMetal2" and rect[1] > die[0] and rect[3] < die[2]]
        if not taps:
            raise Missing(f"{TOP_DEF} has no TopMetal2 tap of {net}")
        found[net] = sorted([(rect[1] + rect[3]) / 2 / units, (rect[2] + rect[4]) / 2 / units] for rect in taps)
    return found


def feed_points():
    return {"solver": ("TopMetal1", solver_landings()), "plumbago": ("TopMetal2", plumbago_taps())}


def power_section(level, layer, points):
    if level == "solver":
        lines = [BEGIN_MARK,
                 "# The supply pins are fed only where plumbago's TopMetal2 straps of the",
                 "# same rail land on them, at the TopVia2 arrays of the top's grid. By",
                 "# default the run would hold every pin at the supply along its length.",
                 "# scripts/ir_sum.py --write-sources computes them from both DEF files."]
    else:
        lines = [BEGIN_MARK,
                 "# Each rail is fed at its five north and five south TopMetal2 taps. The",
                 "# pins that the grid leaves at both die edges of every strap are no feed.",
                 "# scripts/ir_sum.py --write-sources computes them from the DEF."]
    lines.append("[power]")
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in found]
        for start in range(0, len(entries), 3):
            lines.append("    " + ", ".join(entries[start:start + 3]) + ",")
        lines.append("]")
    lines.append(END_MARK)
    return "\n".join(lines) + "\n"


def write_sources():
    for level, (layer, points) in feed_points().items():
        path = Path(CONFIGS[level])
        text = path.read_text()
        section = power_section(level, layer, points)
        if BEGIN_MARK in text:
            head, rest = text.split(BEGIN_MARK, 1)
            if END_MARK not in rest:
                raise Missing(f"{path} has '{BEGIN_MARK}' without '{END_MARK}'")
            text = head + section + rest.split(END_MARK, 1)[1].lstrip("\n")
        elif re.search(r"^\[power\]", text, re.M):
            raise Missing(f"{path} has a [power] section of its own; merge it by hand")
        else:
            text = text.rstrip("\n") + "\n\n" + section
        path.write_text(text)
        print(f"{path}: " + ", ".join(f"{net} at {len(found)} points on {layer}" for net, found in points.items()))


# ---------------------------------------------------------------------------
# Sign-off results
# ---------------------------------------------------------------------------

def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


def read_run(level, folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        state = "is still running or stopped" if folder.is_dir() else "has not been run"
        raise Missing(f"{report_path} is missing: the {level} sign-off run {state}")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise Missing(f"{report_path} holds no {name} check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    ir = checks["ir"]
    if ir["status"] not in ("pass", "fail"):
        broken = next((item for item in ir["items"] if item["status"] == "error"), None)
        raise Missing(f"the {level} ir check ended '{ir['status']}'" + (f": {broken['text']}" if broken else ""))
    layout = CONFIG_DEF[level]
    recorded = report.get("inputs", {}).get(layout)
    if recorded and recorded != hashlib.sha256(Path(layout).read_bytes()).hexdigest():
        raise Missing(f"{report_path} was run on an older {layout}")
    power_mw = checks["power"]["figures"].get("power_mw", {}).get("value")
    if power_mw is None:
        raise Missing(f"{report_path} gives no power_mw")
    drops = {}
    for net in RAILS[level]:
        item = next((item for item in ir["items"] if item["name"] == f"drop/{net}"), None)
        if item is None or item["status"] == "error":
            raise Missing(f"{report_path} has no drop/{net}" + (f": {item['text']}" if item else ""))
        match = re.search(r"([\d.eE+-]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
        if not match:
            raise Missing(f"{report_path}: drop/{net} reads '{item['text']}'")
        listed = float(match[1])
        voltages = folder / "ir" / f"{file_name(net)}.voltage.csv"
        if not voltages.is_file():
            raise Missing(f"{voltages} is missing")
        worst, where = worst_drop(voltages, net)
        drops[net] = (max(listed, worst), where if worst >= listed else f"{match[2]} ({match[3]}, {match[4]})")
    return drops, power_mw, report


def worst_drop(path, net):
    nominal = 0.0 if net.startswith("VSS") else SUPPLY_V
    worst, where = None, ""
    with open(path) as stream:
        for row in csv.DictReader(stream):
            # Fill cells draw nothing and sign-off leaves them out too.
            if not row.get("Instance") or row["Instance"].startswith("FILLER_"):
                continue
            value = abs(float(row["Voltage"]) - nominal) * 1e3
            if worst is None or value > worst:
                worst = value
                where = f"{row['Instance'].replace(chr(92), '')} ({float(row['X location']):g}, {float(row['Y location']):g})"
    if worst is None:
        raise Missing(f"{path} holds no instance voltage")
    return worst, where


# ---------------------------------------------------------------------------
# Summation
# ---------------------------------------------------------------------------

def pct(millivolts):
    return 100 * millivolts / 1e3 / SUPPLY_V


class Verdicts:
    def __init__(self):
        self.lines, self.failed = [], 0

    def add(self, text, passed, reason=""):
        self.lines.append(f"{text:<58} {'PASS' if passed else 'FAIL'}" + (f"  {reason}" if reason else ""))
        self.failed += not passed


# Feed points of configuration, DEF and run
def feed_check(verdicts, level, report, expected):
    config = tomllib.loads(Path(CONFIGS[level]).read_text())
    sources = config.get("power", {}).get("sources", {})
    layer, points = expected
    notes = " ".join(report["checks"]["ir"].get("notes", [])) if report else ""
    for net, found in points.items():
        given = sorted([round(x, 3), round(y, 3)] for _, x, y in sources.get(net, []))
        wanted = sorted([round(x, 3), round(y, 3)] for x, y in found)
        agree = given == wanted
        verdicts.add(f"feed {level:<8} {net:<6} {len(given):>5} of {len(wanted):>5} points on {layer}", agree,
                     "" if agree else f"{CONFIGS[level]} differs from the DEF files; run --write-sources")
        if not report:
            continue
        if match := re.search(rf"\b{net} at the (\d+) points of power.sources", notes):
            fed = int(match[1]) == len(wanted)
            verdicts.add(f"run  {level:<8} {net:<6} fed at {match[1]} points", fed,
                         "" if fed else f"the configuration now has {len(wanted)}")
        else:
            match = re.search(rf"\b{net} over its (\d+ pin shapes on \w+)", notes)
            verdicts.add(f"run  {level:<8} {net:<6} fed over " + (match[1] if match else "an unknown feed"), False,
                         "the run predates the feed points; run power and ir again")


def bist_line(verdicts, bist_folder, workload_mw):
    if bist_folder:
        path = Path(bist_folder) / "report.json"
        if not path.is_file():
            verdicts.add("BIST power against the workload's", False, f"{path} is missing")
            return
        bist_mw = json.loads(path.read_text())["checks"]["power"]["figures"]["power_mw"]["value"]
        verdicts.add(f"BIST {bist_mw:.2f} mW against the workload's {workload_mw:.2f} mW", bist_mw <= workload_mw)
        return
    config = tomllib.loads(Path(CONFIGS["solver"]).read_text())
    design = json.loads(Path(config["design"]).read_text())
    runs = design["bench"]["plusargs"]
    workload = config.get("power", {}).get("workload") or next((run for run in runs if "workload" in run), runs[0])
    verdicts.add("BIST power against the workload's: not measured", False,
                 f"the sign-off power check runs only {workload}; give --bist with a run whose workload is the BIST")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the solver and plumbago, summed per rail.")
    parser.add_argument("--solver", default="build/signoff/solver", help="sign-off run folder of the solver")
    parser.add_argument("--plumbago", default="build/signoff/plumbago", help="sign-off run folder of plumbago")
    parser.add_argument("--bist", help="sign-off run folder whose power workload is the memory BIST")
    parser.add_argument("--write-sources", action="store_true", help="write the feed points into both configurations")
    parser.add_argument("--bad", action="store_true", help="sum a copy of the solver run with one VDD_SW node 24 mV low")
    args = parser.parse_args()

    try:
        if args.write_sources:
            write_sources()
            return 0
        expected = feed_points()
    except Missing as error:
        print(f"ir-sum: {error}")
        print("IR SUM FAIL")
        return 1

    if args.bad:
        args.solver = spoil(args.solver)

    # Inputs
    verdicts = Verdicts()
    runs, reports = {}, {}
    for level, folder in (("solver", args.solver), ("plumbago", args.plumbago)):
        try:
            drops, power_mw, report = read_run(level, folder)
            runs[level], reports[level] = drops, report
            print(f"{level:<9} {folder}: workload power {power_mw:.2f} mW")
        except Missing as error:
            verdicts.add(f"input {level}", False, str(error))
        feed_check(verdicts, level, reports.get(level), expected[level])

    # Each level against its share
    print()
    print(f"{'rail':<7} {'level':<22} {'drop mV':>8} {'% of 1.2 V':>10} {'limit %':>8}  worst node")
    for level, drops in runs.items():
        for net, (value, where) in drops.items():
            share = SHARES_PCT[level]
            print(f"{net:<7} {level:<22} {value:8.3f} {pct(value):10.3f} {share:8.2f}  {where}")
            verdicts.add(f"share {level:<8} {net:<6} {pct(value):.3f}% at workload power", pct(value) <= share,
                         "" if pct(value) <= share else f"over its {share}%")
    # The worst nodes of the two levels need not meet, so their sum bounds
    # the rail's drop from above.
    for net in ("VDD_SW", "VSS", "VDD"):
        levels = [level for level in RAILS if net in RAILS[level]]
        if not all(level in runs for level in levels):
            known = [level for level in levels if level in runs]
            part = HEADROOM * sum(runs[level][net][0] for level in known)
            verdicts.add(f"sum {net} at {HEADROOM} x power", False,
                         "missing " + " and ".join(level for level in levels if level not in runs)
                         + (f" ({' and '.join(known)} alone {part:.3f} mV)" if known else ""))
            continue
        total = HEADROOM * sum(runs[level][net][0] for level in levels)
        print(f"{net:<7} {'+'.join(levels) + ' x1.25':<22} {total:8.3f} {pct(total):10.3f} {LIMIT_PCT:8.2f}")
        verdicts.add(f"sum {net} at {HEADROOM} x power: {total:.2f} mV, {pct(total):.3f}%", pct(total) <= LIMIT_PCT,
                     "" if pct(total) <= LIMIT_PCT else f"over {LIMIT_PCT}% ({LIMIT_PCT / 100 * SUPPLY_V * 1e3:.1f} mV)")

    # BIST
    workload_mw = None
    if "solver" in reports:
        workload_mw = reports["solver"]["checks"]["power"]["figures"]["power_mw"]["value"]
    bist_line(verdicts, args.bist, workload_mw)

    print()
    print("\n".join(verdicts.lines))
    print(f"IR SUM {'FAIL' if verdicts.failed else 'PASS'}")
    return 1 if verdicts.failed else 0


# Spoiled copy of a run
def spoil(folder):
    source, copy = Path(folder), Path("build/flat/ir_bad") / Path(folder).name
    if not (source / "report.json").is_file():
        print(f"ir-sum: bad input asked for, but {source} holds no run to spoil")
        return folder
    shutil.rmtree(copy, ignore_errors=True)
    (copy / "ir").mkdir(parents=True)
    shutil.copy(source / "report.json", copy)
    for path in (source / "ir").glob("*.tcl"):
        shutil.copy(path, copy / "ir")
    for path in (source / "ir").glob("*.voltage.csv"):
        rows = list(csv.DictReader(open(path)))
        if path.name.startswith("VDD_SW") and rows:
            cells = [row for row in rows if row.get("Instance") and not row["Instance"].startswith("FILLER_")]
            worst = min(cells, key=lambda row: float(row["Voltage"]))
            worst["Voltage"] = f"{float(worst['Voltage']) - 0.024:.6f}"
        with open(copy / "ir" / path.name, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]) if rows else ["Instance", "Voltage"])
            writer.writeheader()
            writer.writerows(rows)
    print(f"ir-sum: bad input, {copy} with one VDD_SW terminal 24 mV below the run's lowest")
    return str(copy)


if __name__ == "__main__":
    sys.exit(main())
