#!/usr/bin/env python3
"""Write a copy of a placed DEF with one SRAM turned, for the floorplan check's failing case."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(FS|N)\b")
found = pattern.search(text)
if not found:
    sys.exit(f"rotate_macro: no sample-buffer SRAM in {source}")
turned = "N" if found.group(2) == "FS" else "FS"
text = text[:found.start(2)] + turned + text[found.end(2):]
open(target, "w").write(text)
print(f"rotate_macro: {found.group(1).split()[1]} turned from {found.group(2)} to {turned} in {target}")
