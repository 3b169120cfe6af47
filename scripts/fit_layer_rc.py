#!/usr/bin/env python3
"""Fit the flow's wire RC per layer and via to sign-off's extraction, and write it as flow Tcl."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

# Sign-off scales capacitance only, by the kit's spread of its other rule sets.
CORNER_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def cut_of(via):
    if match := re.match(r"(Via[1-4]|TopVia[12])", via):
        return match.group(1)
    if match := re.match(r"via(\d)_\d", via):
        return {"5": "TopVia1", "6": "TopVia2"}.get(match.group(1), f"Via{match.group(1)}")
    raise ValueError(f"via {via} has no known cut layer")


def read_def(path):
    """Routed length per layer (um), via count per cut layer and use of each net."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for entry in body.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for statement in re.findall(r"(?:ROUTED|NEW) (\S+) ([^\n;]*)", entry):
            layer, rest = statement
            rest = re.sub(r"\b(TAPERRULE \S+|TAPER|STYLE \d+|MASK \d+)\b", " ", rest)
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            if tail and tail[0] not in ("RECT", "VIRTUAL", "MASK") and not tail[0].isdigit():
                vias[cut_of(tail[0])] += 1
            last = None
            for x, y in points:
                if last is not None:
                    xs = last[0] if x == "*" else float(x)
                    ys = last[1] if y == "*" else float(y)
                    if layer in lengths:
                        lengths[layer] += (abs(xs - last[0]) + abs(ys - last[1])) / units
                    last = (xs, ys)
                else:
                    last = (float(x), float(y))
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "length": lengths, "vias": vias}
    return nets


def read_spef(path):
    """Total wire capacitance (pF, without the corner's unit scale) and summed resistance (ohm) per net."""
    text = Path(path).read_text()
    head = text[:text.index("*D_NET")]
    ohms = re.search(r"\*R_UNIT 1 (K?OHM)", head)
    if not re.search(r"\*C_UNIT [\d.]+ PF", head) or not ohms:
        raise SystemExit(f"{path}: units other than PF and OHM or KOHM")
    ohms = 1000.0 if ohms.group(1) == "KOHM" else 1.0
    if '"PIN_CAP NONE"' not in head:
        raise SystemExit(f"{path}: pin capacitance may be inside the net totals")
    names = {}
    if "*NAME_MAP" in head:
        for key, name in re.findall(r"^(\*\d+) (\S+)$", head[head.index("*NAME_MAP"):], re.M):
            names[key] = name.replace("\\", "")
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        key, total = block.split("\n", 1)[0].split()[:2]
        resistance = 0.0
        if "*RES" in block:
            for line in block[block.index("*RES") + 5:].split("\n"):
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3]) * ohms
                elif line.startswith("*"):
                    break
        nets[names.get(key, key).replace("\\", "")] = (float(total), resistance)
    return nets


def table(defs, spefs, uses):
    rows = []
    for level, (wires, parasitics) in enumerate(zip(defs, spefs)):
        for name, net in wires.items():
            if net["use"] not in uses or name not in parasitics:
                continue
            total = sum(net["length"].values())
            if total <= 0:
                continue
            capacitance, resistance = parasitics[name]
            rows.append((level, name, [net["length"][layer] for layer in LAYERS], [net["vias"][cut] for cut in CUTS],
                         capacitance, resistance))
    return rows


def least_squares(matrix, target, names):
    """Least squares with unused columns dropped; a negative term is dropped and the fit repeated."""
    keep = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() > 0]
    while True:
        solution, *_ = np.linalg.lstsq(matrix[:, keep], target, rcond=None)
        negative = [keep[index] for index, value in enumerate(solution) if value < 0]
        if not negative:
            break
        keep = [index for index in keep if index not in negative]
    values = dict.fromkeys(names, None)
    for index, value in zip(keep, solution):
        values[names[index]] = float(value)
    return values


