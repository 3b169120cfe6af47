"""TopMetal2 lines wider than 5 um keep 5 um from other TopMetal2 where they run side by side for over 50 um."""

import sys

import klayout.db as kdb

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def from_shapes(path):
    with open(path) as text:
        header = text.readline().split()
        if len(header) != 3 or header[0] != "dbu":
            raise SystemExit(f"{path}: no dbu line")
        per_micron = int(header[1])
        region = kdb.Region()
        count = 0
        for number, line in enumerate(text, 2):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            region.insert(kdb.Box(x0, y0, x1, y1))
            count += 1
    return header[2], 1.0 / per_micron, region, kdb.Region(), count


def from_gds(path, top):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        raise SystemExit(f"{path}: no cell {top}")
    # The shapes are copied, since a region that only iterates the layout dies with it.
    def layer(number):
        region = kdb.Region()
        index = layout.find_layer(*number)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
        return region
    metal = layer(TOPMETAL2)
    return cell.name, layout.dbu, metal, layer(INDUCTOR), metal.count()


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: tm2_spacing.py SHAPES.txt | LAYOUT.gds [TOPCELL]")
    path = sys.argv[1]
    if path.endswith((".gds", ".gds.gz", ".oas")):
        name, dbu, metal, inductor, count = from_gds(path, sys.argv[2] if len(sys.argv) == 3 else None)
    else:
        name, dbu, metal, inductor, count = from_shapes(path)
    if count == 0:
        raise SystemExit(f"{name}: no TopMetal2 in {path}")

    # As in the kit's TM2.bR, the wide parts are what survives shrinking and growing by half the
    # width, checked against all TopMetal2 outside inductor regions. Shielding is off: with it, two
    # wide lines side by side hide each other's edges and pass.
    def units(microns):
        return round(microns / dbu)
    metal = metal.merged() - inductor
    wide = metal.sized(-units(WIDTH_UM / 2)).sized(units(WIDTH_UM / 2))
    pairs = metal.separation_check(wide, units(SPACE_UM), False, kdb.Region.Euclidian, None,
                                   units(RUN_UM) + 1, None, False)
    places = pairs.polygons().merged()
    print(f"{name}: {count} TopMetal2 shapes, {metal.count()} merged lines, {wide.count()} wider than {WIDTH_UM:g} um")
    for place in list(places.each())[:20]:
        box = place.bbox()
        print(f"FAIL tm2_spacing at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, "
              f"{box.top * dbu:.2f}) um")
    status = "ok  " if places.is_empty() else "FAIL"
    print(f"{status} tm2_spacing/{name} {places.count()} places closer than {SPACE_UM:g} um over {RUN_UM:g} um")
    return 0 if places.is_empty() else 1


if __name__ == "__main__":
    sys.exit(main())
