#!/usr/bin/env python3
"""Gate the release strobe with rel_enable just inside a partition netlist."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

start = text.index("module jrx_link")
end = text.index("endmodule", start)
body = text[start:end]
body, count = re.subn(r"\.(\w+)\(rel_strobe\)", r".\1(rel_strobe_gated)", body)
if count == 0:
    sys.exit("strobe_bad: no pin on net rel_strobe")
body += (
    " wire rel_strobe_gated;\n"
    " sg13g2_and2_1 strobe_bad_gate (.A(rel_strobe), .B(rel_enable), .X(rel_strobe_gated));\n"
)
open(target, "w").write(text[:start] + body + text[end:])
print(f"strobe_bad: {count} pins moved behind strobe_bad_gate")
