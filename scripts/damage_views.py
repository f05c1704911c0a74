# ============================================================================
# damage_views.py
# Damaged copies of the views for check-views-broken
# ============================================================================
"""Usage: damage_views.py LEF SS_LIB FOLDER

Moves the shape of out_valid 2 um east in a copy of the LEF, and raises the
setup of in_valid at zero transitions by 30 ps in a copy of the SS Liberty."""

import re
import sys

lef, lib, folder = sys.argv[1:4]

with open(lef) as handle:
    text = handle.read()
pin = re.search(r"  PIN out_valid\n.*?  END out_valid\n", text, re.S)
if not pin:
    sys.exit("damage_views: no out_valid in the LEF")
moved = re.sub(r"RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)",
               lambda m: "RECT  {:.3f} {} {:.3f} {}".format(float(m[1]) + 2, m[2], float(m[3]) + 2, m[4]), pin.group())
with open(f"{folder}/{lef.rsplit('/', 1)[-1]}", "w") as handle:
    handle.write(text.replace(pin.group(), moved))

with open(lib) as handle:
    text = handle.read()
setup = re.search(r'pin\("in_valid"\).*?timing_type : setup_rising;', text, re.S)
arc = setup and re.compile(r'.*?fall_constraint.*?values\("[^"]*"', re.S).match(text, setup.end())
if not arc:
    sys.exit("damage_views: no setup arc of in_valid in the Liberty")
raised = re.sub(r'values\("(-?[0-9.]+)', lambda m: f'values("{float(m[1]) + 30:.2f}', arc.group())
with open(f"{folder}/{lib.rsplit('/', 1)[-1]}", "w") as handle:
    handle.write(text[:arc.start()] + raised + text[arc.end():])
