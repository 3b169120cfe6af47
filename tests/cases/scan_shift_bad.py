#!/usr/bin/env python3
"""Break one scan chain of a flat netlist: the middle scan cell's SCD moves to scan_in[0]."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pins = [m for m in re.finditer(r"\.SCD\(([^()]+)\)", text) if not m.group(1).strip().startswith("scan_in[")]
if not pins:
    sys.exit("scan_shift_bad: no scan cell inside a chain")
pin = pins[len(pins) // 2]
text = text[: pin.start()] + ".SCD(scan_in[0])" + text[pin.end():]
open(target, "w").write(text)
print(f"scan_shift_bad: SCD of net {pin.group(1).strip()} moved to scan_in[0]")
