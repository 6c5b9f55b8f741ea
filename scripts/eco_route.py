#!/usr/bin/env python3
# ===========================================================================
# eco_route.py : metal-only ECO wiring with every other wire held
# ===========================================================================

"""Prepares the router's session of a metal-only ECO and merges its result.

scratch: applies the patch's connections to the start DEF and writes a
DEF for the router in which every net but the new ones is special, with
its wires as special wiring, so the router can neither move nor reroute
it. A net that loses a pin loses only the stub to that pin: the wires that
then lead to no other pin. A net that the patch taps keeps every shape,
and its new pins are joined to it by a branch net of its own, from the
new pins to one of its pins (the anchor); the anchor's stub is held out of
the session so that the branch can reach the pin where the net did.

splice: writes the final DEF, the start DEF with the new connections, the
stubs to cut pins removed, each branch added to its net's wires and the
new nets' wires, and nothing else changed.
"""

import argparse
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import def_wiring as wiring  # noqa: E402

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
BRANCH = "__eco_branch"


# ---------------------------------------------------------------------------
# Cell pins
# ---------------------------------------------------------------------------

def read_pin_shapes(path):
    """Metal1 rectangles of every pin, and the size, of each cell, in DEF units."""
    cells = {}
    cell = pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = {"size": None, "pins": {}}
            cells[words[1]] = cell
        elif words[0] == "SIZE" and cell is not None:
            cell["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN" and cell is not None:
            pin = words[1]
            cell["pins"].setdefault(pin, [])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and layer == "Metal1":
            cell["pins"][pin].append(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_components(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    components = {}
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found:
            components[found.group(1)] = (found.group(2), (int(found.group(3)), int(found.group(4))), found.group(5))
    return components


# ---------------------------------------------------------------------------
# Wire graph of a net
# ---------------------------------------------------------------------------

def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def element_points(element):
    """(layer, point) where the element can meet another."""
    if element[0] == "seg":
        return [(element[1], element[2]), (element[1], element[3])]
    if element[0] == "via":
        return [(element[3], element[2]), (element[4], element[2])]
    return [(element[1], element[2])]


def touches(element, layer, point):
    if element[0] == "seg":
        return element[1] == layer and on_segment(point, (element[2], element[3]))
    if element[0] == "via":
        return layer in (element[3], element[4]) and element[2] == point
    x, y = element[2]
    dx1, dy1, dx2, dy2 = element[3]
    return element[1] == layer and x + dx1 <= point[0] <= x + dx2 and y + dy1 <= point[1] <= y + dy2


def node_map(elements):
    """Connection points of every element: (layer, point) keys, a segment's
    inner points included where another element ends on it."""
    nodes = [set() for _ in elements]
    for first, element in enumerate(elements):
        for layer, point in element_points(element):
            nodes[first].add((layer, point))
            for second, other in enumerate(elements):
                if second != first and touches(other, layer, point):
                    nodes[second].add((layer, point))
    return nodes


def contacts(elements, rects):
    """Elements that land on a pin's Metal1 rectangles."""
    found = set()
    for index, element in enumerate(elements):
        if element[0] == "via" and element[3] == "Metal1":
            x, y = element[2]
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects):
                found.add(index)
        elif element[0] in ("seg", "rect") and element[1] == "Metal1":
            for layer, (x, y) in element_points(element):
                if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects):
                    found.add(index)
    return found


def merge_segments(paths):
    """Colinear overlapping segments of one layer become one, so a branch
    drawn along a kept wire adds no second, overlapping segment."""
    segments, others = {}, []
    for drawn in paths:
        for element in wiring.elements(drawn):
            if element[0] == "seg" and element[5] is None and not element[4]:
                _, layer, (x1, y1), (x2, y2), _, _ = element
                if y1 == y2:
                    segments.setdefault((layer, "h", y1), []).append((min(x1, x2), max(x1, x2)))
                    continue
                if x1 == x2:
                    segments.setdefault((layer, "v", x1), []).append((min(y1, y2), max(y1, y2)))
                    continue
            others.append(wiring.regular_path(element))
    merged = []
    for (layer, way, at), spans in sorted(segments.items()):
        spans.sort()
        runs = [list(spans[0])]
        for low, high in spans[1:]:
            if low < runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        for low, high in runs:
            if way == "h":
                merged.append(f"{layer} ( {low} {at} ) ( {high} {at} )")
            else:
                merged.append(f"{layer} ( {at} {low} ) ( {at} {high} )")
    return merged + others


def metal2_box(element):
    """Metal2 extent of an element, or None."""
    if element[0] == "seg" and element[1] == "Metal2":
        (x1, y1), (x2, y2) = element[2], element[3]
        half = wiring.WIDTH["Metal2"] // 2
        return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    if element[0] == "via" and "Metal2" in (element[3], element[4]):
        x, y = element[2]
        return (x - 250, y - 250, x + 250, y + 250)
    if element[0] == "rect" and element[1] == "Metal2":
        x, y = element[2]
        dx1, dy1, dx2, dy2 = element[3]
        return (x + dx1, y + dy1, x + dx2, y + dy2)
    return None


def covers(elements, rects, margin=200):
    for element in elements:
        box = metal2_box(element)
        if box and any(box[0] <= r[2] + margin and box[2] >= r[0] - margin and
                       box[1] <= r[3] + margin and box[3] >= r[1] - margin for r in rects):
            return True
    return False


def stub(elements, nodes, cut, kept):
    """Elements that serve only the cut pins: from their contacts inward, an
    element goes while at most one of its points still meets another."""
    removed = set(cut - kept)
    users = {}
    for index, keys in enumerate(nodes):
        for key in keys:
            users.setdefault(key, set()).add(index)
    frontier = set()
    for index in removed:
        for key in nodes[index]:
            frontier |= users[key]
    while frontier:
        index = frontier.pop()
        if index in removed or index in kept:
            continue
        shared = [key for key in nodes[index] if users[key] - removed - {index}]
        if len(shared) <= 1:
            removed.add(index)
            for key in nodes[index]:
                frontier |= users[key]
    return removed


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_anchors(path):
    """Anchors that the patch names for a tapped net: # anchor NET INSTANCE PIN."""
    anchors = {}
    for line in open(path):
        found = re.match(r"# anchor \{(.*)\} \{(.*)\} (\S+)", line.strip())
        if found:
            anchors[def_name(found.group(1))] = (def_name(found.group(2)), found.group(3))
    return anchors


def read_edits(path):
    edits = []
    for line in open(path):
        found = re.match(r"eco_connect \{(.*)\} (\S+) \{(.*)\}", line.strip())
        if found:
            edits.append((def_name(found.group(1)), found.group(2), def_name(found.group(3))))
    return edits


class Plan:
    def __init__(self, start, pins_lef, edits, anchors=None):
        self.anchors = anchors or {}
        self.lines, self.nets_span, self.special_span, nets = wiring.read_def_sections(start)
        self.nets = {net.name: net for net in nets}
        self.order = [net.name for net in nets]
        self.components = read_components(self.lines)
        self.cells = read_pin_shapes(pins_lef)
        self.pin_net = {}
        for net in nets:
            for term in net.conns:
                self.pin_net[term] = net.name

        self.gained, self.lost, self.new = {}, {}, {}
        for inst, pin, net in edits:
            old = self.pin_net.get((inst, pin))
            if old == net:
                continue
            if old is not None:
                self.lost.setdefault(old, []).append((inst, pin))
            if net in self.nets:
                self.gained.setdefault(net, []).append((inst, pin))
            else:
                self.new.setdefault(net, []).append((inst, pin))
            self.pin_net[(inst, pin)] = net

    def pin_rects(self, term):
        master, origin, orient = self.components[term[0]]
        cell = self.cells[master]
        return [place_rect(rect, origin, orient, cell["size"]) for rect in cell["pins"].get(term[1], [])]

    def centre(self, term):
        rects = self.pin_rects(term)
        if not rects:
            master, origin, orient = self.components[term[0]]
            return origin
        return (sum((r[0] + r[2]) / 2 for r in rects) / len(rects), sum((r[1] + r[3]) / 2 for r in rects) / len(rects))

    def work(self):
        """Held elements, stubs and anchors of every changed net."""
        self.result = {}
        for name in sorted(set(self.gained) | set(self.lost)):
            net = self.nets[name]
            elements = [element for path in net.paths for element in wiring.elements(path)]
            links = node_map(elements)
            cut_terms = self.lost.get(name, [])
            remaining = [term for term in net.conns if term not in cut_terms]
            cell_terms = [term for term in remaining if term[0] in self.components]
            kept = set()
            for term in cell_terms:
                kept |= contacts(elements, self.pin_rects(term))
            cut = set()
            for term in cut_terms:
                cut |= contacts(elements, self.pin_rects(term))
            if cut_terms and not cut:
                sys.exit(f"eco_route: no wire of {name} lands on the cut pin {cut_terms}")
            removed = stub(elements, links, cut, kept) if cut else set()
            # A net left with one pin and nothing new needs no wire at all.
            if cut_terms and len(cell_terms) <= 1 and not self.gained.get(name):
                removed = set(range(len(elements)))

            entry = {"cut": cut_terms, "removed": sorted(removed), "anchor": None, "anchor_stub": []}
            sinks = self.gained.get(name, [])
            if sinks:
                x = sum(self.centre(term)[0] for term in sinks) / len(sinks)
                y = sum(self.centre(term)[1] for term in sinks) / len(sinks)
                candidates = sorted(cell_terms, key=lambda term: abs(self.centre(term)[0] - x) + abs(self.centre(term)[1] - y))
                if name in self.anchors:
                    candidates = [self.anchors[name]]
                for anchor in candidates:
                    own = contacts(elements, self.pin_rects(anchor)) - removed
                    others = set()
                    for term in cell_terms:
                        if term != anchor:
                            others |= contacts(elements, self.pin_rects(term))
                    held_out = stub(elements, links, own, others) if own else set()
                    # The anchor's stub must lie below Via3, like every cut, and
                    # take the net's Metal2 off the pin, so the branch can land.
                    if any(set(wiring.layers_of(elements[index])) & wiring.UPPER for index in held_out):
                        continue
                    left = [elements[index] for index in range(len(elements)) if index not in held_out | removed]
                    if covers(left, self.pin_rects(anchor)):
                        continue
                    entry["anchor"] = anchor
                    entry["anchor_stub"] = sorted(held_out - removed)
                    entry["sinks"] = sinks
                    break
                if entry["anchor"] is None:
                    sys.exit(f"eco_route: {name} has no pin whose stub lies below Via3")
            upper = [index for index in removed if set(wiring.layers_of(elements[index])) & wiring.UPPER]
            entry["upper_removed"] = len(upper)
            entry["elements"] = elements
            self.result[name] = entry

    def upper_stub(self, name, term):
        """Whether cutting a pin from a net would remove wire from Via3 up."""
        net = self.nets[name]
        elements = [element for path in net.paths for element in wiring.elements(path)]
        links = node_map(elements)
        kept = set()
        for other in net.conns:
            if other != term and other[0] in self.components:
                kept |= contacts(elements, self.pin_rects(other))
        removed = stub(elements, links, contacts(elements, self.pin_rects(term)), kept)
        return any(set(wiring.layers_of(elements[index])) & wiring.UPPER for index in removed)

    # -----------------------------------------------------------------------
    # Files
    # -----------------------------------------------------------------------

    def scratch(self, path):
        special, regular = [], []
        for name in self.order:
            net = self.nets[name]
            props = " ".join(re.findall(r"\+ USE \S+", net.props))
            conns = [term for term in net.conns if self.pin_net.get(term) == name]
            entry = self.result.get(name)
            if entry is None:
                elements = [element for p in net.paths for element in wiring.elements(p)]
            else:
                hidden = set(entry["removed"]) | set(entry["anchor_stub"])
                elements = [element for index, element in enumerate(entry["elements"]) if index not in hidden]
                if entry["anchor"]:
                    # The branch starts from the anchor's own stub, which the
                    # router sees and may join anywhere.
                    conns = [term for term in conns if term != entry["anchor"]]
                    stub_paths = [wiring.regular_path(entry["elements"][index]) for index in entry["anchor_stub"]]
                    regular.append(wiring.Net(name + BRANCH, entry["sinks"] + [entry["anchor"]], "+ USE SIGNAL",
                                              stub_paths))
            special.append(wiring.Net(name, conns, props, [wiring.special_path(element) for element in elements]))
        for name, terms in sorted(self.new.items()):
            regular.append(wiring.Net(name, terms, "+ USE SIGNAL", []))

        lines = self.lines
        start, end = self.nets_span
        special_start, special_end = self.special_span
        count = int(lines[special_start].split()[1])
        out = lines[:special_start]
        out.append(f"SPECIALNETS {count + len(special)} ;")
        out += lines[special_start + 1:special_end]
        out += [wiring.format_entry(net) for net in special]
        out += lines[special_end:start]
        out.append(f"NETS {len(regular)} ;")
        out += [wiring.format_entry(net) for net in regular]
        out += lines[end:]
        pathlib.Path(path).write_text("\n".join(out))
        return [net.name for net in regular]

    def splice(self, routed_path, path):
        _, _, _, routed = wiring.read_def_sections(routed_path)
        routed = {net.name: net for net in routed}
        final = []
        for name in self.order:
            net = self.nets[name]
            entry = self.result.get(name)
            if entry is None:
                final.append(net)
                continue
            conns = [term for term in net.conns if term not in entry["cut"]] + self.gained.get(name, [])
            paths = [wiring.regular_path(element) for index, element in enumerate(entry["elements"])
                     if index not in set(entry["removed"])]
            if entry["anchor"]:
                branch = routed.get(name + BRANCH)
                if branch is None or not branch.paths:
                    sys.exit(f"eco_route: the branch of {name} was not routed")
                # The router trims the anchor's stub where it leads on to the
                # rest of the net, so the stub stays as it was and the branch
                # adds what it drew beside it.
                known = {" ".join(path.split()) for path in paths}
                for drawn in branch.paths:
                    for element in wiring.elements(drawn):
                        text = wiring.regular_path(element)
                        if " ".join(text.split()) not in known:
                            paths.append(text)
                            known.add(" ".join(text.split()))
                paths = merge_segments(paths)
            final.append(wiring.Net(name, conns, net.props, paths))
        for name in sorted(self.new):
            net = routed.get(name)
            if net is None or not net.paths:
                sys.exit(f"eco_route: new net {name} was not routed")
            final.append(wiring.Net(name, self.new[name], net.props, net.paths))

        lines = self.lines
        start, end = self.nets_span
        out = lines[:start]
        out.append(f"NETS {len(final)} ;")
        out += [wiring.format_entry(net) for net in final]
        out += lines[end:]
        pathlib.Path(path).write_text("\n".join(out))

    def report(self, path):
        rows = ["net\tkind\tpins_cut\tpins_added\tanchor\tremoved_shapes\tremoved_above_via2"]
        for name in sorted(set(self.result) | set(self.new)):
            entry = self.result.get(name)
            if entry is None:
                rows.append(f"{name}\tnew\t0\t{len(self.new[name])}\t-\t0\t0")
                continue
            kind = "tapped and cut" if entry["cut"] and entry["anchor"] else ("cut" if entry["cut"] else "tapped")
            anchor = " ".join(entry["anchor"]) if entry["anchor"] else "-"
            rows.append(f"{name}\t{kind}\t{len(entry['cut'])}\t{len(self.gained.get(name, []))}\t{anchor}\t"
                        f"{len(entry['removed'])}\t{entry['upper_removed']}")
        pathlib.Path(path).write_text("\n".join(rows) + "\n")
        return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["scratch", "splice"])
    parser.add_argument("--def", dest="definition", required=True, help="start DEF")
    parser.add_argument("--edits", required=True, help="the patch as layout commands")
    parser.add_argument("--scratch", required=True, help="DEF of the router's session")
    parser.add_argument("--routed", help="the session's routed DEF (splice)")
    parser.add_argument("--out", help="final DEF (splice)")
    parser.add_argument("--report", help="table of the changed nets")
    args = parser.parse_args()

    plan = Plan(args.definition, PLATFORM / "sg13g2_stdcell.lef", read_edits(args.edits), read_anchors(args.edits))
    plan.work()
    faults = [name for name, entry in plan.result.items() if entry["upper_removed"]]
    if args.report:
        print("\n".join(plan.report(args.report)))
    if faults:
        sys.exit(f"eco_route: the stubs of {', '.join(faults)} reach Via3 or above")
    if args.step == "scratch":
        routed = plan.scratch(args.scratch)
        print(f"eco_route: {len(routed)} nets to route, every other net held")
    else:
        plan.splice(args.routed, args.out)
        print(f"eco_route: wrote {args.out}")


if __name__ == "__main__":
    main()
