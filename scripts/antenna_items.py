"""Antenna items of a KLayout report database, worst cumulative ratio first.

antenna_items.py REPORT ALLOWED: exit status 1 when an item lies above the ratio ALLOWED, or when
the report cannot be read in full.
"""
import re
import sys

report, allowed = sys.argv[1], float(sys.argv[2])
with open(report) as handle:
    text = handle.read()
if "<report-database>" not in text:
    sys.exit(f"{report}: not a report database")

rows = []
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    category = re.search(r"<category>'?([^'<]+)'?</category>", item)
    ratios = {name: float(value) for name, value in re.findall(r"\[#(sum_\w+)\] float: ([-+0-9.eE]+)", item)}
    corner = re.search(r"polygon: \(([-0-9.]+),([-0-9.]+)", item)
    if not category or not ratios or not corner:
        sys.exit(f"{report}: unparsed item: {item.strip()[:200]}")
    layer = max(ratios, key=ratios.get)
    rows.append((ratios[layer], category.group(1), layer, float(corner.group(1)), float(corner.group(2))))

if len(rows) != text.count("<item>"):
    sys.exit(f"{report}: read {len(rows)} of {text.count('<item>')} items")
rows.sort(reverse=True)
for ratio, category, layer, x, y in rows:
    print(f"{category:18} {layer:12} {ratio:9.1f} at ({x:.2f}, {y:.2f})")
over = sum(1 for row in rows if row[0] > allowed)
print(f"antenna_strict: {len(rows)} items, {over} above {allowed:g}, worst {rows[0][0] if rows else 0:.1f}")
sys.exit(1 if over else 0)
