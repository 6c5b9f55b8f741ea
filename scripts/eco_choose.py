#!/usr/bin/env python3
# ===========================================================================
# eco_choose.py : spare flop, clock leaf and chain link of an ECO
# ===========================================================================

"""Chooses the spare flop that an ECO makes a register, from the routed start.

Candidates are the unused spare flops within --reach of the register named
by --near, nearest first. A flop takes the nearest free-clock leaf with
fewer sinks than the fanout limit within the spare rule's reach, and an
existing leaf (one that clocks registers or clock gates) is taken before a
spare flop's own leaf buffer. A choice is refused if any other unused spare
flop would then be left without a leaf under the same rule, so no slot that
another spare relies on is taken. The flop joins the scan chain link
(a register whose Q feeds the next register's scan input) with the least
detour among the nearest links, on the shortest chain. The choice is
written as tab-separated rows.
"""

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_route  # noqa: E402
from check_spares import (LEAF_REACH, REPEATER, Netlist, centre_of, is_register,  # noqa: E402
                          read_def, read_views, settings_of)


def leaves_of(netlist, registers, masters):
    """Free-clock leaves: nets from a clock buffer into register or clock gate clock pins, or into nothing."""
    leaves = {}
    for net, (inst, _) in netlist.driver.items():
        if inst == "PIN" or not REPEATER.match(netlist.master(inst)):
            continue
        loads = netlist.loads.get(net, [])
        if loads and not any(pin == "CLK" and (load in registers or "gcp" in netlist.master(load))
                             for load, pin in loads if load != "PIN"):
            continue
        port, gated = netlist.clock_source(net)
        if port is None or gated:
            continue
        leaves[net] = {"port": port, "driver": inst, "sinks": len(loads),
                       "at": centre_of(netlist.components[inst], masters), "own": not loads}
    return leaves


def slots(flop, leaves, netlist, masters, fanout, extra):
    """Leaves that the spare rule would accept for a flop, nearest first."""
    x, y = centre_of(netlist.components[flop], masters)
    found = []
    for net, leaf in leaves.items():
        span = math.hypot(leaf["at"][0] - x, leaf["at"][1] - y)
        sinks = leaf["sinks"] + extra.get(net, 0) - (1 if (flop, "CLK") in netlist.loads.get(net, []) else 0)
        if span <= LEAF_REACH and sinks < fanout:
            found.append((span, net, sinks))
    return sorted(found)


