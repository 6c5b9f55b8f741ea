#!/usr/bin/env python3
# ===========================================================================
# check_spares.py : spare-cell clusters of a layout against their rules
# ===========================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Cells of a cluster by role; the flop is the design's own scan flop.
GATES = {
    "inv_0":   "sg13g2_inv_1",
    "inv_1":   "sg13g2_inv_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0":  "sg13g2_nor2_1",
    "nor2_1":  "sg13g2_nor2_1",
    "aoi21":   "sg13g2_a21oi_1",
    "oai21":   "sg13g2_o21ai_1",
    "mux2":    "sg13g2_mux2_1",
    "xor2":    "sg13g2_xor2_1",
    "buf":     "sg13g2_buf_1",
}
ROLES = list(GATES) + ["flop"]
TIES = {"tie0": "sg13g2_tielo", "tie1": "sg13g2_tiehi"}

SPARE = re.compile(r"spare_(\d+)_(.+)$")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap|diode)")
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}

UNIT_REGISTERS = 8
LEAF_REACH = 50.0


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_lef(path, masters):
    """Size, class and pin directions of every MACRO."""
    name, pin = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name, pin = words[1], None
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name is None:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = "INPUT"
        elif pin and words[0] == "DIRECTION":
            masters[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == (pin or name):
            if pin:
                pin = None
            else:
                name = None
        elif pin is None and words[0] == "CLASS":
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif pin is None and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))


def read_views(extra):
    masters = {}
    read_lef(PLATFORM / "sg13g2_stdcell.lef", masters)
    for macro in MACROS:
        own = PLATFORM / f"{macro}.lef"
        read_lef(own if own.is_file() else KIT / "sg13g2_sram" / "lef" / f"{macro}.lef", masters)
    for lef in extra:
        read_lef(lef, masters)
    return masters


def is_block(master):
    return master["class"].startswith("BLOCK")


def is_physical(name, master):
    return bool(PHYSICAL.match(name)) or bool(PHYSICAL_CLASSES & set(master["class"].split()))


