#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ===========================================================================

import argparse
import math
import os
import re
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FLAT_UTILIZATION = (47.0, 52.0)
CHAIN_SPREAD = 0.10

# Ports by die edge at each level; the first pattern that matches holds.
PIN_SIDES = {
    "solver": [
        (r"edge_", "west"),
        (r"sample_", "east"),
        (r"", "south"),
    ],
    "plumbago": [
        (r"edge_", "west"),
        (r"sample_", "east"),
        (r"", "south"),
    ],
}


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_lef(path, masters):
    """Sizes of every MACRO, the signal pin boxes of blocks and the output pins."""
    name, pin, use, boxes = None, None, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": [], "block": False, "outputs": set()}
        elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            masters[name]["outputs"].add(pin)
        elif name and words[0] == "CLASS" and words[1] == "BLOCK":
            masters[name]["block"] = True
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin, use, boxes = words[1], "SIGNAL", []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "RECT":
            boxes.append(tuple(float(value) for value in words[1:5]))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use == "SIGNAL":
                masters[name]["pins"] += boxes
            pin = None


def pin_side(master):
    """The edge of an unturned master that holds its signal pins."""
    width, height = master["size"]
    boxes = master["pins"]
    gaps = {
        "south": max(box[3] for box in boxes),
        "north": height - min(box[1] for box in boxes),
        "west": max(box[2] for box in boxes),
        "east": width - min(box[0] for box in boxes),
    }
    return min(gaps, key=gaps.get)


TURNS = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
}


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    layout = {"units": 1000.0, "components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        name, master = found.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        layout["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        special = re.search(r"\+\s+SPECIAL", entry) or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        if found and place:
            layout["pins"][found.group(1).replace("\\", "")] = {
                "at": (int(place.group(1)) / scale, int(place.group(2)) / scale),
                "layer": layer.group(1) if layer else None,
                "supply": bool(special),
            }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if "PLACEMENT" in entry and rect:
                box = tuple(int(value) / scale for value in rect.groups())
                layout["blockages"].append((box, "SOFT" in entry))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)", entry)
            if not found:
                continue
            # Connections come before the first property; routed wires follow it.
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
            layout["nets"][found.group(1).replace("\\", "")] = {
                "terms": [(inst.replace("\\", ""), pin) for inst, pin in terms],
                "layers": layers,
            }
    return layout


