#!/usr/bin/env python3
# ===========================================================================
# clock_gate_tree.py : where the clock tree reaches each clock gate
# ===========================================================================
#
# usage: scripts/clock_gate_tree.py ROUTED_NETLIST ROUTED_DEF
#
# For every integrated clock gate of a routed level it reports the cells
# (buffers, inverters and gates) between the clk port and the gate's clock
# pin, the buffer levels below the gate, the share of its registers' clock
# depth at which the gate sits, and the distance from the gate to the centroid
# of its registers. A report, not a check: it passes or fails nothing.
import re, sys, statistics, math
v = open(sys.argv[1]).read()
d = open(sys.argv[2]).read()
# instances: master name (pins)
inst = {}
for m in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', v, re.S | re.M):
    master, name, body = m.group(1), m.group(2).lstrip('\\'), m.group(3)
    pins = dict((p, n.strip().lstrip('\\').strip()) for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', body))
    inst[name] = (master, pins)
loc = {}
comp = d[d.find('COMPONENTS'):d.find('END COMPONENTS')]
for m in re.finditer(r'-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', comp):
    loc[m.group(1).replace('\\', '')] = (int(m.group(3)) / 1000, int(m.group(4)) / 1000)
drivers = {}; loads = {}
OUT = {'X', 'Y', 'Q', 'GCLK', 'Q_N'}
for n, (mst, pins) in inst.items():
    for p, net in pins.items():
        if p in OUT: drivers[net] = n
        else: loads.setdefault(net, []).append((n, p))
def is_buf(n): return re.match(r'sg13g2_(buf|clkbuf|inv|clkinv)', inst[n][0])
def sinks(net, depth=0):
    out = []
    for n, p in loads.get(net, []):
        mst, pins = inst[n]
        if is_buf(n):
            o = pins.get('X') or pins.get('Y')
            out += [(s, dd + 1) for s, dd in sinks(o, depth + 1)]
        elif p == 'CLK':
            out.append((n, 0))
    return out
def levels_up(net):
    lv = 0
    while net in drivers and is_buf(drivers[net]):
        b = drivers[net]; pins = inst[b][1]; net = pins.get('A'); lv += 1
    return lv, net
gates = [n for n, (m, p) in inst.items() if 'slgcp' in m]
rows = []
for g in gates:
    pins = inst[g][1]
    up, root = levels_up(pins['CLK'])
    s = sinks(pins['GCLK'])
    regs = [x for x, _ in s]
    below = max([dd for _, dd in s] or [0])
    gx, gy = loc.get(g, (None, None))
    pts = [loc[r] for r in regs if r in loc]
    cx = statistics.mean(p[0] for p in pts); cy = statistics.mean(p[1] for p in pts)
    dist = math.hypot(gx - cx, gy - cy)
    spread = statistics.mean(math.hypot(p[0] - cx, p[1] - cy) for p in pts)
    rows.append((g, up, below, len(regs), dist, spread))
ups = [r[1] for r in rows]; bel = [r[2] for r in rows]
print("gates", len(rows))
print("buffers above the gate, up to the clk port or a gate above it: min %d max %d mean %.2f" % (min(ups), max(ups), statistics.mean(ups)))
print("buffer levels below the gate: min %d max %d" % (min(bel), max(bel)))
ds = [r[4] for r in rows]; sp = [r[5] for r in rows]
print("distance gate to its registers' centroid (um): median %.1f max %.1f" % (statistics.median(ds), max(ds)))
print("mean distance of registers from their centroid (um): median %.1f max %.1f" % (statistics.median(sp), max(sp)))
worst = sorted(rows, key=lambda r: r[4] - r[5])[-5:]
for r in worst: print("  %-45s up %d below %d regs %4d dist %.1f spread %.1f" % r)
# depth of plain registers for comparison
allregs = [n for n, (m, p) in inst.items() if re.match(r'sg13g2_s?df', m)]
ul = [levels_up(inst[n][1]['CLK'])[0] for n in allregs[:20000]]
print("buffers above a register, up to the clk port or its gate: min %d max %d mean %.2f" % (min(ul), max(ul), statistics.mean(ul)))
def depth_from_port(net):
    lv = 0
    while net in drivers:
        b = drivers[net]; m, pins = inst[b]
        if is_buf(b): net = pins.get('A')
        elif 'slgcp' in m: net = pins.get('CLK')
        else: break
        lv += 1
    return lv
fr = []
for g in gates:
    above = depth_from_port(inst[g][1]['CLK'])
    s = sinks(inst[g][1]['GCLK'])
    tot = [depth_from_port(inst[r][1]['CLK']) for r, _ in s]
    fr.append((above, max(tot), min(tot)))
print("cells from the clk port to a gate's clock pin: min %d max %d mean %.2f" % (min(a for a,_,_ in fr), max(a for a,_,_ in fr), statistics.mean(a for a,_,_ in fr)))
print("cells from the clk port to the clock pins of its registers: min %d max %d" % (min(c for _,_,c in fr), max(b for _,b,_ in fr)))
print("gate's share of its registers' depth: min %.2f median %.2f max %.2f" % (min(a/b for a,b,_ in fr), statistics.median(a/b for a,b,_ in fr), max(a/b for a,b,_ in fr)))
free = [depth_from_port(inst[n][1]['CLK']) for n in allregs]
print("cells from the clk port to any register: min %d max %d mean %.2f" % (min(free), max(free), statistics.mean(free)))