def is_register(name, master):
    return not is_block(master) and "CLK" in master["pins"] and "RESET_B" in master["pins"] and "gcp" not in name


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout = {"die": tuple(int(value) / scale for value in die.groups()),
              "rows": [], "components": {}, "pins": {}, "nets": {}, "routed": False}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        layout["components"][found.group(1).replace("\\", "")] = {
            "master": found.group(2),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        if found:
            layout["pins"][found.group(1).replace("\\", "")] = direction.group(1) if direction else "INPUT"

    # Connections lead each net; the routed wires after them are skipped.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for found in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section, re.M):
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
        layout["nets"][found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
    layout["routed"] = re.search(r"^\s*\+\s+(?:ROUTED|FIXED|COVER)\s+\w", section, re.M) is not None
    return layout


def settings_of(path):
    values = {}
    for line in open(path):
        found = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def read_used(path):
    names = set()
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line)
    return names


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def centre_of(component, masters):
    x0, y0, x1, y1 = box_of(component, masters)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def grow(box, margins):
    left, bottom, right, top = margins
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def core_of(layout):
    """Bounding box of the rows, the last row one row pitch high."""
    ys = sorted({row[1] for row in layout["rows"]})
    pitch = min(b - a for a, b in zip(ys, ys[1:]))
    return (min(row[0] for row in layout["rows"]), ys[0], max(row[2] for row in layout["rows"]), ys[-1] + pitch)


def nearest_distances(points, centres):
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    centres = numpy.asarray(centres, dtype=float).reshape(-1, 2)
    result = numpy.full(len(points), numpy.inf)
    if not len(centres):
        return result
    for start in range(0, len(points), 8192):
        part = points[start:start + 8192, None, :] - centres[None, :, :]
        result[start:start + 8192] = numpy.sqrt((part ** 2).sum(axis=2)).min(axis=1)
    return result


# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

class Netlist:
    """Pin nets, drivers and loads of a layout."""

    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.pin_net, self.driver, self.loads = {}, {}, {}
        for net, terms in layout["nets"].items():
            loads = []
            for inst, pin in terms:
                if inst == "PIN":
                    direction = "OUTPUT" if layout["pins"].get(pin, "INPUT") == "INPUT" else "INPUT"
                elif inst in self.components:
                    direction = masters[self.components[inst]["master"]]["pins"].get(pin, "INPUT")
                else:
                    continue
                self.pin_net[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver.setdefault(net, (inst, pin))
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads

    def master(self, inst):
        return self.components[inst]["master"]

    def net(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def tied(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] != "PIN" and self.master(driver[0]) in TIES.values()

    def driven(self, net):
        return net is not None and net in self.driver

    def load_count(self, net):
        return len(self.loads.get(net, [])) if net else 0

    def clock_source(self, net):
        """The port behind a clock net through buffers, inverters and clock gates, and whether a gate was passed."""
        gated, seen = False, set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                return pin, gated
            master = self.master(inst)
            if REPEATER.match(master):
                net = self.net(inst, "A")
            elif "gcp" in master:
                gated, net = True, self.net(inst, "CLK")
            else:
                break
        return None, gated

    def scan_enable_nets(self):
        """Nets that carry scan_en through buffers and inverter pairs, in its own polarity."""
        start = self.net("PIN", "scan_en")
        found, queue = set(), [(start, 0)] if start else []
        while queue:
            net, inverted = queue.pop()
            if (net, inverted) in found:
                continue
            found.add((net, inverted))
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN" or pin != "A" or not REPEATER.match(self.master(inst)):
                    continue
                output = "Y" if "_inv_" in self.master(inst) else "X"
                if self.net(inst, output):
                    queue.append((self.net(inst, output), inverted ^ (output == "Y")))
        return {net for net, inverted in found if not inverted}


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    """Verdicts by rule, each fault under a key (the cell, cluster or unit it concerns)."""

    def __init__(self, quiet=False):
        self.quiet = quiet
        self.lines = []
        self.failed = []
        self.faults = {}

    def say(self, text=""):
        self.lines.append(text)
        if not self.quiet:
            print(text)

    def item(self, name, faults, text):
        """faults is None for a rule that the level does not hold."""
        status = "n/a " if faults is None else ("FAIL" if faults else "pass")
        if faults:
            shown = "; ".join(fault for _, fault in faults[:4])
            text = f"{text}: {shown}" + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
        self.say(f"{status}  {name:<12} {text}")
        self.faults[name] = {key for key, _ in faults or ()}
        if faults:
            self.failed.append(name)


class Level:
    def __init__(self, options, masters):
        self.name = options.level
        self.masters = masters
        self.settings = settings_of(options.settings)
        self.domain = self.settings["FLOW_SUPPLIES"].split(",")[0]
        self.partition = None
        if self.name != "solver":
            inner = settings_of(options.solver_settings)
            self.partition = (inner["FLOW_TOP"], inner["FLOW_SUPPLIES"].split(",")[0])
        self.halo = float(self.settings["FLOOR_HALO"])
        self.reach = float(self.settings["SPARE_REACH"])
        self.beside = float(self.settings["SPARE_BESIDE"])
        self.fanout = int(self.settings["SPARE_FANOUT"])
        self.units = []
        for entry in self.settings["SPARE_UNITS"].split(","):
            prefix, count = entry.strip().rsplit(":", 1)
            self.units.append((prefix, int(count)))
        self.routed_required = options.routed
        self.routed = False
        self.leaves = {}

    # -----------------------------------------------------------------------
    # Cells of the level
    # -----------------------------------------------------------------------

    def survey(self, layout):
        """Spares by cluster and role, registers, standard cells and blocks."""
        facts = {"spares": {}, "clusters": {}, "registers": {}, "cells": [], "points": [], "blocks": {}}
        flop_types = Counter()
        for name, component in layout["components"].items():
            master = self.masters[component["master"]]
            if component["at"] is None:
                continue
            if is_block(master):
                facts["blocks"][name] = component
                continue
            if is_physical(component["master"], master):
                continue
            centre = centre_of(component, self.masters)
            facts["cells"].append(name)
            facts["points"].append(centre)
            found = SPARE.match(name)
            if found:
                suffix = found.group(2)
                tie = re.fullmatch(r"(?:flop_clock_)?tie(low|high)(?:_\d+)?", suffix)
                role = ("tie0" if tie.group(1) == "low" else "tie1") if tie else suffix
                facts["spares"][name] = (int(found.group(1)), role)
                facts["clusters"].setdefault(int(found.group(1)), {}).setdefault(role, []).append(name)
            elif is_register(component["master"], master):
                facts["registers"][name] = centre
                if "SCD" in master["pins"]:
                    flop_types[component["master"]] += 1
        facts["flop_type"] = flop_types.most_common(1)[0][0] if flop_types else None
        facts["centres"] = {}
        for cluster, roles in facts["clusters"].items():
            points = [centre_of(layout["components"][name], self.masters) for names in roles.values() for name in names]
            facts["centres"][cluster] = tuple(numpy.mean(points, axis=0))
        return facts

    def gaps_of(self, cluster, layout, facts):
        """What a cluster lacks of its twelve cells and its two tie levels."""
        roles = facts["clusters"][cluster]
        gaps = []
        for role in ROLES + list(TIES):
            wanted = facts["flop_type"] if role == "flop" else GATES.get(role) or TIES.get(role)
            names = roles.get(role, [])
            if not names:
                gaps.append(f"no {role}")
            elif any(layout["components"][name]["master"] != wanted for name in names):
                gaps.append(f"{names[0]} is not {wanted}")
        return gaps

    def qualified(self, facts, complete):
        """Complete clusters beside each unit, those with most of its registers first."""
        result = {}
        for prefix, _ in self.units:
            members = [point for name, point in facts["registers"].items() if name.startswith(prefix)]
            if not members:
                continue
            need = min(UNIT_REGISTERS, len(members))
            points = numpy.array(members)
            scored = []
            for cluster in complete:
                distance = numpy.hypot(*(points - facts["centres"][cluster]).T)
                near = int((distance <= self.beside).sum())
                if near >= need:
                    scored.append((-near, float(distance.mean()), cluster))
            result[prefix] = [cluster for _, _, cluster in sorted(scored)]
        return result

    # -----------------------------------------------------------------------
    # Rules
    # -----------------------------------------------------------------------

    def check_clusters(self, report, layout, facts):
        faults, complete = [], []
        for cluster in sorted(facts["clusters"]):
            gaps = self.gaps_of(cluster, layout, facts)
            if gaps:
                faults.append((f"spare_{cluster}", f"spare_{cluster} is incomplete ({', '.join(gaps[:3])})"))
            else:
                complete.append(cluster)

        # A cluster serves one unit at most, so that two units never count
        # the same cluster.
        facts["beside"] = self.qualified(facts, complete)
        slots = [prefix for prefix, count in self.units for _ in range(count)]
        matched = match_slots(slots, facts["beside"])
        words = []
        for prefix, count in self.units:
            if prefix not in facts["beside"]:
                faults.append((prefix, f"no register name starts with {prefix}"))
                continue
            mine = sorted(cluster for slot, cluster in matched.items() if slots[slot] == prefix)
            words.append(f"{prefix} {' '.join(f'spare_{c}' for c in mine) or 'none'} "
                         f"({len(facts['beside'][prefix])} qualify)")
            if len(mine) < count:
                faults.append((prefix, f"{prefix} has {len(mine)} distinct complete clusters beside it, {count} needed"))
        report.item("clusters", faults, f"{len(complete)} of {len(facts['clusters'])} clusters complete; "
                                        f"beside the units {', '.join(words)}")

    def check_connections(self, report, netlist, facts, used):
        faults, unused, in_use = [], 0, 0
        enable = netlist.scan_enable_nets()
        for name, (_, role) in sorted(facts["spares"].items()):
            if role in TIES:
                continue
            pins = self.masters[netlist.master(name)]["pins"]
            outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
            inputs = [pin for pin, way in pins.items() if way == "INPUT"]
            if name in used:
                in_use += 1
                faults += self.functional_faults(name, role, inputs, outputs, netlist)
            else:
                unused += 1
                faults += self.unused_faults(name, role, inputs, outputs, netlist, enable)
        for name in sorted(used - set(facts["spares"])):
            faults.append((name, f"the used list names {name}, which is no spare cell here"))
        text = f"{unused} unused spares tied with unloaded outputs, {in_use} used spares connected as logic"
        if faults:
            text = f"{len(faults)} faults among {unused} unused and {in_use} used spares"
        report.item("connections", faults, text)

    def unused_faults(self, name, role, inputs, outputs, netlist, enable):
        faults = []
        for pin in outputs:
            loads = netlist.load_count(netlist.net(name, pin))
            if loads:
                faults.append((f"{name} {pin}", f"{name} {pin} drives {loads} loads"))

        for pin in inputs if role != "flop" else ["D", "SCD"]:
            net = netlist.net(name, pin)
            if not netlist.tied(net):
                faults.append((f"{name} {pin}", f"{name} {pin} on {net or 'no net'}, not a tie net"))
        if role != "flop":
            return faults

        # The flop's reset and scan enable are live, and its clock pin is tied
        # at every stage: the tree is built without it, and it claims a leaf
        # slot afterwards, so it never toggles.
        clock = netlist.net(name, "CLK")
        if not netlist.tied(clock):
            faults.append((f"{name} CLK", f"{name} CLK on {clock or 'no net'}, not tied"))
        reset = netlist.net(name, "RESET_B")
        if not netlist.driven(reset) or netlist.tied(reset):
            faults.append((f"{name} RESET_B", f"{name} RESET_B on {reset or 'no net'}, not a driven reset"))
        if netlist.net(name, "SCE") not in enable:
            faults.append((f"{name} SCE", f"{name} SCE on {netlist.net(name, 'SCE') or 'no net'}, not on scan_en"))
        return faults

    def functional_faults(self, name, role, inputs, outputs, netlist):
        faults = []
        if not any(netlist.load_count(netlist.net(name, pin)) for pin in outputs):
            faults.append((name, f"{name} is listed as used but drives no load"))
        for pin in inputs:
            if not netlist.driven(netlist.net(name, pin)):
                faults.append((f"{name} {pin}", f"{name} {pin} is undriven"))
        if role == "flop":
            clock = netlist.net(name, "CLK")
            leaf = clock in self.leaves if self.routed else netlist.clock_source(clock)[0] is not None
            if netlist.tied(clock) or not leaf:
                faults.append((f"{name} CLK", f"{name} is used but its CLK net {clock or 'none'} is no clock leaf"))
        return faults

    def check_region(self, report, layout, facts):
        core = core_of(layout)
        keepouts = []
        for name, block in facts["blocks"].items():
            box = box_of(block, self.masters)
            keepouts.append((name, grow(box, block["halo"] or (self.halo,) * 4)))
            if self.partition and block["master"] == self.partition[0]:
                keepouts.append((f"{name} ({self.partition[1]})", grow(box, (self.halo,) * 4)))
        faults = []
        for name in sorted(facts["spares"]):
            box = box_of(layout["components"][name], self.masters)
            if not inside(box, core):
                faults.append((name, f"{name} at ({box[0]:.2f}, {box[1]:.2f}) lies outside the core"))
                continue
            for block, keep in keepouts:
                if overlap(box, keep):
                    faults.append((name, f"{name} at ({box[0]:.2f}, {box[1]:.2f}) lies in the keep-out of {block}"))
                    break
        region = "the core" + (f" outside {self.partition[0]} and {self.halo:g} um around it" if self.partition else "")
        text = (f"{len(facts['spares'])} spare cells in {region} ({self.domain}), "
                f"clear of every block and its halo")
        if faults:
            text = f"{len(faults)} of {len(facts['spares'])} spare cells outside {region} or in a keep-out"
        report.item("region", faults, text)

    def check_reach(self, report, facts):
        if self.reach <= 0:
            report.item("reach", None, "no grid of clusters at this level (SPARE_REACH 0)")
            return
        distance = nearest_distances(facts["points"], list(facts["centres"].values()))
        far = numpy.nonzero(distance > self.reach)[0]
        faults = []
        for index in far[numpy.argsort(-distance[far])]:
            x, y = facts["points"][index]
            faults.append((facts["cells"][index], f"{facts['cells'][index]} at ({x:.1f}, {y:.1f}) {distance[index]:.1f} um"))
        worst = int(numpy.argmax(distance))
        report.item("reach", faults, f"{len(far)} of {len(distance)} standard cells beyond {self.reach:g} um of "
                                     f"every cluster, farthest {distance[worst]:.1f} um")

    def find_leaves(self, netlist, registers):
        """Nets that a clock buffer or inverter drives into clock pins of registers or clock gates, or into nothing.

        The free clock's sinks are ungated registers and clock gates, so the
        nets into their clock pins are its leaves. A leaf with no load, such
        as a spare flop's own leaf buffer drives, keeps eight free slots.
        """
        leaves = {}
        for net, (inst, _) in netlist.driver.items():
            if inst == "PIN" or not REPEATER.match(netlist.master(inst)):
                continue
            loads = netlist.loads.get(net, [])
            if loads and not any(pin == "CLK" and (load in registers or "gcp" in netlist.master(load))
                                 for load, pin in loads if load != "PIN"):
                continue
            port, gated = netlist.clock_source(net)
            if port is not None:
                leaves[net] = {"port": port, "gated": gated, "loads": loads,
                               "at": centre_of(netlist.components[inst], self.masters)}
        return leaves

    def check_leaves(self, report, netlist, facts):
        facts["chosen"] = {}
        if not self.routed:
            if self.routed_required:
                report.item("leaves", [("layout", "the layout is not routed")], "clock leaves not judged")
            else:
                report.item("leaves", None, "unrouted layout, the leaves are judged on the routed one")
            return
        names = sorted(facts["registers"])
        points = numpy.array([facts["registers"][name] for name in names]).reshape(-1, 2)
        faults = []
        report.say(f"      {'spare flop':<18} {'clock':<8} {'leaf':<28} room")
        for cluster in sorted(facts["clusters"]):
            for flop in facts["clusters"][cluster].get("flop", []):
                x, y = centre_of(netlist.components[flop], self.masters)
                distance = numpy.hypot(points[:, 0] - x, points[:, 1] - y)
                near = numpy.nonzero(distance <= self.beside)[0]
                if not len(near) and len(names):
                    near = numpy.argsort(distance)[:UNIT_REGISTERS]
                ports = Counter(netlist.clock_source(netlist.net(names[index], "CLK"))[0] for index in near)
                ports.pop(None, None)
                if not ports:
                    faults.append((flop, f"{flop} has no clocked register beside it"))
                    continue
                port = ports.most_common(1)[0][0]

                # The flop itself is no sink of the leaf it would join.
                best, nearest = None, None
                for net, leaf in self.leaves.items():
                    if leaf["port"] != port or leaf["gated"]:
                        continue
                    span = math.hypot(leaf["at"][0] - x, leaf["at"][1] - y)
                    sinks = sum(1 for load in leaf["loads"] if load != (flop, "CLK"))
                    if nearest is None or span < nearest[1]:
                        nearest = (net, span, sinks)
                    if span <= LEAF_REACH and sinks < self.fanout and (best is None or span < best[1]):
                        best = (net, span, sinks)
                if best:
                    facts["chosen"][flop] = best[0]
                    report.say(f"      {flop:<18} {port:<8} {best[0]:<28} {best[2]} sinks at {best[1]:.1f} um")
                else:
                    where = f"nearest {nearest[0]}, {nearest[2]} sinks at {nearest[1]:.1f} um" if nearest else "no leaf"
                    report.say(f"      {flop:<18} {port:<8} {'none':<28} {where}")
                    faults.append((flop, f"{flop} ({where})"))
        report.item("leaves", faults, f"{len(facts['chosen'])} of {len(facts['chosen']) + len(faults)} spare flops "
                                      f"with a free leaf of under {self.fanout} sinks within {LEAF_REACH:g} um")

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def check(self, layout, used, quiet=False, table=False):
        report = Report(quiet)
        missing = sorted({one["master"] for one in layout["components"].values()} - set(self.masters))
        if missing:
            report.item("views", [(name, f"no LEF for {name}") for name in missing], "views missing")
            return report, {}
        self.routed = layout["routed"]
        facts = self.survey(layout)
        netlist = Netlist(layout, self.masters)
        flops = {name for name, (_, role) in facts["spares"].items() if role == "flop"}
        self.leaves = self.find_leaves(netlist, facts["registers"].keys() | flops)
        facts["leaves"] = self.leaves
        if not facts["spares"]:
            report.item("clusters", [("layout", "no cell is named spare_<k>_<role>")], "no spare cells")
            return report, facts
        if table:
            self.table(report, layout, facts, netlist, used)

        # An ECO must find every cell type at hand, and more of them beside
        # the units where register-level fixes are likeliest.
        self.check_clusters(report, layout, facts)
        # A floating input draws current and a stray load changes the logic;
        # a spare in use is logic like any other.
        self.check_connections(report, netlist, facts, used)
        # A spare outside its domain's rows takes the wrong supply, and one in
        # a halo crowds the macro's pins.
        self.check_region(report, layout, facts)
        # A metal-only fix reaches a spare from any cell by a short wire.
        self.check_reach(report, facts)
        # A metal-only change can clock a spare flop only from a leaf of its
        # clock nearby with room under the fanout limit.
        self.check_leaves(report, netlist, facts)
        return report, facts

    def table(self, report, layout, facts, netlist, used):
        partition = None
        for block in facts["blocks"].values():
            if self.partition and block["master"] == self.partition[0]:
                partition = box_of(block, self.masters)
        order = {role: index for index, role in enumerate(ROLES + list(TIES))}
        report.say(f"{'cell':<24} {'role':<8} {'master':<18} {'domain':<8} {'x_um':>9} {'y_um':>9}  state")
        for name, (_, role) in sorted(facts["spares"].items(),
                                      key=lambda item: (item[1][0], order.get(item[1][1], len(order)), item[0])):
            component = layout["components"][name]
            x, y = centre_of(component, self.masters)
            inner = partition and partition[0] <= x <= partition[2] and partition[1] <= y <= partition[3]
            domain = self.partition[1] if inner else self.domain
            if role in TIES:
                state = "tie"
            else:
                pins = self.masters[component["master"]]["pins"]
                loaded = any(netlist.load_count(netlist.net(name, pin)) for pin, way in pins.items() if way == "OUTPUT")
                state = ("used" if loaded else "unused") + (", listed used" if name in used else "")
            report.say(f"{name:<24} {role:<8} {component['master']:<18} {domain:<8} {x:9.2f} {y:9.2f}  {state}")


def match_slots(slots, qualified):
    """Clusters for unit slots, each cluster in one slot at most, by augmenting paths."""
    owner = {}

    # A free cluster is taken before another slot's is claimed, so that each
    # unit keeps the clusters it prefers where it can.
    def place(slot, seen):
        choices = [cluster for cluster in qualified.get(slots[slot], []) if cluster not in seen]
        for cluster in sorted(choices, key=lambda cluster: cluster in owner):
            seen.add(cluster)
            if cluster not in owner or place(owner[cluster], seen):
                owner[cluster] = slot
                return True
        return False

    for slot in range(len(slots)):
        place(slot, set())
    return {slot: cluster for cluster, slot in owner.items()}


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

class Spoiler:
    """A copy of the layout for one spoil; components and nets are replaced, never edited in place."""

    def __init__(self, layout, where):
        self.layout = dict(layout, components=dict(layout["components"]), nets=dict(layout["nets"]))
        self.where = where
        self.moved = {}

    def nets_of(self, name):
        return set(self.where.get(name, [])) | set(self.moved.get(name, []))

    def remove(self, names):
        for name in names:
            self.layout["components"].pop(name, None)
            for net in self.nets_of(name):
                self.layout["nets"][net] = [term for term in self.layout["nets"][net] if term[0] != name]

    def move_term(self, term, net):
        for old in self.nets_of(term[0]):
            terms = self.layout["nets"].get(old, [])
            if term in terms:
                self.layout["nets"][old] = [one for one in terms if one != term]
        self.layout["nets"][net] = self.layout["nets"].get(net, []) + [term]
        self.moved.setdefault(term[0], []).append(net)

    def add(self, name, master, at):
        self.layout["components"][name] = {"master": master, "at": at, "orient": "N", "halo": None}

    def place(self, name, at):
        self.layout["components"][name] = dict(self.layout["components"][name], at=at)


def self_test(options, level, layout, used):
    print(f"self-test of {level.name} on {options.def_path}")
    base, facts = level.check(layout, used, quiet=True)
    if not facts.get("spares"):
        print("FAIL  self-test: the layout holds no spare cells to spoil")
        return 1
    if base.failed:
        for line in base.lines:
            if line[:4] in ("FAIL", "pass", "n/a "):
                print(line)
        print("      the real layout fails, so each case below is judged by the faults it adds")
    else:
        print("pass  real layout  passes every rule")

    where = {}
    for net, terms in layout["nets"].items():
        for inst, _ in terms:
            where.setdefault(inst, []).append(net)
    cases = build_cases(level, layout, facts, where, used)

    missed = 0
    for rule, text, spoiler, spoiled_used in cases:
        if spoiler is None:
            print(f"n/a   {rule:<12} {text}")
            continue
        result, _ = level.check(spoiler.layout, spoiled_used, quiet=True)
        added = sorted(name for name, keys in result.faults.items() if keys - base.faults.get(name, set()))
        wanted = [] if rule == "control" else [rule]
        good = added == wanted
        missed += not good
        if good:
            verdict = "adds no fault" if rule == "control" else f"caught by {rule} alone"
        else:
            verdict = f"NOT AS REQUIRED, new faults in {', '.join(added) or 'no rule'}"
        print(f"{'pass' if good else 'FAIL'}  {rule:<12} {text}: {verdict}")
    counted = sum(1 for case in cases if case[2] is not None)
    if base.failed:
        print(f"self-test FAILED: the real layout fails {', '.join(base.failed)}; "
              f"{counted - missed} of {counted} cases judged as required")
        return 1
    if missed:
        print(f"self-test FAILED: {missed} of {counted} cases not judged as required")
        return 1
    print(f"self-test passed: the real layout passes and {counted} cases are judged as required")
    return 0


def build_cases(level, layout, facts, where, used):
    masters = level.masters
    clusters = facts["clusters"]
    netlist = Netlist(layout, masters)
    cases = []

    # The spoils work on a cluster that passes every rule as it stands,
    # with a leaf chosen for its flop when the layout is routed.
    first = min((c for c in clusters if not level.gaps_of(c, layout, facts)
                 and (not level.routed or clusters[c]["flop"][0] in facts["chosen"])), default=min(clusters))

    def cell(role):
        return clusters[first][role][0]

    def whole(numbers):
        return [name for number in numbers for names in clusters[number].values() for name in names]

    centre = facts["centres"][first]
    targets = sorted((math.dist(point, centre), name) for name, point in facts["registers"].items()
                     if netlist.net(name, "D") and netlist.net(name, "Q"))
    targets = [name for _, name in targets]
    logic = netlist.net(cell("flop"), "RESET_B")

    # Clusters: the unit with fewest clusters to spare left one short. Its
    # best clusters go whole where no cell loses its last cluster by it;
    # the others lose their XOR2, which leaves them incomplete but still
    # holds the reach rule out of the verdict.
    prefix, count = min(level.units, key=lambda unit: len(facts["beside"].get(unit[0], [])) - unit[1])
    qualified = facts["beside"].get(prefix, [])
    gone, stripped = [], []
    for cluster in qualified[:max(0, len(qualified) - count + 1)]:
        if uncovered_by(level, facts, gone + [cluster]):
            stripped.append(cluster)
        else:
            gone.append(cluster)
    spoiler = Spoiler(layout, where)
    spoiler.remove(whole(gone) + [clusters[number]["xor2"][0] for number in stripped])
    text = f"{' '.join(f'spare_{c}' for c in gone) or 'no cluster'} removed"
    if stripped:
        text += f" and the XOR2 of {len(stripped)} more taken"
    cases.append(("clusters", f"{text}, leaving {prefix} {count - 1} of {count}", spoiler, used))

    spoiler = Spoiler(layout, where)
    spoiler.remove([cell("xor2")])
    cases.append(("clusters", f"{cell('xor2')} removed, leaving spare_{first} incomplete", spoiler, used))

    # Connections
    spoiler = Spoiler(layout, where)
    spoiler.move_term((cell("nand2_0"), "A"), logic)
    cases.append(("connections", f"{cell('nand2_0')} A moved from its tie net to {logic}", spoiler, used))

    clock = netlist.net(targets[0], "CLK")
    spoiler = Spoiler(layout, where)
    spoiler.move_term((cell("flop"), "CLK"), clock)
    cases.append(("connections", f"{cell('flop')} CLK moved from its tie net to the clock net {clock}", spoiler, used))

    spoiler = Spoiler(layout, where)
    spoiler.move_term((targets[0], "D"), "self_test_load")
    spoiler.move_term((cell("inv_0"), "Y"), "self_test_load")
    cases.append(("connections", f"{cell('inv_0')} Y made to drive {targets[0]} D", spoiler, used))

    cases.append(("connections", f"{cell('nand2_1')} listed as used but left unused", Spoiler(layout, where),
                  used | {cell("nand2_1")}))

    # An ECO's use, listed: the inverter and the flop become logic, the flop
    # on the leaf chosen for it (before the tree, on the clock of the
    # register that it drives).
    spoiler = Spoiler(layout, where)
    spoiler.move_term((cell("inv_1"), "A"), logic)
    spoiler.move_term((targets[1], "D"), "self_test_gate")
    spoiler.move_term((cell("inv_1"), "Y"), "self_test_gate")
    spoiler.move_term((cell("flop"), "D"), netlist.net(targets[1], "Q"))
    spoiler.move_term((targets[2], "D"), "self_test_flop")
    spoiler.move_term((cell("flop"), "Q"), "self_test_flop")
    if level.routed:
        spoiler.move_term((cell("flop"), "CLK"), facts["chosen"][cell("flop")])
    else:
        spoiler.move_term((cell("flop"), "CLK"), netlist.net(targets[2], "CLK"))
    cases.append(("control", f"{cell('inv_1')} and {cell('flop')} used by an ECO and listed", spoiler,
                  used | {cell("inv_1"), cell("flop")}))

    # Region: the buffer nearest a keep-out moved into its halo, and the
    # buffer nearest the core edge moved over it
    buffers = [names["buf"][0] for names in clusters.values() if names.get("buf")]
    keepouts = []
    for name, block in facts["blocks"].items():
        box = box_of(block, masters)
        keepouts.append((name, box, grow(box, block["halo"] or (level.halo,) * 4)))
    if keepouts:
        gap, name, block, box, keep = min((box_gap(box_of(layout["components"][name], masters), keep),
                                           name, block, box, keep) for name in buffers for block, box, keep in keepouts)
        spoiler = Spoiler(layout, where)
        spoiler.place(name, into_halo(box_of(layout["components"][name], masters), box, keep))
        cases.append(("region", f"{name}, {gap:.1f} um from the halo of {block}, moved into it", spoiler, used))
    else:
        cases.append(("region", "no block at this level to move a spare beside", None, used))

    core = core_of(layout)
    gap, name, side = nearest_edge(layout, masters, buffers, core)
    spoiler = Spoiler(layout, where)
    spoiler.place(name, out_of_core(box_of(layout["components"][name], masters), core, side))
    cases.append(("region", f"{name}, {gap:.1f} um inside the {side} core edge, moved over it", spoiler, used))

    # Reach: the clusters around one covered cell removed, where every unit
    # keeps its clusters
    if level.reach > 0:
        gone = uncover(level, facts)
        if gone:
            spoiler = Spoiler(layout, where)
            spoiler.remove(whole(gone))
            cases.append(("reach", f"{' '.join(f'spare_{c}' for c in gone)} removed, the clusters around one cell",
                          spoiler, used))
        else:
            cases.append(("reach", "every cell's clusters are needed beside a unit", Spoiler(layout, where), used))
    else:
        cases.append(("reach", "no grid at this level (SPARE_REACH 0)", None, used))

    # Leaves: each free leaf near the flop filled to the fanout limit with
    # flops added at its driver
    if level.routed:
        flop = cell("flop")
        x, y = centre_of(layout["components"][flop], masters)
        spoiler = Spoiler(layout, where)
        added = 0
        for net, leaf in facts["leaves"].items():
            if math.hypot(leaf["at"][0] - x, leaf["at"][1] - y) > LEAF_REACH + 1:
                continue
            for _ in range(max(0, level.fanout - len(leaf["loads"]))):
                name = f"self_test_sink_{added}"
                spoiler.add(name, facts["flop_type"], leaf["at"])
                spoiler.move_term((name, "CLK"), net)
                added += 1
        cases.append(("leaves", f"the leaves near {flop} filled to {level.fanout} sinks by {added} flops",
                      spoiler, used))
    else:
        cases.append(("leaves", "unrouted layout, no leaves to fill", None, used))
    return cases


def uncovered_by(level, facts, gone):
    """Cells that lose their last cluster within reach when clusters go."""
    if level.reach <= 0:
        return []
    kept = [centre for cluster, centre in facts["centres"].items() if cluster not in gone]
    before = nearest_distances(facts["points"], list(facts["centres"].values())) <= level.reach
    after = nearest_distances(facts["points"], kept) <= level.reach
    leaving = {name for name, (cluster, _) in facts["spares"].items() if cluster in gone}
    return [name for name, was, now in zip(facts["cells"], before, after) if was and not now and name not in leaving]


def uncover(level, facts):
    """Clusters whose removal leaves a covered cell uncovered while every unit is served."""
    order = sorted(facts["centres"])
    centres = numpy.array([facts["centres"][cluster] for cluster in order])
    points = numpy.array(facts["points"])
    spares = {index for index, name in enumerate(facts["cells"]) if name in facts["spares"]}
    sets = set()
    for start in range(0, len(points), 8192):
        part = points[start:start + 8192, None, :] - centres[None, :, :]
        within = numpy.sqrt((part ** 2).sum(axis=2)) <= level.reach
        for offset, row in enumerate(within):
            if start + offset not in spares and row.any():
                sets.add(tuple(numpy.nonzero(row)[0]))
    slots = [prefix for prefix, count in level.units for _ in range(count)]
    for found in sorted(sets, key=lambda members: (len(members), members))[:200]:
        gone = {order[index] for index in found}
        served = {prefix: [c for c in members if c not in gone] for prefix, members in facts["beside"].items()}
        if len(match_slots(slots, served)) == len(slots):
            return sorted(gone)
    return None


def box_gap(cell, keep):
    dx = max(keep[0] - cell[2], cell[0] - keep[2], 0.0)
    dy = max(keep[1] - cell[3], cell[1] - keep[3], 0.0)
    return math.hypot(dx, dy)


def into_halo(cell, box, keep):
    """A place for the cell in the halo, on the side of the block that faces it."""
    width, height = cell[2] - cell[0], cell[3] - cell[1]
    sides = {"west": keep[0] - cell[2], "east": cell[0] - keep[2],
             "south": keep[1] - cell[3], "north": cell[1] - keep[3]}
    side = max(sides, key=sides.get)
    along_x = min(max(cell[0], box[0]), box[2] - width)
    along_y = min(max(cell[1], box[1]), box[3] - height)
    return {"west": (keep[0] + 0.5, along_y), "east": (box[2] + 0.5, along_y),
            "south": (along_x, keep[1] + 0.5), "north": (along_x, box[3] + 0.5)}[side]


def nearest_edge(layout, masters, names, core):
    best = None
    for name in names:
        cell = box_of(layout["components"][name], masters)
        for side, gap in (("west", cell[0] - core[0]), ("east", core[2] - cell[2]),
                          ("south", cell[1] - core[1]), ("north", core[3] - cell[3])):
            if best is None or gap < best[0]:
                best = (gap, name, side)
    return best


def out_of_core(cell, core, side):
    width, height = cell[2] - cell[0], cell[3] - cell[1]
    return {"west": (core[0] - width - 0.5, cell[1]), "east": (core[2] + 0.5, cell[1]),
            "south": (cell[0], core[1] - height - 0.5), "north": (cell[0], core[3] + 0.5)}[side]


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the spare-cell clusters of a layout to their rules.")
    parser.add_argument("--level", choices=["solver", "plumbago"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings (flow/LEVEL.mk)")
    parser.add_argument("--solver-settings", default="flow/solver.mk")
    parser.add_argument("--used", help="spares that ECOs use (default flow/LEVEL/spares_used.txt)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--report", help="file for the table and the verdicts")
    parser.add_argument("--routed", action="store_true", help="the layout must be routed, for its clock leaves")
    parser.add_argument("--self-test", action="store_true", help="spoil copies of the layout, one rule at a time")
    options = parser.parse_args()

    masters = read_views(options.lef)
    level = Level(options, masters)
    used = read_used(options.used or f"flow/{options.level}/spares_used.txt")
    layout = read_def(options.def_path)
    if options.self_test:
        return self_test(options, level, layout, used)

    print(f"{options.level}: {options.def_path} ({'routed' if layout['routed'] else 'placed'})")
    report, _ = level.check(layout, used, table=True)
    if report.failed:
        report.say(f"{len(report.failed)} checks failed: {', '.join(report.failed)}")
    else:
        report.say("all checks passed")
    if options.report:
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text(f"{options.level}: {options.def_path}\n" + "\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