def fit(rows):
    lengths = np.array([row[2] for row in rows])
    vias = np.array([row[3] for row in rows], dtype=float)
    capacitance = np.array([row[4] for row in rows])
    resistance = np.array([row[5] for row in rows])
    layer_c = least_squares(lengths, capacitance, LAYERS)
    layer_r = least_squares(np.hstack([lengths, vias]), resistance, LAYERS + CUTS)
    # One figure per um for placement estimates, vias included. Through the origin, so long nets weigh most.
    total = lengths.sum(axis=1)
    wire = {"capacitance": float(total @ capacitance / (total @ total)), "resistance": float(total @ resistance / (total @ total))}

    predicted_c = lengths @ np.array([layer_c[layer] or 0 for layer in LAYERS])
    predicted_r = np.hstack([lengths, vias]) @ np.array([layer_r[name] or 0 for name in LAYERS + CUTS])
    long = total > 50
    quality = {
        "nets": len(rows),
        "c_error_pct": float(np.median(np.abs(predicted_c[long] / capacitance[long] - 1)) * 100) if long.any() else 0,
        "r_error_pct": float(np.median(np.abs(predicted_r[long] / resistance[long] - 1)) * 100) if long.any() else 0,
        "c_sum_ratio": float(predicted_c.sum() / capacitance.sum()),
        "r_sum_ratio": float(predicted_r.sum() / resistance.sum()),
        "length_by_layer": {layer: float(lengths[:, index].sum()) for index, layer in enumerate(LAYERS)},
        "vias_by_cut": {cut: int(vias[:, index].sum()) for index, cut in enumerate(CUTS)},
    }
    return layer_c, layer_r, wire, quality


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "SPEF"), required=True,
                        help="a routed DEF and sign-off's nominal or scaled SPEF of it")
    parser.add_argument("--tcl", help="flow Tcl to write")
    parser.add_argument("--csv", help="per-net table to write")
    arguments = parser.parse_args()

    defs, spefs = [], []
    for name, def_path, spef_path in arguments.level:
        defs.append(read_def(def_path))
        # Totals are read in the file's own C_UNIT, which leaves out sign-off's corner scale.
        spefs.append(read_spef(spef_path))
        print(f"{name}: {len(defs[-1])} routed nets, {len(spefs[-1])} extracted")

    results = {}
    for label, uses in (("signal", {"SIGNAL"}), ("clock", {"CLOCK"})):
        rows = table(defs, spefs, uses)
        if len(rows) < 20:
            raise SystemExit(f"only {len(rows)} {label} nets found in both files")
        results[label] = fit(rows)
        for level, (name, *_) in enumerate(arguments.level):
            level_rows = [row for row in rows if row[0] == level]
            if len(level_rows) >= 20:
                results[f"{label}:{name}"] = fit(level_rows)

    for label, (layer_c, layer_r, wire, quality) in results.items():
        print(f"\n{label}: {quality['nets']} nets, median error on nets over 50 um C {quality['c_error_pct']:.1f}% "
              f"R {quality['r_error_pct']:.1f}%, sum ratio C {quality['c_sum_ratio']:.3f} R {quality['r_sum_ratio']:.3f}")
        for layer in LAYERS:
            c, r = layer_c[layer], layer_r[layer]
            print(f"  {layer:10s} {quality['length_by_layer'][layer]:12.0f} um  "
                  f"C {'-' if c is None else f'{c * 1e3:.4f}'} fF/um  R {'-' if r is None else f'{r:.4f}'} ohm/um")
        for cut in CUTS:
            r = layer_r[cut]
            print(f"  {cut:10s} {quality['vias_by_cut'][cut]:12d} cuts R {'-' if r is None else f'{r:.2f}'} ohm")
        print(f"  wire average C {wire['capacitance'] * 1e3:.4f} fF/um  R {wire['resistance']:.4f} ohm/um")

    if arguments.csv:
        with open(arguments.csv, "w") as out:
            out.write("level,net,use," + ",".join(f"{layer}_um" for layer in LAYERS) + "," + ",".join(CUTS) + ",c_pf,r_ohm\n")
            for label in ("signal", "clock"):
                for level, name, lengths, vias, capacitance, resistance in table(defs, spefs, {label.upper()}):
                    out.write(f"{arguments.level[level][0]},{name},{label}," + ",".join(f"{value:.3f}" for value in lengths) + ","
                              + ",".join(str(value) for value in vias) + f",{capacitance:.6g},{resistance:.6g}\n")

    if arguments.tcl:
        write_tcl(arguments, results)
    return 0


# Metal1 and TopMetal2 carry no routed wire: sheet resistance over width from the technology LEF.
UNROUTED = {"Metal1": 0.135 / 0.16, "TopMetal2": 0.0145 / 2.0}
# Sign-off's own figure for a cut that no net uses
TOP_CUT = {"TopVia2": 2.2}