def chains(netlist, registers):
    """Scan links (previous, next) and the length of the chain of each."""
    following, direct = {}, set()
    for inst in registers:
        net = netlist.net(inst, "SCD")
        driver = netlist.driver.get(net)
        hops = 0
        while driver and driver[0] != "PIN" and driver[0] not in registers and hops < 8:
            pins = netlist.components[driver[0]]
            source = netlist.net(driver[0], "A") or netlist.net(driver[0], "D")
            driver = netlist.driver.get(source)
            hops += 1
        if driver and driver[0] in registers:
            following[driver[0]] = inst
            if hops == 0 and driver[1] == "Q":
                direct.add((driver[0], inst))
    previous = {after: before for before, after in following.items()}
    length = {}
    for start in registers:
        if start in previous or start not in following:
            continue
        members = [start]
        while members[-1] in following:
            members.append(following[members[-1]])
        for member in members:
            length[member] = len(members)
    return sorted(direct), length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--settings", required=True, help="the level's settings, for SPARE_FANOUT")
    parser.add_argument("--near", required=True, help="register that the new one sits beside")
    parser.add_argument("--reach", type=float, default=100.0)
    parser.add_argument("--clusters", help="the placement's table of clusters and the unit each stands beside")
    parser.add_argument("--prefer", help="unit prefix whose clusters are tried first")
    parser.add_argument("--links", type=int, default=12, help="nearest chain links to weigh")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_views([])
    layout = read_def(args.definition)
    netlist = Netlist(layout, masters)
    fanout = int(settings_of(args.settings)["SPARE_FANOUT"])
    registers = {name for name, component in layout["components"].items()
                 if component["master"] in masters and is_register(component["master"], masters[component["master"]])}
    leaves = leaves_of(netlist, registers, masters)

    spare_flops = sorted(name for name in registers if name.startswith("spare_") and name.endswith("_flop")
                         and netlist.tied(netlist.net(name, "CLK")))
    anchor = centre_of(layout["components"][args.near], masters)
    candidates = sorted((math.hypot(centre_of(layout["components"][flop], masters)[0] - anchor[0],
                                    centre_of(layout["components"][flop], masters)[1] - anchor[1]), flop)
                        for flop in spare_flops)
    candidates = [(span, flop) for span, flop in candidates if span <= args.reach]
    if args.prefer:
        beside = {}
        for line in open(args.clusters):
            fields = line.split()
            if len(fields) > 1 and fields[0].startswith("spare_"):
                beside[fields[0]] = fields[1]
        candidates.sort(key=lambda entry: beside.get(entry[1].rsplit("_", 1)[0]) != args.prefer)

    notes = []
    choice = None
    for span, flop in candidates:
        options = slots(flop, leaves, netlist, masters, fanout, {})
        # An existing leaf first, then the flop's own leaf buffer
        options.sort(key=lambda option: (leaves[option[1]]["own"], option[0]))
        for leaf_span, leaf, sinks in options:
            taken = {leaf: 1}
            starved = [other for other in spare_flops if other != flop
                       and not slots(other, leaves, netlist, masters, fanout, taken)]
            if starved:
                notes.append(f"{flop} on {leaf}: refused, {', '.join(starved)} would lose their only slot")
                continue
            choice = (flop, span, leaf, leaf_span, sinks)
            break
        if choice:
            break
        notes.append(f"{flop} ({span:.1f} um): no leaf with room that no other spare needs")
    if not choice:
        sys.exit("eco_choose: no spare flop within reach has a leaf with room\n" + "\n".join(notes))
    flop, span, leaf, leaf_span, sinks = choice
    buffer = leaves[leaf]["driver"] if leaves[leaf]["own"] else "-"

    # Chain link with the least detour, on the shortest chain
    links, length = chains(netlist, registers)
    at = centre_of(layout["components"][flop], masters)

    def where(name):
        return centre_of(layout["components"][name], masters)

    def detour(link):
        before, after = where(link[0]), where(link[1])
        return (math.dist(before, at) + math.dist(at, after) - math.dist(before, after))

    nearest = sorted((link for link in links if not link[0].startswith("spare_") and not link[1].startswith("spare_")),
                     key=lambda link: math.dist(where(link[1]), at))[:args.links]
    # The cut of the link must leave the wires from Via3 up as they are.
    plan = eco_route.Plan(args.definition, eco_route.PLATFORM / "sg13g2_stdcell.lef", [])
    best = None
    for link in sorted(nearest, key=lambda link: (length[link[1]], detour(link))):
        net = eco_route.def_name(netlist.net(link[1], "SCD"))
        term = (eco_route.def_name(link[1]), "SCD")
        if plan.upper_stub(net, term):
            notes.append(f"link {link[0]} -> {link[1]}: the stub to the scan input reaches Via3")
            continue
        best = link
        break
    if best is None:
        sys.exit("eco_choose: no chain link near the flop can be cut below Via3")
    longest = max(length.values())

    rows = [
        "# Generated by scripts/eco_choose.py from the routed start layout: do not edit",
        f"halt_flop\t{flop}\t{span:.1f} um from {args.near}",
        f"clock_leaf\t{leaf}\t{sinks} sinks before the flop, driver at {leaf_span:.1f} um",
        f"clock_leaf_buffer\t{buffer}",
        f"chain_link\t{best[0]}\t{best[1]}\tchain of {length[best[1]]} (longest {longest}), detour {detour(best):.1f} um",
    ]
    rows += [f"# {note}" for note in notes]
    pathlib.Path(args.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
