"""Antenna check of a GDS in which a driver or diode protects a gate only from the metal that joins it.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) clears every metal layer of a net that
has a diffusion anywhere on it, also where only a higher metal joins the diffusion. The copy that this script
writes (build folder, strict.drc) counts a layer's metal as zero only where a diffusion larger than 0.16 um2 is
joined at that layer, and takes the diode flag out, so that a gate whose diode or driver joins it only through a
higher metal keeps the ratio of the metal below. The layout is read with the metal and gates of its macros, which
the router's check_antennas sees only through their LEF views. Limits are the kit's: a cumulative metal ratio of
200 (Ant.b) and a cumulative via ratio of 20 (Ant.d); every item of the deck's report counts.

Run:  python3 scripts/antenna_strict.py --gds FILE --top CELL --out DIR [--names-json FILE] [--expect pass|fail]
Names of the faulty nets come from antenna_names.py (openroad -python), which reads the routed databases: the
deck runs first with --deck-only, the names are found from its gates.json, and a second call with --reuse-report
and --names-json writes the report. Without names each fault is named by its place. The check fails when the deck finds any fault,
and also when the deck cannot be written, does not run, or leaves a report it cannot parse: nothing is taken as a
pass that was not measured. With --expect it instead exits 0 only when the verdict is the one expected (the test
layouts of antenna_test_layouts.py).
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

SUBSTITUTIONS = [
    # The diode flag is always 0, so Ant.e and Ant.f (the limits with a diode) never apply.
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's evaluation also sees the diffusion joined through the layers up to it ...
    ("{ var =>", '{ "d" => diode, var =>'),
    # ... and its metal counts as zero where that diffusion is over 0.16 um2.
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_ORDER = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
           "TopVia2": "sum_v1_tv2"}
LIMITS = {"b": 200.0, "d": 20.0}


def write_deck(out_dir):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    limits = json.load(open(os.path.join(deck_dir, "sg13g2_tech_default.json")))
    text_limits = json.dumps(limits)
    for rule, value in (("Ant_b", LIMITS["b"]), ("Ant_d", LIMITS["d"])):
        match = re.search(r'"%s":\s*([0-9.]+)' % rule, text_limits)
        if not match or float(match.group(1)) != value:
            sys.exit(f"antenna_strict: the kit's {rule} is not {value}")
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            sys.exit(f"antenna_strict: the kit's deck has {text.count(old)} copies of {old!r}, not 1")
        text = text.replace(old, new)
    lines = text.split("\n")
    script_lines = [i for i, line in enumerate(lines) if re.match(r"^ *script_dir = ", line)]
    if len(script_lines) != 1:
        sys.exit("antenna_strict: the kit's deck does not set script_dir once")
    lines[script_lines[0]] = f"script_dir = '{deck_dir}'"
    path = os.path.join(out_dir, "strict.drc")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def run_deck(deck, gds, top, out_dir, threads):
    report = os.path.abspath(os.path.join(out_dir, "antenna.lyrdb"))
    log = os.path.join(out_dir, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
                                 "-rd", f"topcell={top}", "-rd", f"report={report}",
                                 "-rd", f"threads={threads}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna_strict: klayout exited with {status} (log {log})")
    if not os.path.exists(report):
        sys.exit(f"antenna_strict: klayout wrote no report (log {log})")
    text = open(log).read()
    if "Executing rule Ant.i" not in text:
        sys.exit(f"antenna_strict: the deck did not reach its last rule (log {log})")
    return report


def parse_report(report):
    """One entry per faulty gate: its polygon, the categories it fails and its ratios."""
    root = ET.parse(report).getroot()
    categories = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None:
            categories.add(name.text.strip("'"))
    expected = {f"Ant.b_{m}" for m in METAL_ORDER} | {f"Ant.d_{v}" for v in VIA_ORDER}
    if not expected <= categories:
        sys.exit(f"antenna_strict: the report lacks the categories {sorted(expected - categories)}")
    gates = collections.OrderedDict()
    others = collections.Counter()
    items = root.find("items")
    if items is None:
        sys.exit("antenna_strict: the report has no items section")
    for item in items.findall("item"):
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values").findall("value")]
        polygon = None
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif value.startswith(("polygon: ", "box: ")):
                polygon = value.split(": ", 1)[1]
            else:
                sys.exit(f"antenna_strict: unparsed value {value!r} in {category}")
        if polygon is None:
            sys.exit(f"antenna_strict: an item of {category} has no shape")
        if not category.startswith(("Ant.b_", "Ant.d_")):
            others[category] += 1
            continue
        gate = gates.setdefault(polygon, {"polygon": polygon, "ratios": ratios, "categories": []})
        gate["categories"].append(category)
    return gates, others


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def summarise(gates, names):
    """Gates with the same ratios lie on one net piece: one fault per piece, named by the first gate's net."""
    pieces = collections.OrderedDict()
    for gate in gates.values():
        key = tuple(sorted((k, round(v, 3)) for k, v in gate["ratios"].items()))
        pieces.setdefault(key, []).append(gate)
    faults = []
    for key, members in pieces.items():
        ratios = members[0]["ratios"]
        first_metal = next((m for m in METAL_ORDER if ratios.get(METAL_SUM[m], 0) >= LIMITS["b"]), None)
        first_via = next((v for v in VIA_ORDER if ratios.get(VIA_SUM[v], 0) >= LIMITS["d"]), None)
        x, y = centre(members[0]["polygon"])
        name = names.get(members[0]["polygon"], f"gate at ({x:.2f}, {y:.2f})")
        faults.append({
            "net": name, "gates": len(members), "x": x, "y": y,
            "metal_layer": first_metal, "metal_ratio": ratios.get(METAL_SUM[first_metal]) if first_metal else None,
            "via_layer": first_via, "via_ratio": ratios.get(VIA_SUM[first_via]) if first_via else None,
            "worst": max(ratios.get(METAL_SUM[m], 0) / LIMITS["b"] for m in METAL_ORDER),
            "categories": sorted(set(c for g in members for c in g["categories"])),
        })
    faults.sort(key=lambda fault: -max(fault["worst"], (fault["via_ratio"] or 0) / LIMITS["d"]))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--names-json", help="gate polygon to net name, from antenna_names.py")
    parser.add_argument("--expect", choices=["pass", "fail"])
    parser.add_argument("--deck-only", action="store_true", help="run the deck, write the gates' list and stop")
    parser.add_argument("--reuse-report", action="store_true", help="read the report of an earlier --deck-only run")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.exists(arguments.gds):
        sys.exit(f"antenna_strict: no layout {arguments.gds}")
    if arguments.reuse_report:
        report = os.path.join(arguments.out, "antenna.lyrdb")
        if not os.path.exists(report) or os.path.getmtime(report) < os.path.getmtime(arguments.gds):
            sys.exit(f"antenna_strict: no report of {arguments.gds} in {arguments.out}")
    else:
        deck = write_deck(arguments.out)
        report = run_deck(deck, arguments.gds, arguments.top, arguments.out, arguments.threads)
    gates, others = parse_report(report)
    with open(os.path.join(arguments.out, "gates.json"), "w") as handle:
        json.dump(list(gates.values()), handle, indent=1)
    if arguments.deck_only:
        print(f"antenna_strict: {len(gates)} faulty gates written to {arguments.out}/gates.json")
        return 0
    names = {}
    if arguments.names_json:
        names = json.load(open(arguments.names_json))
        missing = [polygon for polygon in gates if polygon not in names]
        if missing:
            sys.exit(f"antenna_strict: {len(missing)} faulty gates have no name in {arguments.names_json}")
    faults = summarise(gates, names)
    lines = [f"# Strict antenna check of {arguments.gds} (top cell {arguments.top}): a diode or driver protects a",
             "# gate only from the layer whose metal joins it. Limits: cumulative metal ratio 200, via ratio 20.",
             f"nets over a limit: {len(faults)}",
             f"nets with a metal ratio over 220: {sum(1 for f in faults if f['worst'] > 1.1)}",
             f"other rules' items: {sum(others.values())} {dict(others)}"]
    for fault in faults:
        metal = f"{fault['metal_ratio']:.0f} on {fault['metal_layer']}" if fault["metal_layer"] else "metal within"
        via = f", via ratio {fault['via_ratio']:.1f} at {fault['via_layer']}" if fault["via_layer"] else ""
        lines.append(f"  {fault['net']}: {metal}{via} ({fault['gates']} gates)")
    text = "\n".join(lines)
    with open(os.path.join(arguments.out, "antenna_strict.rpt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(arguments.out, "antenna_strict.json"), "w") as handle:
        json.dump({"faults": faults, "others": dict(others)}, handle, indent=1)
    print(text)
    verdict = "fail" if faults or others else "pass"
    print(f"antenna_strict: {verdict.upper()}")
    if arguments.expect:
        if verdict != arguments.expect:
            print(f"antenna_strict: expected {arguments.expect}")
            return 1
        return 0
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
