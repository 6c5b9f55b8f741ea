#!/usr/bin/env python3
# ===========================================================================
# design_files.py : one field of a design description, for make
# ===========================================================================

import json
import sys

design = json.load(open(sys.argv[1]))
value = design
for key in sys.argv[2].split("."):
    value = value[key]
print(" ".join(value) if isinstance(value, list) else value)
