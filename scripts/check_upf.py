#!/usr/bin/env python3
# ===========================================================================
# check_upf.py : power intent against the netlist's supplies and clamps
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# UPF
# ---------------------------------------------------------------------------

def tcl_words(command, where):
    """Words of one Tcl command, braces and quotes taken off."""
    words, index = [], 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        if command[index] in "{\"":
            closing = "}" if command[index] == "{" else "\""
            depth, end = 0, index
            while end < len(command):
                if command[end] == "{" and closing == "}":
                    depth += 1
                elif command[end] == closing and (closing == "\"" and end > index or depth == 1):
                    break
                elif command[end] == "}":
                    depth -= 1
                end += 1
            if end >= len(command):
                raise Unreadable(f"{where}: unbalanced {command[index]}")
            words.append(command[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(command) and not command[end].isspace():
                end += 1
            words.append(command[index:end])
            index = end
    return words


def options_of(words, where, repeated=("-function", "-state", "-elements", "-ports")):
    """{option: value} of the words after the name; repeated options give lists."""
    found, index = {}, 0
    while index < len(words):
        key = words[index]
        if not key.startswith("-") or index + 1 >= len(words):
            raise Unreadable(f"{where}: unread word {key}")
        if key in repeated:
            found.setdefault(key, []).append(words[index + 1])
        else:
            found[key] = words[index + 1]
        index += 2
    return found


KNOWN = {"upf_version", "create_power_domain", "create_supply_port", "create_supply_net", "connect_supply_net",
         "create_supply_set", "associate_supply_set", "add_port_state", "create_pst", "add_pst_state",
         "set_isolation", "set_isolation_control", "set_scope", "set_level_shifter"}


def read_upf(path):
    """The commands of a UPF file as (line, command, name, options)."""
    statements, pending, first = [], "", 0
    for number, line in enumerate(open(path), 1):
        first = first or number
        pending += line.rstrip("\n")
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        statements.append((first, pending.strip()))
        pending, first = "", 0
    commands = []
    for number, line in statements:
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        words = tcl_words(line, where)
        if words[0] not in KNOWN:
            raise Unreadable(f"{where}: unread command {words[0]}")
        if words[0] == "upf_version":
            continue
        if words[0] == "set_scope" and words[1:] not in ([], ["."], ["/"]):
            raise Unreadable(f"{where}: scopes below the top are not read")
        if words[0] in ("add_pst_state", "create_pst", "set_scope"):
            continue
        commands.append((where, words[0], words[1], options_of(words[2:], where)))
    return commands


class Intent:
    def __init__(self, commands):
        self.domains, self.ports, self.nets, self.connections = {}, set(), set(), {}
        self.sets, self.states, self.rules = {}, {}, {}
        for where, command, name, options in commands:
            if command == "create_power_domain":
                elements = [element for value in options.get("-elements", []) for element in value.split()]
                supply = options.get("-supply", "").split()
                self.domains[name] = {"elements": elements,
                                      "primary": supply[1] if supply[:1] == ["primary"] and len(supply) == 2 else None}
            elif command == "create_supply_port":
                self.ports.add(name)
            elif command == "create_supply_net":
                self.nets.add(name)
            elif command == "connect_supply_net":
                for value in options.get("-ports", []):
                    for port in value.split():
                        self.connections[port] = name
            elif command == "create_supply_set":
                functions = {}
                for value in options.get("-function", []):
                    role, net = value.split()
                    functions[role] = net
                self.sets[name] = functions
            elif command == "associate_supply_set":
                domain, _, role = options.get("-handle", "").partition(".")
                if domain not in self.domains or role != "primary":
                    raise Unreadable(f"{where}: handle {options.get('-handle')} is no domain's primary")
                self.domains[domain]["primary"] = name
            elif command == "add_port_state":
                self.states[name] = [value.split()[0] for value in options.get("-state", [])]
            elif command in ("set_isolation", "set_isolation_control"):
                rule = self.rules.setdefault(name, {"where": where})
                rule.update(options)

    def switched(self, net):
        ports = [port for port, other in self.connections.items() if other == net] + [net]
        return any("OFF" in self.states.get(port, []) for port in ports)

    def supply_of(self, domain, role):
        primary = self.domains[domain]["primary"]
        return self.sets.get(primary, {}).get(role) if primary else None


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def uncomment(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def balanced(text, start):
    """Index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise Unreadable("unbalanced parentheses")


def instances(text, pattern):
    """{instance: (module, {port: connection})} of the instances whose names match."""
    found = {}
    header = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(" + pattern + r")\s*\(")
    for match in header.finditer(text):
        opening = match.end() - 1
        body = text[opening + 1:balanced(text, opening) - 1]
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(", body):
            ports[port.group(1)] = body[port.end():balanced(body, port.end() - 1) - 1].strip()
        found[match.group(2)] = (match.group(1), ports)
    return found


def module_ports(path, module):
    """{port: (direction, width)} of a module's ANSI or non-ANSI declarations."""
    text = uncomment(open(path).read())
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*[;,)]", match.group(1)):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    if not ports:
        raise Unreadable(f"{path}: no ports of {module}")
    return ports


def clamp_value(path, module):
    """Value that an isolation module gives while its iso input is high."""
    text = uncomment(open(path).read())
    match = re.search(r"\bassign\s+q\s*=\s*([^;]+);", text)
    if not match:
        raise Unreadable(f"{path}: no 'assign q' in {module}")
    expression = re.sub(r"\{\s*\w+\s*\{\s*iso\s*\}\s*\}", "iso", match.group(1))
    if not re.fullmatch(r"[\sdiso&|^~()]+", expression):
        raise Unreadable(f"{path}: unread clamp expression {match.group(1).strip()}")
    python = re.sub(r"~\s*(\w+|\([^()]*\))", r"(1^\1)", expression)
    passed = [eval(python, {}, {"d": value, "iso": 0}) & 1 for value in (0, 1)]
    clamped = [eval(python, {}, {"d": value, "iso": 1}) & 1 for value in (0, 1)]
    if passed != [0, 1] or clamped[0] != clamped[1]:
        raise Unreadable(f"{path}: {module} is no clamp with iso high")
    return clamped[0]


def supply_pins(path):
    """{pin: use} of the power and ground pins of a LEF."""
    pins, pin = {}, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins[pin] = words[1]
    if not pins:
        raise Unreadable(f"{path}: no supply pins")
    return pins


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


class Verdicts:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAIL {text}")


def check(options, verdicts):
    intent = Intent(read_upf(options.upf))
    block_supplies = supply_pins(options.lef)
    partition_supplies = supply_pins(options.partition_lef)
    print(f"UPF {options.upf}: {plural(len(intent.domains), 'domain')}, {plural(len(intent.ports), 'supply port')}, "
          f"{plural(len(intent.rules), 'isolation rule')}")

    # Supplies of the block's abstract
    for name in sorted(block_supplies):
        missing = [kind for kind, present in (("supply port", name in intent.ports), ("supply net", name in intent.nets),
                                              ("connection", intent.connections.get(name) == name)) if not present]
        if missing:
            verdicts.fault(f"supply {name} of the LEF has no {', no '.join(missing)} in the UPF")
        else:
            state = "switched" if intent.switched(name) else "always on"
            print(f"supply  {name:8s} {block_supplies[name].lower():7s} {state}")
    for name in sorted(intent.ports - set(block_supplies)):
        verdicts.fault(f"supply port {name} of the UPF is no supply pin of the LEF")

    # Domains
    switched = [name for name, domain in intent.domains.items() if options.partition in domain["elements"]]
    if len(switched) != 1:
        verdicts.fault(f"{len(switched)} domains hold {options.partition}, not one")
        return
    domain = switched[0]
    power = intent.supply_of(domain, "power")
    ground = intent.supply_of(domain, "ground")
    expected_power = sorted(pin for pin, use in partition_supplies.items() if use == "POWER")
    expected_ground = sorted(pin for pin, use in partition_supplies.items() if use == "GROUND")
    if [power] != expected_power or [ground] != expected_ground:
        verdicts.fault(f"{domain} is fed by {power} and {ground}, the partition's pins are "
                       f"{' '.join(expected_power + expected_ground)}")
    if not intent.switched(power or ""):
        verdicts.fault(f"{domain} is on {power}, which has no OFF state")
    print(f"domain  {domain} holds {options.partition}, on {power} and {ground}, switched")
    for name, other in intent.domains.items():
        if name != domain and intent.switched(intent.supply_of(name, "power") or ""):
            verdicts.fault(f"{name} holds the parent's logic and its clamps but is on a switched supply")

    # Clamps of the netlist at the parent
    rtl = uncomment(open(options.rtl).read())
    partition = instances(rtl, re.escape(options.partition))
    if options.partition not in partition:
        raise Unreadable(f"{options.rtl}: no instance {options.partition}")
    connections = partition[options.partition][1]
    solver_ports = module_ports(options.partition_netlist, partition[options.partition][0])
    netlist = uncomment(open(options.netlist).read())
    placed = instances(netlist, re.escape(options.partition))
    if options.partition not in placed or set(placed[options.partition][1]) != set(solver_ports):
        verdicts.fault(f"{options.partition} of {options.netlist} does not have the partition's ports")
    by_signal = {}
    for port, signal in connections.items():
        by_signal.setdefault(signal, []).append(port)
    control = instances(rtl, r"u_power")
    isolation_net = {}
    for name, (module, ports) in control.items():
        for port, signal in ports.items():
            isolation_net[f"{name}/{port}"] = signal

    clamps = {}
    for name, (module, ports) in sorted(instances(rtl, r"u_iso_\w+").items()):
        value = clamp_value(Path(options.rtl).parent / f"{module}.sv", module)
        source = ports.get("d", "")
        targets = [port for port in by_signal.get(source, []) if solver_ports.get(port, ("",))[0] == "output"]
        if not targets:
            inputs = [port for port in by_signal.get(ports.get("q", ""), []) if solver_ports.get(port, ("",))[0] == "input"]
            print(f"clamp   {name:22s} {module} gates the partition input {' '.join(inputs) or '-'}, "
                  f"no isolation of an output")
            continue
        for port in targets:
            clamps[port] = (name, value, ports.get("iso"))

    # Isolation rules
    outputs = sorted(port for port, (direction, _) in solver_ports.items() if direction == "output")
    for port in outputs:
        rules = [name for name, rule in intent.rules.items() if rule.get("-domain") == domain]
        named = [name for name in rules
                 if {port, f"{options.partition}/{port}"} & set(" ".join(intent.rules[name].get("-elements", [])).split())]
        general = [name for name in rules if not intent.rules[name].get("-elements")
                   and intent.rules[name].get("-applies_to", "outputs") in ("outputs", "both")]
        applied = named or general
        if port not in clamps:
            if applied:
                verdicts.fault(f"{port}: rule {applied[0]} isolates it, but the netlist has no clamp on it")
            continue
        instance, value, iso = clamps[port]
        width = solver_ports[port][1]
        if len(applied) != 1:
            verdicts.fault(f"{port}: clamped by {instance} to {value}, and {len(applied)} rules apply, not one")
            continue
        rule = intent.rules[applied[0]]
        faults = []
        if rule.get("-clamp_value") != str(value):
            faults.append(f"clamp value {rule.get('-clamp_value')}, the netlist's is {value}")
        if rule.get("-isolation_sense", "high") != "high":
            faults.append(f"sense {rule.get('-isolation_sense')}, the clamp isolates with iso high")
        signal = rule.get("-isolation_signal")
        if isolation_net.get(signal, signal) != iso:
            faults.append(f"signal {signal} is not the clamp's {iso}")
        if rule.get("-location") != "parent":
            faults.append(f"location {rule.get('-location')}, the clamp is at the parent")
        supply = intent.sets.get(rule.get("-isolation_supply"), {}).get("power")
        if supply is None or intent.switched(supply):
            faults.append(f"isolation supply {rule.get('-isolation_supply')} is not always on")
        for text in faults:
            verdicts.fault(f"{port}: rule {applied[0]} {text}")
        if not faults:
            print(f"output  {port:22s} {width:3d} bits  {instance:20s} clamp {value}  rule {applied[0]}")
    if not clamps:
        verdicts.fault(f"no clamp of an output of {options.partition} in {options.rtl}")


def spoil(path, folder):
    """A copy of the UPF whose isolation rule clamps to 1."""
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    text, count = re.subn(r"-clamp_value(\s+)0\b", r"-clamp_value\g<1>1", open(path).read(), count=1)
    copy.write_text(text)
    print(f"spoiled copy {copy}: {count} clamp value turned from 0 to 1")
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description="Supplies, switched domain and isolation of the UPF against the netlist.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the block, for its supply pins")
    parser.add_argument("--rtl", required=True, help="RTL of the parent, which instantiates the clamps")
    parser.add_argument("--netlist", required=True, help="final netlist of the parent")
    parser.add_argument("--partition", default="u_solver")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--bad", help="check a spoiled copy, written into this folder, instead")
    options = parser.parse_args()

    if options.bad:
        options.upf = spoil(options.upf, Path(options.bad))

    verdicts = Verdicts()
    try:
        check(options, verdicts)
    except (OSError, ValueError, IndexError, KeyError, SyntaxError, Unreadable) as error:
        verdicts.fault(f"check did not run: {error}")
    if verdicts.faults:
        print(f"UPF CHECK FAIL ({plural(len(verdicts.faults), 'fault')})")
        return 1
    print("UPF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