def settings_of(path):
    values = {}
    for line in open(path):
        found = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []
        self.texts = {}
        self.figures = {}

    def item(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'}  {name:<14} {text}")
        self.texts[name] = text
        if not good:
            self.failed.append(name)


def contents(layout, masters):
    """Cell and macro area of a level, with a hardened partition left out."""
    cells = macros = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if component["master"] == "solver":
            continue
        if master["block"]:
            macros += width * height
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += width * height
    return cells, macros


def core_area(layout, settings):
    x0, y0, x1, y1 = layout["die"]
    margin = float(settings["FLOOR_MARGIN"])
    return (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)


def check_utilization(report, solver, top, masters, plan):
    """The flat figure: the cells of both levels and the macros over the die core."""
    low, high = FLAT_UTILIZATION
    cells, macros = (0.0, 0.0)
    words = []
    if solver:
        layout, settings = solver
        cells, macros = contents(layout, masters)
        words.append(f"solver level {100 * (cells + macros) / core_area(layout, settings):.1f}%")
    if not solver:
        report.item("utilization", False, "the flat figure needs the placed solver (--solver-def)")
        return
    if top:
        layout, settings = top
        top_cells, _ = contents(layout, masters)
        cells += top_cells
        core = core_area(layout, settings)
        basis = "flat"
    else:
        # Without a placed top level the solver's contents are held against
        # the planned die, which leaves out the top's own cells (about 0.5%).
        margin = float(plan["FLOOR_MARGIN"])
        core = (float(plan["FLOOR_DIE_WIDTH"]) - 2 * margin) * (float(plan["FLOOR_DIE_HEIGHT"]) - 2 * margin)
        basis = "flat over the planned die, without the top's cells,"
    flat = 100.0 * (cells + macros) / core
    report.figures["utilization"] = (flat, cells + macros)
    report.item("utilization", low <= flat <= high,
                f"{basis} {flat:.1f}% (want {low:g} to {high:g}), {', '.join(words)}, "
                f"cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2")


def check_keepouts(report, layout, masters, settings):
    halo = float(settings["FLOOR_HALO"])
    narrow = float(settings.get("FLOOR_NARROW", 0))
    blocks = {name: one for name, one in layout["components"].items() if masters[one["master"]]["block"]}
    faults = []
    for name, one in blocks.items():
        if one["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name} is not fixed")
        if one["halo"] is None or min(one["halo"]) < halo - 1e-6:
            faults.append(f"{name} has no halo of {halo:g} um")
        x0, y0, x1, y1 = box_of(one, masters)
        keep = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for row in layout["rows"]:
            if row[0] < keep[2] and keep[0] < row[2] and keep[1] < row[1] + 1e-6 < keep[3]:
                faults.append(f"a row at y {row[1]:g} runs into the keep-out of {name}")
                break
    names = sorted(blocks)
    for index, name in enumerate(names):
        a = box_of(blocks[name], masters)
        for other in names[index + 1:]:
            b = box_of(blocks[other], masters)
            across = max(b[1] - a[3], a[1] - b[3]) if min(a[2], b[2]) > max(a[0], b[0]) else None
            along = max(b[0] - a[2], a[0] - b[2]) if min(a[3], b[3]) > max(a[1], b[1]) else None
            gap = across if across is not None else along
            if gap is None or gap <= 0 or gap >= narrow:
                continue
            if across is not None:
                box = (max(a[0], b[0]), min(a[3], b[3]) if b[1] > a[3] else min(a[1], b[1]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                box = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            covered = any(not soft and blockage[0] <= box[0] + 1e-6 and blockage[2] >= box[2] - 1e-6
                          and blockage[1] <= box[1] + 1e-6 and blockage[3] >= box[3] - 1e-6
                          for blockage, soft in layout["blockages"])
            if not covered:
                faults.append(f"the {gap:.1f} um gap between {name} and {other} has no blockage")
    report.item("keep-outs", not faults, "; ".join(faults[:4]) or
                f"{len(blocks)} macros fixed with halos of {halo:g} um, no rows under them, "
                f"{len(layout['blockages'])} placement blockages")


def check_pins(report, layout, level, masters):
    x0, y0, x1, y1 = layout["die"]
    faults, counts = [], {}
    for name, pin in layout["pins"].items():
        if pin["supply"]:
            continue
        x, y = pin["at"]
        edges = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        side = min(edges, key=edges.get)
        wanted = next(side for pattern, side in PIN_SIDES[level] if re.match(pattern, name))
        counts[wanted] = counts.get(wanted, 0) + 1
        if side != wanted:
            faults.append(f"{name} on the {side} edge, not the {wanted}")
    # At the top level clk enters under the middle of the partition's south edge.
    clock = layout["pins"].get("clk")
    left, right = x0, x1
    if level == "plumbago" and "u_solver" in layout["components"]:
        left, _, right, _ = box_of(layout["components"]["u_solver"], masters)
    middle = (left + right) / 2
    if clock is None:
        faults.append("no clk pin")
    elif abs(clock["at"][0] - middle) > 0.02 * (right - left):
        faults.append(f"clk at x {clock['at'][0]:.1f}, not near the middle {middle:.1f} of the south edge")
    report.item("pins", not faults, "; ".join(faults[:4]) or
                ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) + ", clk at the middle of the south edge")


def check_orientation(report, layout, masters, settings):
    """Every SRAM's pin edge faces a channel: free space at least twice the narrow gap deep."""
    x0, y0, x1, y1 = layout["die"]
    margin = float(settings["FLOOR_MARGIN"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    depth = 2 * float(settings.get("FLOOR_NARROW", 30.0))
    srams = {name: one for name, one in layout["components"].items() if one["master"] in MACROS}
    blocks = {name: box_of(one, masters) for name, one in layout["components"].items() if masters[one["master"]]["block"]}
    faults = []
    for name, one in sorted(srams.items()):
        side = TURNS[one["orient"]][pin_side(masters[one["master"]])]
        bx0, by0, bx1, by1 = blocks[name]
        strip = {"south": (bx0, by0 - depth, bx1, by0), "north": (bx0, by1, bx1, by1 + depth),
                 "west": (bx0 - depth, by0, bx0, by1), "east": (bx1, by0, bx1 + depth, by1)}[side]
        inside = strip[0] >= core[0] and strip[1] >= core[1] and strip[2] <= core[2] and strip[3] <= core[3]
        blocked = [other for other, box in blocks.items() if other != name and overlap(strip, box)]
        if not inside or blocked:
            faults.append(f"{name} ({one['orient']}) has its pins on the {side} edge, facing "
                          + (blocked[0] if blocked else "the core edge"))
    report.item("orientation", not faults, "; ".join(faults[:4]) or
                f"{len(srams)} SRAMs face a channel at least {depth:g} um deep with their pin edge")


def check_partition(report, layout, masters, settings):
    """The solver partition fills the north of the top level, the west rows in from the west."""
    x0, y0, x1, y1 = layout["die"]
    margin = float(settings["FLOOR_MARGIN"])
    reach = margin + float(settings["FLOOR_HALO"])
    west = reach + float(settings.get("FLOOR_WEST_ROWS", 0.0)) + 0.5
    solver = layout["components"].get("u_solver")
    if solver is None or solver["at"] is None:
        report.item("partition", False, "no placed u_solver")
        return
    bx0, by0, bx1, by1 = box_of(solver, masters)
    good = bx0 - x0 <= west and y1 - by1 <= reach
    report.item("partition", good, f"u_solver spans ({bx0:.1f}, {by0:.1f}) to ({bx1:.1f}, {by1:.1f}) "
                                   f"in a die of {x1 - x0:.1f} x {y1 - y0:.1f} um")


def check_layers(report, layout, settings):
    faults = []
    low, high = settings.get("ROUTE_LAYERS", "Metal1-Metal5").split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"ROUTE_LAYERS {low}-{high} leaves Metal1 to Metal5")
    for name, pin in layout["pins"].items():
        if not pin["supply"] and pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {name} on {pin['layer']}")
    for name, net in layout["nets"].items():
        if net["layers"] - set(SIGNAL_LAYERS):
            faults.append(f"net {name} on {', '.join(sorted(net['layers'] - set(SIGNAL_LAYERS)))}")
    report.item("layers", not faults, "; ".join(faults[:4]) or f"signals set to {low}-{high}, pins and wires on Metal1 to Metal5")


SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")
LOCKUP = "sg13g2_dllrq_1"
MAX_FANOUT = 8


def scan_links(layout):
    """Net of each instance pin, and the loads of each net that carry scan data."""
    pin_net, loads = {}, {}
    for name, net in layout["nets"].items():
        for inst, pin in net["terms"]:
            pin_net[(inst, pin)] = name
    for name, net in layout["nets"].items():
        for inst, pin in net["terms"]:
            master = layout["components"].get(inst, {}).get("master", "")
            if inst == "PIN" and SCAN_PORT.match(pin) and pin.startswith("scan_out"):
                loads.setdefault(name, []).append(("port", pin))
            elif pin == "SCD" and master.startswith("sg13g2_sdf"):
                loads.setdefault(name, []).append(("flop", inst))
            elif pin == "D" and master == LOCKUP:
                loads.setdefault(name, []).append(("lockup", inst))
            elif pin == "A" and REPEATER.match(master):
                loads.setdefault(name, []).append(("repeater", inst))
            elif master and master not in ("sg13g2_antennanp",) and not master.startswith("sg13g2_") \
                    and SCAN_PORT.match(pin) and pin.startswith("scan_in"):
                loads.setdefault(name, []).append(("block", f"{inst}/{pin}"))
    return pin_net, loads


def next_in_chain(net, pin_net, loads, layout):
    """Scan elements that a net reaches through buffers and inverters, and the inversions on the way."""
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        name, inverted = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        for kind, target in loads.get(name, []):
            if kind == "repeater":
                master = layout["components"][target]["master"]
                output = "Y" if "_inv_" in master else "X"
                if (target, output) in pin_net:
                    queue.append((pin_net[(target, output)], inverted + (output == "Y")))
            else:
                found.append((kind, target, inverted))
    return found


def trace_chains(layout):
    """Each chain from its scan input port, as (index, flops, lockups, inversions, end)."""
    pin_net, loads = scan_links(layout)
    chains = []
    for port, pin in layout["pins"].items():
        found = SCAN_PORT.match(port)
        if not found or found.group(1) != "in" or (("PIN", port) not in pin_net):
            continue
        index = int(found.group(2))
        net, flops, lockups, inversions, end = pin_net[("PIN", port)], [], 0, 0, "open"
        while True:
            ahead = next_in_chain(net, pin_net, loads, layout)
            if len(ahead) != 1:
                end = "open" if not ahead else f"forks into {len(ahead)}"
                break
            kind, target, inverted = ahead[0]
            inversions += inverted % 2
            if kind in ("port", "block"):
                end = target
                break
            if target in flops:
                end = f"loops at {target}"
                break
            if kind == "flop":
                flops.append(target)
            else:
                lockups += 1
            net = pin_net.get((target, "Q"))
            if net is None:
                end = f"{target} drives nothing"
                break
        chains.append((index, flops, lockups, inversions, end))
    return sorted(chains)


def scan_enable_fanout(layout, masters):
    """Largest fanout in the tree of buffers and inverters under scan_en, and its size."""
    pin_net, _ = scan_links(layout)
    if ("PIN", "scan_en") not in pin_net:
        return 0, 0
    queue, largest, repeaters = [pin_net[("PIN", "scan_en")]], 0, 0
    while queue:
        name = queue.pop()
        sinks = [(inst, pin) for inst, pin in layout["nets"][name]["terms"] if inst != "PIN" and
                 pin not in masters.get(layout["components"][inst]["master"], {}).get("outputs", ())]
        largest = max(largest, len(sinks))
        for inst, pin in sinks:
            master = layout["components"][inst]["master"]
            output = "Y" if "_inv_" in master else "X"
            if pin == "A" and REPEATER.match(master) and (inst, output) in pin_net:
                repeaters += 1
                queue.append(pin_net[(inst, output)])
    return largest, repeaters


def is_output(layout, masters, inst, pin):
    master = layout["components"].get(inst, {}).get("master", "")
    return pin in masters.get(master, {}).get("outputs", ())


def tied(layout, masters, net):
    """A net driven by a tie cell."""
    for inst, pin in layout["nets"].get(net, {}).get("terms", []):
        if is_output(layout, masters, inst, pin):
            return layout["components"][inst]["master"].startswith("sg13g2_tie")
    return False


def loads(layout, masters, net):
    terms = layout["nets"].get(net, {}).get("terms", [])
    return [(inst, pin) for inst, pin in terms if inst == "PIN" or not is_output(layout, masters, inst, pin)]


def unused_spares(layout, masters, flops):
    """Scan flops whose D and SCD are on tie nets and whose Q drives nothing."""
    pin_net, _ = scan_links(layout)
    return {name for name in flops if layout["components"][name]["master"].startswith("sg13g2_sdf")
            and tied(layout, masters, pin_net.get((name, "D"))) and tied(layout, masters, pin_net.get((name, "SCD")))
            and not loads(layout, masters, pin_net.get((name, "Q")))}


def chain_spread(lengths):
    return (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0


def check_scan(report, layout, masters, solver_layout=None):
    flops = {name for name, one in layout["components"].items() if re.match(r"sg13g2_s?df", one["master"])}
    plain = sorted(name for name in flops if not layout["components"][name]["master"].startswith("sg13g2_sdf"))
    if plain:
        report.item("scan", False, f"{len(plain)} flops have no scan input, such as {plain[0]}")
        return
    chains = trace_chains(layout)
    inner = {}
    if solver_layout is not None:
        inner = {index: flops for index, flops, _, _, _ in trace_chains(solver_layout)}
    faults, lengths, linked = [], {}, set()
    for index, members, lockups, inversions, end in chains:
        block = re.match(r"(\S+)/scan_in\[(\d+)\]$", end)
        if block and not members:
            through = int(block.group(2))
            text = f"through {block.group(1)} scan_in[{through}]"
            if through in inner:
                lengths[index] = len(inner[through])
                text += f", {lengths[index]} flops there"
            print(f"      chain {index:<3} {text}")
            continue
        lengths[index] = len(members)
        linked.update(members)
        print(f"      chain {index:<3} {len(members):5d} flops, {lockups} lockup latches, ends at {end}")
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} from scan_in[{index}] ends at {end}")
        if inversions:
            faults.append(f"chain {index} inverts its data on {inversions} links")
    if not chains:
        report.item("scan", not faults, f"{len(flops)} scan flops; no scan input port is connected")
        return
    # Unused spare flops are left out, since nothing reads their Q and a
    # chain through them would test nothing. They are told by structure and
    # not by name: a spare that an ECO has used loads Q and must be on a
    # chain. The clock pin is not looked at, because it stays on the clock
    # until the tree stands.
    spares = unused_spares(layout, masters, flops)
    functional = flops - spares
    missing = sorted(functional - linked)
    if missing:
        faults.append(f"{len(missing)} of {len(functional)} flops are on no chain, such as {missing[0]}")
    spread = chain_spread(list(lengths.values()))
    if spread > CHAIN_SPREAD:
        longest = max(lengths, key=lengths.get)
        shortest = min(lengths, key=lengths.get)
        faults.append(f"chain {shortest} holds {lengths[shortest]} flops and chain {longest} {lengths[longest]}, "
                      f"a spread of {100 * spread:.1f}% over the {100 * CHAIN_SPREAD:.0f}% allowed")
    fanout, repeaters = scan_enable_fanout(layout, masters)
    if fanout > MAX_FANOUT:
        faults.append(f"scan_en drives {fanout} pins from one net, over {MAX_FANOUT}")
    report.item("scan", not faults, "; ".join(faults[:4]) or
                f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops "
                f"(spread {100 * spread:.1f}%), {len(linked)} of {len(functional)} flops here linked, "
                f"{len(spares)} unused spare flops left out, "
                f"scan_en through {repeaters} repeaters with fanout {fanout} at most")


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def run(options, def_path):
    masters = {}
    read_lef(PLATFORM / "sg13g2_stdcell.lef", masters)
    for macro in MACROS:
        own = PLATFORM / f"{macro}.lef"
        read_lef(own if own.is_file() else KIT / "sg13g2_sram" / "lef" / f"{macro}.lef", masters)
    for lef in options.lef:
        read_lef(lef, masters)
    settings = settings_of(options.settings)
    layout = read_def(def_path)
    plan = settings_of(options.top_settings)
    if options.level == "solver":
        solver = (layout, settings)
        top = (read_def(options.top_def), plan) if options.top_def else None
    else:
        top = (layout, settings)
        solver = (read_def(options.solver_def), settings_of(options.solver_settings)) if options.solver_def else None

    # A metal-only change keeps every cell, so its flat figure is taken from
    # the placed layouts of the release that it changes.
    placed_solver, placed_top = solver, top
    if options.placed_solver_def:
        placed_solver = (read_def(options.placed_solver_def), settings_of(options.solver_settings))
    if options.placed_top_def:
        placed_top = (read_def(options.placed_top_def), plan)

    report = Report()
    print(f"{options.level}: {def_path}")
    check_utilization(report, placed_solver, placed_top, masters, plan)
    check_keepouts(report, layout, masters, settings)
    check_pins(report, layout, options.level, masters)
    if any(one["master"] in MACROS for one in layout["components"].values()):
        check_orientation(report, layout, masters, settings)
    if options.level == "plumbago":
        check_partition(report, layout, masters, settings)
    check_layers(report, layout, settings)
    check_scan(report, layout, masters, solver[0] if solver and options.level == "plumbago" else None)
    return report


def self_test(options):
    """A copy of the layout with one SRAM turned over must fail the orientation check."""
    text = Path(options.def_path).read_text()
    found = re.search(r"(-\s+\\?(u_coef_a0\S*u_macro)\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\([^)]*\)\s+)(\S+)", text, re.S)
    if not found:
        print("self-test: no u_coef_a0 macro in the layout")
        return 1
    flipped = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}[found.group(3)]
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "flipped.def"
        bad.write_text(text[:found.start(3)] + flipped + text[found.end(3):])
        report = run(options, bad)
    if "orientation" in report.failed:
        print(f"self-test: {found.group(2)} turned to {flipped} was refused, as it must be")
        return chain_self_test(options)
    print(f"self-test: {found.group(2)} turned to {flipped} was not refused")
    return 1


def chain_self_test(options):
    """A quarter of one chain moved into another, all flops still linked, must fail the balance."""
    layout = read_def(options.def_path)
    masters = {}
    read_lef(PLATFORM / "sg13g2_stdcell.lef", masters)
    chains = [flops for _, flops, _, _, end in trace_chains(layout) if end.startswith("scan_out") and len(flops) >= 8]
    if len(chains) < 2:
        print("self-test: fewer than two stitched chains, so the chain balance is not tested")
        return 1
    into, source = chains[0], chains[1]
    first = len(source) // 4
    last = first + len(source) // 4 - 1
    after = len(into) // 2
    pin_net, _ = scan_links(layout)
    moves = [((source[last + 1], "SCD"), pin_net[(source[first - 1], "Q")]),
             ((source[first], "SCD"), pin_net[(into[after], "Q")]),
             ((into[after + 1], "SCD"), pin_net[(source[last], "Q")])]
    for term, net in moves:
        layout["nets"][pin_net[term]]["terms"].remove(term)
        layout["nets"][net]["terms"].append(term)
    report = Report()
    check_scan(report, layout, masters)
    if "scan" in report.failed and "spread" in report.texts["scan"]:
        print(f"self-test: {last - first + 1} flops moved from one chain into another were refused, as they must be")
        return spare_self_test(options)
    print("self-test: a chain made longer than the others by a quarter was not refused")
    return 1


def spare_self_test(options):
    """An unused spare flop given a load on Q, as an ECO leaves it, must be on a chain."""
    layout = read_def(options.def_path)
    masters = {}
    read_lef(PLATFORM / "sg13g2_stdcell.lef", masters)
    flops = {name for name, one in layout["components"].items() if re.match(r"sg13g2_s?df", one["master"])}
    spares = sorted(unused_spares(layout, masters, flops))
    if not spares:
        print("self-test: no unused spare flop in the layout, so a used spare is not tested")
        return 1
    spare = spares[0]
    pin_net, _ = scan_links(layout)

    # The first load of another tie net moves onto the spare's Q.
    own = {pin_net.get((spare, pin)) for pin in ("D", "SCD", "CLK")}
    moved = next(((name, term) for name in sorted(layout["nets"]) if name not in own and tied(layout, masters, name)
                  for term in loads(layout, masters, name) if term[0] != "PIN"), None)
    if moved is None:
        print("self-test: no tie net with a load to move onto a spare flop")
        return 1
    name, term = moved
    layout["nets"][name]["terms"].remove(term)
    output = pin_net.get((spare, "Q"))
    if output is None:
        output = f"{spare}_q"
        layout["nets"][output] = {"terms": [(spare, "Q")], "layers": set()}
    layout["nets"][output]["terms"].append(term)

    report = Report()
    check_scan(report, layout, masters)
    if "scan" in report.failed and re.search(rf"\b1 of \d+ flops are on no chain, such as {re.escape(spare)}\b",
                                             report.texts["scan"]):
        print(f"self-test: {spare} driving {term[0]}/{term[1]} off every chain was refused, as it must be")
        return utilization_self_test(options)
    print(f"self-test: {spare} driving {term[0]}/{term[1]} off every chain was not refused")
    return 1


def utilization_self_test(options, target=55.0, master="sg13g2_buf_16"):
    """A copy with cells added up to a flat figure of 55%, above the bound and below the former 57%, must fail."""
    good = run(options, options.def_path)
    if "utilization" not in good.figures:
        print("self-test: no flat figure for the layout, so the utilization bound is not tested")
        return 1
    flat, area = good.figures["utilization"]
    masters = {}
    read_lef(PLATFORM / "sg13g2_stdcell.lef", masters)
    width, height = masters[master]["size"]
    count = math.ceil((target / flat - 1.0) * area / (width * height))
    if count <= 0:
        print(f"self-test: the layout is at {flat:.1f}% already, so the utilization bound is not tested")
        return 1

    # Placed on the layout's first cell: the figure counts area, not place.
    text = Path(options.def_path).read_text()
    layout = read_def(options.def_path)
    scale = layout["units"]
    x, y = next(one["at"] for one in layout["components"].values()
                if one["at"] and not masters.get(one["master"], {"block": True})["block"])
    lines = "".join(f"    - utilization_{index} {master} + PLACED ( {round(x * scale)} {round(y * scale)} ) N ;\n"
                    for index in range(count))
    end = text.index("END COMPONENTS")
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "crowded.def"
        bad.write_text(text[:end] + lines + text[end:])
        report = run(options, bad)
    crowded, _ = report.figures.get("utilization", (0.0, 0.0))
    if "utilization" in report.failed and crowded > FLAT_UTILIZATION[1]:
        print(f"self-test: {count} {master} added, {flat:.1f}% to {crowded:.1f}%, were refused, as they must be")
        return 0
    print(f"self-test: {count} {master} added, {flat:.1f}% to {crowded:.1f}%, were not refused")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(PIN_SIDES), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings (flow/LEVEL.mk)")
    parser.add_argument("--top-def", help="the placed top level, for the flat utilization")
    parser.add_argument("--top-settings", default="flow/plumbago.mk")
    parser.add_argument("--solver-def", help="the placed solver, for the flat utilization at the top level")
    parser.add_argument("--solver-settings", default="flow/solver.mk")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--placed-solver-def", help="placed solver for the flat utilization, if not --solver-def")
    parser.add_argument("--placed-top-def", help="placed top level for the flat utilization, if not --def")
    parser.add_argument("--self-test", action="store_true",
                        help="check that a flipped macro, a chain grown by a quarter, a used spare flop "
                             "off the chains and a layout above the flat utilization are refused")
    options = parser.parse_args()

    if options.self_test:
        return self_test(options)
    report = run(options, options.def_path)
    if report.failed:
        print(f"{len(report.failed)} checks failed: {', '.join(report.failed)}")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
