"""The kit's DRC decks on bands along the edges of macros in a GDS.

Sign-off's drc takes the kit's SRAMs and the hardened partitions as black boxes, so a rule that
the shapes inside two of them break together (NWell or Metal2 spacing between two abutting SRAMs)
is not judged there. This cuts a band of --band um on each side of every edge of each instance
whose cell name matches CELLS, at any depth, runs the kit's run_drc.py on the bands (the main deck
ihp-sg13g2.drc and the extra rules of sg13g2_maximal.drc, density left out) and counts every
marker that reaches deeper than --cut um into a band: the cut itself leaves slivers of the shapes
that it crosses, whose markers lie at the band's border.

    macro_edge_drc.py GDS TOPCELL CELLS OUTDIR [--band UM] [--cut UM] [--mp N] [--lower-mirrored UM]

--lower-mirrored moves every matching instance that is mirrored down by UM before the cut; it
makes the broken input of the check's twin (the two SRAM rows of a partition touching).
Exit status 1 on any counted marker, on no matching instance, or on a deck run that did not end.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("topcell")
parser.add_argument("cells")
parser.add_argument("outdir")
parser.add_argument("--band", type=float, default=6.0)
parser.add_argument("--cut", type=float, default=2.0)
parser.add_argument("--mp", type=int, default=4)
parser.add_argument("--lower-mirrored", type=float, default=0.0)
args = parser.parse_args()

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
os.makedirs(args.outdir, exist_ok=True)
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.topcell)
if top is None:
    sys.exit(f"{args.gds}: no cell {args.topcell}")
dbu = layout.dbu
pattern = re.compile(args.cells)

if args.lower_mirrored:
    moved = 0
    for inst in list(top.each_inst()):
        if pattern.fullmatch(inst.cell.name) and inst.cplx_trans.is_mirror():
            inst.transform(db.Trans(0, -round(args.lower_mirrored / dbu)))
            moved += 1
    print(f"lowered {moved} mirrored instances by {args.lower_mirrored} um")
    if not moved:
        sys.exit("no mirrored instance to lower")

# every matching instance, at any depth, with its box in the top cell
boxes = []
iterator = top.begin_instances_rec()
while not iterator.at_end():
    cell = iterator.inst_cell()
    inside = any(pattern.fullmatch(element.inst().cell.name) for element in iterator.path())
    if pattern.fullmatch(cell.name) and not inside:
        box = cell.bbox().transformed(iterator.trans() * iterator.inst_trans())
        boxes.append((cell.name, box))
    iterator.next()
if not boxes:
    sys.exit(f"no instance of {args.cells} in {args.topcell}")
band = round(args.band / dbu)
windows = []
for name, box in boxes:
    print(f"{name} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    windows += [
        db.Box(box.left - band, box.top - band, box.right + band, box.top + band),
        db.Box(box.left - band, box.bottom - band, box.right + band, box.bottom + band),
        db.Box(box.left - band, box.bottom - band, box.left + band, box.top + band),
        db.Box(box.right - band, box.bottom - band, box.right + band, box.top + band),
    ]
region = db.Region()
for window in windows:
    region.insert(window)
region.merge()
inner = region.sized(-round(args.cut / dbu))

clips = layout.multi_clip(top.cell_index(), windows)
edges = layout.create_cell("macro_edges")
for index in clips:
    edges.insert(db.CellInstArray(index, db.Trans()))
options = db.SaveLayoutOptions()
options.add_cell(edges.cell_index())
bands_gds = os.path.join(args.outdir, "bands.gds")
layout.write(bands_gds, options)
print(f"{len(windows)} bands of {args.band} um, {region.area() * dbu * dbu:.0f} um2, written to {bands_gds}")

run_dir = os.path.join(args.outdir, "drc")
for old in glob.glob(os.path.join(run_dir, "*")):
    os.remove(old)
command = ["python3", os.path.join(deck_dir, "run_drc.py"), f"--path={bands_gds}", "--topcell=macro_edges",
           f"--run_dir={run_dir}", f"--mp={args.mp}", "--no_density", "--run_mode=flat"]
print(" ".join(command), flush=True)
with open(os.path.join(args.outdir, "run_drc.log"), "w") as log:
    subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
with open(os.path.join(args.outdir, "run_drc.log")) as log:
    text = log.read()
if "Total DRC Run time" not in text:
    sys.exit(f"run_drc.py did not end, see {args.outdir}/run_drc.log")
if not glob.glob(os.path.join(run_dir, "*_sg13g2_maximal.log")):
    sys.exit(f"the extra rules (sg13g2_maximal.drc) did not run, see {run_dir}")
reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
if len(reports) != 1:
    sys.exit(f"{run_dir}: {len(reports)} full report databases, wanted one")

counted = {}
dropped = 0
report = rdb.ReportDatabase()
report.load(reports[0])
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    box = None
    for value in item.each_value():
        if value.is_box():
            shape = value.box()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        elif value.is_path():
            shape = value.path().bbox()
        else:
            continue
        box = shape if box is None else box + shape
    if box is not None:
        marker = db.Region(db.Box(round(box.left / dbu) - 1, round(box.bottom / dbu) - 1,
                                  round(box.right / dbu) + 1, round(box.top / dbu) + 1))
        if (marker & inner).is_empty():
            dropped += 1
            continue
    counted.setdefault(rule, []).append(box)

print(f"{dropped} markers at the cut (within {args.cut} um of a band's border) not counted")
for rule in sorted(counted):
    places = "; ".join("somewhere" if box is None else f"({box.center().x:.3f}, {box.center().y:.3f})"
                       for box in counted[rule][:3])
    print(f"FAIL macro_edges/{rule} {len(counted[rule])} markers at {places}")
total = sum(len(found) for found in counted.values())
print(f"macro_edges: {len(boxes)} instances, {total} markers counted")
sys.exit(1 if total else 0)
