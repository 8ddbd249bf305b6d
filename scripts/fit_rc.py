#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a sign-off extraction of a routed database.

Usage: scripts/fit_rc.py ROUTED.def EXTRACTED.spef

Reads each signal net's routed length on every metal layer and its via count from the DEF, and its total
capacitance and resistance from the SPEF, and fits both by least squares over the nets with at least 20 um of
wire. The SPEF's own units are applied, so the values are those of the SPEF's corner, with any scaling that
its C_UNIT carries. Prints the fitted values in the units of OpenROAD's set_layer_rc (kOhm and pF per um) and the
average over all wire, for flow/rc.tcl. Fails when a file has no nets, or when fewer than 1,000 nets fit.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def def_lengths(path):
    """Net name to (lengths by layer in um, via count), from the ROUTED statements of the NETS section."""
    nets, name, lengths, vias, dbu, inside = {}, None, {}, 0, None, False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")

    def close():
        if name is not None:
            nets[name] = (lengths, vias)

    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                close()
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    close()
                    name, lengths, vias = stripped.split()[1].replace("\\", ""), {}, 0
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
                if not match:
                    continue
                layer, points, last = match.group(1), [], None
                for token in point.finditer(match.group(2)):
                    if token.group(1) is not None:
                        x = last[0] if token.group(1) == "*" else int(token.group(1))
                        y = last[1] if token.group(2) == "*" else int(token.group(2))
                        last = (x, y)
                        points.append(last)
                    elif re.match(r"^[A-Za-z_]", token.group(3)) and token.group(3) not in (
                            "RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE", "STRIPE"):
                        vias += 1
                for a, b in zip(points, points[1:]):
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
    if dbu is None or not nets:
        sys.exit(f"fit_rc: no units or no nets in {path}")
    return nets


def spef_totals(path):
    """Net name to (capacitance in pF, resistance in ohm)."""
    names, nets, current, section, c_unit, r_unit = {}, {}, None, None, None, None
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * SCALE[unit.upper()] / 1e-12
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * SCALE[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1].replace("\\", ""))
                nets[current] = [float(fields[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        sys.exit(f"fit_rc: no units or no nets in {path}")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, totals = def_lengths(sys.argv[1]), spef_totals(sys.argv[2])
    rows, caps, ress = [], [], []
    for name, (by_layer, vias) in lengths.items():
        if name not in totals:
            continue
        row = [by_layer.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < 20.0:
            continue
        rows.append(row + [vias])
        caps.append(totals[name][0])
        ress.append(totals[name][1])
    if len(rows) < 1000:
        sys.exit(f"fit_rc: only {len(rows)} nets matched between the DEF and the SPEF")
    x, c, r = np.array(rows), np.array(caps), np.array(ress)
    cap_fit = np.linalg.lstsq(x, c, rcond=None)[0]
    res_fit = np.linalg.lstsq(x, r, rcond=None)[0]
    error = np.median(np.abs(x @ cap_fit - c) / c)
    wire = x[:, :4].sum()
    print(f"nets fitted: {len(rows)}, median capacitance error {error:.1%}")
    print("layer    C (pF/um)    R (kOhm/um)")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {cap_fit[index]:.4e}   {res_fit[index] * 1e-3:.4e}")
    print(f"via      {cap_fit[4]:.4e} pF  {res_fit[4] * 1e-3:.4e} kOhm each")
    print(f"average  {c.sum() / wire:.4e}   {r.sum() / wire * 1e-3:.4e}")
    print("wire share by layer: " + ", ".join(f"{layer} {x[:, i].sum() / wire:.1%}" for i, layer in enumerate(LAYERS)))


if __name__ == "__main__":
    main()
