#!/usr/bin/env python3
# ===========================================================================
# eco_audit.py : what a metal-only ECO changed in the layout
# ===========================================================================

"""Compares the ECO's final DEF with its start, net by net and shape by shape.

Every component, every special net and every net that the patch does not
touch must be as it was. A tapped net must keep every shape (a segment may
be drawn longer along its line), a cut net may lose only the stub to its
cut pins, and every shape that a net gains or loses must lie on the layers
that the change may use. The report counts the nets rerouted and names the
masks that differ. --self-test spoils copies of the final DEF, one rule at
a time, and each must fail.
"""

import argparse
import pathlib
import re
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import def_wiring as wiring  # noqa: E402
import eco_route  # noqa: E402

ALLOWED = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return lines[start + 1:end]


def net_elements(net):
    return {wiring.regular_path(element) for path in net.paths for element in wiring.elements(path)}


def covered(text, final_elements):
    """A segment counts as kept if a segment on its line spans it."""
    element = wiring.elements(text)[0]
    if element[0] != "seg":
        return False
    _, layer, (x1, y1), (x2, y2), _, _ = element
    for other_text in final_elements:
        other = wiring.elements(other_text)[0]
        if other[0] != "seg" or other[1] != layer:
            continue
        (u1, v1), (u2, v2) = other[2], other[3]
        if y1 == y2 == v1 == v2 and min(u1, u2) <= min(x1, x2) and max(u1, u2) >= max(x1, x2):
            return True
        if x1 == x2 == u1 == u2 and min(v1, v2) <= min(y1, y2) and max(v1, v2) >= max(y1, y2):
            return True
    return False


def audit(start_path, final_path, edits_path):
    faults, rows = [], []
    plan = eco_route.Plan(start_path, eco_route.PLATFORM / "sg13g2_stdcell.lef",
                          eco_route.read_edits(edits_path), eco_route.read_anchors(edits_path))
    plan.work()
    start_lines = plan.lines
    final_lines = pathlib.Path(final_path).read_text().split("\n")
    _, _, _, final_nets = wiring.read_def_sections(final_path)
    final = {net.name: net for net in final_nets}

    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if section(start_lines, name) != section(final_lines, name):
            faults.append(f"the {name} section differs from the start")

    layers_changed = set()
    changed = sorted(set(plan.result) | set(plan.new))
    for name, net in plan.nets.items():
        if name in plan.result:
            continue
        if name not in final:
            faults.append(f"{name} is gone")
        elif net.conns != final[name].conns or net_elements(net) != net_elements(final[name]):
            faults.append(f"{name} changed, but the patch does not touch it")
    for name in final:
        if name not in plan.nets and name not in plan.new:
            faults.append(f"{name} is a new net that the patch does not make")

    for name in changed:
        if name not in final:
            faults.append(f"{name} is missing")
            continue
        new_elements = net_elements(final[name])
        if name in plan.new:
            kind, lost, gained = "new", set(), new_elements
        else:
            entry = plan.result[name]
            old_elements = net_elements(plan.nets[name])
            stub = {wiring.regular_path(entry["elements"][index]) for index in entry["removed"]}
            lost = {text for text in old_elements - new_elements if not covered(text, new_elements)}
            gained = new_elements - old_elements
            kind = "tapped and cut" if entry["cut"] and entry["anchor"] else ("cut" if entry["cut"] else "tapped")
            for text in sorted(lost - stub):
                faults.append(f"{name} lost a shape that is no stub to a cut pin: {text}")
        for text in sorted(lost | gained):
            for layer in wiring.layers_of(wiring.elements(text)[0]):
                layers_changed.add(layer)
                if layer not in ALLOWED:
                    faults.append(f"{name} changed a shape on {layer}: {text}")
        rows.append(f"{name:<34} {kind:<15} {len(lost):>5} {len(gained):>7}")

    report = [f"{'net':<34} {'kind':<15} {'lost':>5} {'gained':>7}"] + rows
    report.append("")
    order = [layer for layer in wiring.ORDER if layer in layers_changed]
    report.append(f"nets rerouted {len(changed)}; masks that differ ({len(order)}): {' '.join(order)}")
    return faults, report