def write_tcl(arguments, results):
    signal_c, signal_r, signal_wire, signal_quality = results["signal"]
    clock_c, clock_r, clock_wire, _ = results["clock"]
    layers, notes = [], []
    for layer in LAYERS + ["TopMetal2"]:
        if signal_c.get(layer) is not None and signal_r.get(layer) is not None:
            layers.append((layer, signal_r[layer], signal_c[layer], "signal nets"))
        elif clock_c.get(layer) is not None and clock_r.get(layer) is not None:
            layers.append((layer, clock_r[layer], clock_c[layer], "clock nets"))
        else:
            # Capacitance of the nearest fitted layer, since coupling dominates it.
            nearest = signal_c["Metal2"] if layer == "Metal1" else clock_c["TopMetal1"]
            layers.append((layer, UNROUTED[layer], nearest, "not fitted"))
    vias = []
    for cut in CUTS + ["TopVia2"]:
        if signal_r.get(cut) is not None:
            vias.append((cut, signal_r[cut], "signal nets"))
        elif clock_r.get(cut) is not None:
            vias.append((cut, clock_r[cut], "clock nets"))
        else:
            vias.append((cut, TOP_CUT[cut], "not fitted"))

    sources = ", ".join(f"{name} ({Path(spef).name})" for name, _, spef in arguments.level)
    lines = [
        f"# Generated by scripts/fit_layer_rc.py (make rc-fit) from sign-off's extraction of {sources}. Do not edit.",
        "",
        "# Wire RC per um of routed wire and per cut, fitted by least squares to each net's total extracted",
        "# capacitance and resistance. Resistance is in kohm and capacitance in pF, the libraries' units.",
        "# Sign-off scales capacitance by corner and leaves resistance as extracted, so the same is done here.",
        "# Metal1 and TopMetal2 carry no routed wire here: their resistance comes from the technology LEF.",
        "",
        "# fitted on",
    ]
    for name, (c, r, wire, quality) in ((n, results[n]) for n in ("signal", "clock")):
        lines.append(f"#   {name}: {quality['nets']} nets, median error on nets over 50 um "
                     f"{quality['c_error_pct']:.1f}% (C), {quality['r_error_pct']:.1f}% (R)")
    lines += ["", "set wire_rc_corner_scale {" + " ".join(f"{k} {v}" for k, v in CORNER_SCALE.items()) + "}", "", "# layer  kohm/um  pF/um"]
    lines.append("set wire_rc_layers {")
    for layer, r, c, origin in layers:
        lines.append(f"  {layer:9s} {r / 1000:.4e} {c:.4e}")
    lines.append("}")
    lines += ["", "# cut  kohm", "set wire_rc_vias {"]
    for cut, r, origin in vias:
        lines.append(f"  {cut:7s} {r / 1000:.4e}")
    lines.append("}")
    lines += ["", "# Placement estimates use one figure per um, with the vias of a routed net of that kind folded in.",
              f"set wire_rc_signal {{{signal_wire['resistance'] / 1000:.4e} {signal_wire['capacitance']:.4e}}}",
              f"set wire_rc_clock {{{clock_wire['resistance'] / 1000:.4e} {clock_wire['capacitance']:.4e}}}",
              "",
              "foreach wire_rc_corner [get_scenes] {",
              "  if {![dict exists $wire_rc_corner_scale $wire_rc_corner]} {",
              "    error \"parasitics.tcl: no capacitance scale for corner $wire_rc_corner\"",
              "  }",
              "  set wire_rc_scale [dict get $wire_rc_corner_scale $wire_rc_corner]",
              "  foreach {layer resistance capacitance} $wire_rc_layers {",
              "    set_layer_rc -corner $wire_rc_corner -layer $layer -resistance $resistance \\",
              "      -capacitance [expr {$capacitance * $wire_rc_scale}]",
              "  }",
              "  foreach {via resistance} $wire_rc_vias {",
              "    set_layer_rc -corner $wire_rc_corner -via $via -resistance $resistance",
              "  }",
              "  foreach {kind values} [list -signal $wire_rc_signal -clock $wire_rc_clock] {",
              "    lassign $values resistance capacitance",
              "    set_wire_rc -corner $wire_rc_corner $kind -resistance $resistance -capacitance [expr {$capacitance * $wire_rc_scale}]",
              "  }",
              "}",
              ""]
    Path(arguments.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.tcl).write_text("\n".join(lines))
    print(f"\nwrote {arguments.tcl}")


if __name__ == "__main__":
    sys.exit(main())
