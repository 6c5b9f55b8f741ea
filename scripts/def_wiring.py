#!/usr/bin/env python3
# ===========================================================================
# def_wiring.py : routed nets of a DEF as shapes
# ===========================================================================

import re

WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
         "TopMetal1": 1640, "TopMetal2": 2000}
ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Layers that a metal-only change below Metal4 leaves as they are
UPPER = {"Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def via_layers(name):
    m = re.match(r"(?i)via(\d)", name)
    if m:
        k = int(m.group(1))
        metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
        return metals[k - 1], metals[k], f"Via{k}"
    if name.lower().startswith("topvia1") or name.startswith("via5_6"):
        return "Metal5", "TopMetal1", "TopVia1"
    if name.lower().startswith("topvia2"):
        return "TopMetal1", "TopMetal2", "TopVia2"
    raise ValueError(name)


class Net:
    def __init__(self, name, conns, props, paths, kind="ROUTED"):
        self.kind = kind
        self.name = name
        self.conns = conns      # list of (inst, pin) as written
        self.props = props      # text of + options other than ROUTED
        self.paths = paths      # list of path strings (without NEW)


def parse_entry(text):
    """One NETS entry (from '- ' to ';')."""
    text = " ".join(text.split())
    assert text.startswith("- ")
    body = text[2:].rstrip()
    assert body.endswith(";")
    body = body[:-1].strip()
    name, rest = body.split(" ", 1) if " " in body else (body, "")
    conns = []
    i = 0
    while True:
        m = re.match(r"\s*\(\s*(\S+)\s+(\S+)\s*\)", rest[i:])
        if not m:
            break
        conns.append((m.group(1), m.group(2)))
        i += m.end()
    rest = rest[i:].strip()
    paths = []
    props = []
    for part in re.split(r"\s(?=\+ )", " " + rest):
        part = part.strip()
        if not part:
            continue
        if part.startswith("+ ROUTED"):
            routed = part[len("+ ROUTED"):].strip()
            paths = [p.strip() for p in routed.split(" NEW ")]
        else:
            props.append(part)
    return Net(name, conns, " ".join(props), paths)


def format_entry(net):
    lines = ["    - " + net.name + "".join(f" ( {i} {p} )" for i, p in net.conns) + (" " + net.props if net.props else "")]
    if net.paths:
        lines.append(f"      + {net.kind} " + net.paths[0])
        for p in net.paths[1:]:
            lines.append("      NEW " + p)
    lines[-1] += " ;"
    return "\n".join(lines)


def elements(path):
    """Shapes of one path: ('seg', layer, (x1,y1), (x2,y2), taper) / ('via', name, (x,y), bottom, top)
    / ('rect', layer, (x,y), (dx1,dy1,dx2,dy2))."""
    toks = re.findall(r"\(\s*[^)]*\)|\S+", path)
    layer = toks[0]
    k = 1
    taper = False
    out = []
    if k < len(toks) and toks[k] == "TAPER":
        taper = True
        k += 1
    prev = None
    cur = None
    while k < len(toks):
        t = toks[k]
        if t.startswith("("):
            vals = t.strip("()").split()
            x = prev[0] if vals[0] == "*" else int(vals[0])
            y = prev[1] if vals[1] == "*" else int(vals[1])
            ext = int(vals[2]) if len(vals) > 2 else None
            if cur is not None and cur_layer == layer:
                out.append(("seg", layer, cur, (x, y), taper, ext))
            cur = (x, y)
            cur_layer = layer
            prev = (x, y)
            k += 1
        elif t == "RECT":
            vals = [int(v) for v in toks[k + 1].strip("()").split()]
            out.append(("rect", layer, cur, tuple(vals)))
            k += 2
        elif t == "VIRTUAL":
            vals = toks[k + 1].strip("()").split()
            prev = (int(vals[0]) if vals[0] != "*" else prev[0], int(vals[1]) if vals[1] != "*" else prev[1])
            cur = None
            k += 2
        elif t in ("MASK", "STYLE"):
            k += 2
        else:
            bottom, top, cut = via_layers(t)
            out.append(("via", t, cur, bottom, top))
            layer = top if layer == bottom else bottom
            cur_layer = layer
            k += 1
    return out


def layers_of(element):
    if element[0] == "via":
        bottom, top, cut = via_layers(element[1])
        return [bottom, cut, top]
    return [element[1]]


def special_path(element):
    """Special wiring text of one element."""
    if element[0] == "seg":
        _, layer, (x1, y1), (x2, y2), taper, ext = element
        w = WIDTH[layer]
        e = w // 2 if ext is None else ext
        return f"{layer} {w} ( {x1} {y1} {e} ) ( {x2} {y2} {e} )"
    if element[0] == "via":
        _, name, (x, y), bottom, top = element
        return f"{bottom} 0 ( {x} {y} ) {name}"
    if element[0] == "rect":
        _, layer, (x, y), (dx1, dy1, dx2, dy2) = element
        # An odd side grows by one unit, so the wire's width stays even.
        dx2 += (dx2 - dx1) % 2
        dy2 += (dy2 - dy1) % 2
        if dx2 - dx1 <= dy2 - dy1:
            w = dx2 - dx1
            cx = x + (dx1 + dx2) // 2
            return f"{layer} {w} ( {cx} {y + dy1} 0 ) ( {cx} {y + dy2} 0 )"
        w = dy2 - dy1
        cy = y + (dy1 + dy2) // 2
        return f"{layer} {w} ( {x + dx1} {cy} 0 ) ( {x + dx2} {cy} 0 )"
    raise ValueError(element)


def regular_path(element):
    if element[0] == "seg":
        _, layer, (x1, y1), (x2, y2), taper, ext = element
        t = " TAPER" if taper else ""
        e1 = f" {ext}" if ext is not None else ""
        return f"{layer}{t} ( {x1} {y1}{e1} ) ( {x2} {y2}{e1} )"
    if element[0] == "via":
        _, name, (x, y), bottom, top = element
        return f"{bottom} ( {x} {y} ) {name}"
    if element[0] == "rect":
        _, layer, (x, y), r = element
        return f"{layer} ( {x} {y} ) RECT ( {r[0]} {r[1]} {r[2]} {r[3]} )"


def read_def_sections(path):
    text = open(path).read()
    lines = text.split("\n")
    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    sstart = next(i for i, l in enumerate(lines) if l.startswith("SPECIALNETS "))
    send = next(i for i, l in enumerate(lines) if l.startswith("END SPECIALNETS"))
    nets = []
    buf = []
    for l in lines[start + 1:end]:
        if l.startswith("    - "):
            if buf:
                nets.append(parse_entry("\n".join(buf)))
            buf = [l]
        else:
            buf.append(l)
    if buf:
        nets.append(parse_entry("\n".join(buf)))
    return lines, (start, end), (sstart, send), nets
