"""Takes 0.5 ns off every setup constraint of the cfg_in_data pins in a copy of the top's Liberty model."""

import re
import sys

SHIFT = 0.5


def shifted(match):
    values = [float(value) - SHIFT for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def bad_copy(source, target, stem="cfg_in_data"):
    text = open(source).read()
    pin = None
    arc = None
    changed = 0
    lines = []
    for line in text.splitlines(keepends=True):
        found = re.match(r'\s*pin\("([^"\[]+)(\[\d+\])?"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\S+)\s*;", line)
        if found:
            arc = found.group(1)
        if pin == stem and arc == "setup_rising" and "values(" in line:
            line, count = re.subn(r'(values\(")([^"]+)("\))', shifted, line)
            changed += count
        if re.match(r"\s*timing\(\)", line):
            arc = None
        lines.append(line)
    if not changed:
        sys.exit(f"{source}: no setup value of {stem} found")
    open(target, "w").write("".join(lines))
    print(f"{target}: {changed} setup tables of {stem} shifted by -{SHIFT} ns")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: top_model_bad.py LIBERTY BAD_LIBERTY")
    bad_copy(*sys.argv[1:])
