#!/usr/bin/env python3
# ===========================================================================
# unit_counts.py : cells and area of each unit from synthesis reports
# ===========================================================================

import re
import sys

for report in sys.argv[1:]:
    print(f"{report}:")
    print(f"  {'module':<16} {'cells':>8} {'area_um2':>12} {'flops':>7}")
    for block in re.split(r"^=== ", open(report).read(), flags=re.M)[1:]:
        name = block.split(" ===")[0].strip()
        cells = re.search(r"^\s*(\d+)\s+([\d.]+)\s+cells$", block, re.M)
        if not cells:
            continue
        flops = sum(int(count) for count, cell in re.findall(r"^\s*(\d+)\s+[\d.]+\s+(sg13g2_s?df\S+)$", block, re.M))
        print(f"  {name:<16} {int(cells.group(1)):>8} {float(cells.group(2)):>12.0f} {flops:>7}")