def spare_table(final_path, used_path):
    """Each used spare: type, place and, for each pin, its net and the distance
    to the nearest other pin of that net (um, Manhattan)."""
    used = [line.strip() for line in open(used_path) if line.strip() and not line.startswith("#")]
    lines = pathlib.Path(final_path).read_text().split("\n")
    components = eco_route.read_components(lines)
    _, _, _, nets = wiring.read_def_sections(final_path)
    rows = [f"{'spare':<18} {'type':<16} {'x um':>8} {'y um':>8}  pins (net, nearest other pin in um)"]
    for name in used:
        master, (x, y), _ = components[name]
        pins = []
        for net in nets:
            for term in net.conns:
                if term[0] != name:
                    continue
                others = [components[other[0]][1] for other in net.conns
                          if other[0] != name and other[0] in components]
                span = min((abs(ox - x) + abs(oy - y)) / 1000 for ox, oy in others) if others else 0.0
                pins.append(f"{term[1]} {net.name.replace(chr(92), '')} {span:.0f}")
        rows.append(f"{name:<18} {master:<16} {x / 1000:>8.1f} {y / 1000:>8.1f}  " + "; ".join(sorted(pins)))
    return rows


def spoil(final_path, start_path, edits_path, folder):
    """Copies of the final DEF, each breaking one rule."""
    text = pathlib.Path(final_path).read_text()
    plan = eco_route.Plan(start_path, eco_route.PLATFORM / "sg13g2_stdcell.lef",
                          eco_route.read_edits(edits_path), eco_route.read_anchors(edits_path))
    plan.work()
    tapped = next(name for name, entry in sorted(plan.result.items()) if entry["anchor"] and not entry["cut"])
    new = sorted(plan.new)[0]
    untouched = next(name for name in plan.order if name not in plan.result and plan.nets[name].paths)
    cases = {}

    # A tapped net loses its first kept via.
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(rf"\s*- {re.escape(tapped)} ", line))
    for index in range(start + 1, len(lines)):
        if re.search(r"NEW Metal\d \( \d+ \d+ \) Via", lines[index]) and not lines[index].rstrip().endswith(";"):
            del lines[index]
            break
    cases["a tapped net keeps every shape"] = "\n".join(lines)

    # A new net gains a shape on Metal4.
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(rf"\s*- {re.escape(new)} ", line))
    index = next(i for i in range(start, len(lines)) if "+ ROUTED" in lines[i])
    found = re.search(r"\( (\d+) (\d+) \)", lines[index])
    lines.insert(index + 1, f"      NEW Metal4 ( {found.group(1)} {found.group(2)} ) ( {found.group(1)} {int(found.group(2)) + 840} )")
    cases["new wires stay below Via3"] = "\n".join(lines)

    # A net that the patch does not touch moves a wire.
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(rf"\s*- {re.escape(untouched)} ", line))
    index = next(i for i in range(start, len(lines)) if "+ ROUTED" in lines[i])
    lines[index] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 480} ", lines[index], count=1)
    cases["other nets are held"] = "\n".join(lines)

    paths = {}
    for number, (rule, body) in enumerate(cases.items()):
        path = pathlib.Path(folder) / f"spoiled_{number}.def"
        path.write_text(body)
        paths[rule] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--edits", required=True, help="the patch as layout commands")
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--used", help="list of the used spares, for a table of them in the report")
    args = parser.parse_args()

    if args.self_test:
        status = 0
        with tempfile.TemporaryDirectory() as folder:
            for rule, path in spoil(args.final, args.start, args.edits, folder).items():
                faults, _ = audit(args.start, path, args.edits)
                verdict = "fails, as it must" if faults else "PASSES, which it must not"
                print(f"eco_audit self-test: {rule}: {verdict} ({faults[0] if faults else 'no fault'})")
                status |= not faults
        print(f"eco_audit self-test: {'FAIL' if status else 'PASS'}")
        sys.exit(status)

    faults, report = audit(args.start, args.final, args.edits)
    if args.used:
        report += [""] + spare_table(args.final, args.used)
    report += [f"FAULT {fault}" for fault in faults]
    report.append(f"eco_audit: {'FAIL' if faults else 'PASS'}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
