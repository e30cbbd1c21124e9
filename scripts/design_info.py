#!/usr/bin/env python3
"""Print one field of a design description for make: top, files, inc, defines or the core period in ps."""
import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "period_ps":
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    print(round(clocks["core_clk"]["period_ns"] * 1000))
elif field == "defines":
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    print(" ".join(defines))
elif field in ("files", "inc"):
    print(" ".join(design.get(field) or []))
else:
    print(design[field])
