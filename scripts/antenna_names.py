"""Names the gates of the strict antenna check (antenna_strict.py --deck-only writes gates.json).

Each faulty gate's centre is looked up in the level's routed database: the standard cell that holds it and that
cell's input nets. A gate inside a lane is looked up in the lane's database, and an input net that comes from a
lane port is named as the lane instance's pin with the top net on it. A gate inside an SRAM is named by the macro
and its place in it. A gate that no cell holds fails the run.

Run:  openroad -python scripts/antenna_names.py --gates FILE --odb FINAL.odb [--lane-odb LANE.odb] --out FILE
"""
import argparse
import json
import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


class Finder:
    """Instances by place, in bins of 20 um."""

    def __init__(self, block, step=20000):
        self.step = step
        self.bins = {}
        self.block = block
        for inst in block.getInsts():
            box = inst.getBBox()
            for bx in range(box.xMin() // step, box.xMax() // step + 1):
                for by in range(box.yMin() // step, box.yMax() // step + 1):
                    self.bins.setdefault((bx, by), []).append(inst)

    def at(self, x, y):
        found = []
        for inst in self.bins.get((x // self.step, y // self.step), []):
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                found.append(inst)
        # A macro holds its own gates; among cells, the one with a gate there is a core cell.
        found.sort(key=lambda inst: inst.getMaster().getType() != "CORE")
        return found


def input_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None:
            nets.append((iterm.getMTerm().getName(), net))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lane-odb")
    parser.add_argument("--lane-master", default="demod_lane")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    gates = json.load(open(arguments.gates))
    top = read(arguments.odb)
    dbu = top.getDbUnitsPerMicron()
    top_finder = Finder(top)
    lane = read(arguments.lane_odb) if arguments.lane_odb else None
    lane_finder = Finder(lane) if lane else None
    names = {}
    unnamed = 0
    for gate in gates:
        points = [tuple(float(v) for v in p.split(",")) for p in gate["polygon"].strip("()").split(";")]
        x = round(sum(p[0] for p in points) / len(points) * dbu)
        y = round(sum(p[1] for p in points) / len(points) * dbu)
        found = top_finder.at(x, y)
        if not found:
            unnamed += 1
            continue
        inst = found[0]
        master = inst.getMaster()
        if master.getName() == arguments.lane_master and lane_finder:
            lx, ly = inst.getLocation()
            if inst.getOrient() != "R0":
                sys.exit(f"antenna_names: {inst.getName()} is not in R0")
            cells = [c for c in lane_finder.at(x - lx, y - ly)]
            if not cells:
                unnamed += 1
                continue
            cell = cells[0]
            if cell.getMaster().getType() != "CORE":
                names[gate["polygon"]] = (f"{inst.getName()}/{cell.getName()} ({cell.getMaster().getName()}) at "
                                          f"({(x - lx) / dbu:.1f}, {(y - ly) / dbu:.1f})")
                continue
            parts = []
            for pin, net in input_nets(cell):
                ports = [b.getName() for b in net.getBTerms()]
                if ports:
                    top_net = inst.findITerm(ports[0]).getNet()
                    top_name = top_net.getName() if top_net is not None else "unconnected"
                    parts.append(f"{inst.getName()}/{ports[0]} (net {top_name})")
                else:
                    parts.append(f"{inst.getName()}/{cell.getName()}/{pin} (net {net.getName()})")
            names[gate["polygon"]] = " | ".join(parts) if parts else f"{inst.getName()}/{cell.getName()}"
        elif master.getType() != "CORE":
            lx, ly = inst.getLocation()
            names[gate["polygon"]] = (f"{inst.getName()} ({master.getName()}) at "
                                      f"({(x - lx) / dbu:.1f}, {(y - ly) / dbu:.1f}) in the macro")
        else:
            parts = [f"{inst.getName()}/{pin} (net {net.getName()})" for pin, net in input_nets(inst)]
            names[gate["polygon"]] = " | ".join(parts) if parts else inst.getName()
    with open(arguments.out, "w") as handle:
        json.dump(names, handle, indent=1)
    print(f"antenna_names: {len(names)} of {len(gates)} gates named")
    if unnamed:
        sys.exit(f"antenna_names: {unnamed} gates lie in no cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
