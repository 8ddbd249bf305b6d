#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Give one lane of a hierarchical demod_top netlist a delayed copy of win_valid.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--lane", type=int, default=0)
parser.add_argument("--delay-ns", type=float, default=1.0)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# TOP MODULE
top = re.search(r"^module demod_top\(.*?^endmodule", text, re.M | re.S)
if not top:
    sys.exit(f"delay_lane_valid: no module demod_top in {args.netlist}")
body = top[0]

# LANE INSTANCE
instance = re.search(rf"^  \S+\s+u_lane{args.lane} \(\n.*?^  \);", body, re.M | re.S)
if not instance:
    sys.exit(f"delay_lane_valid: no instance u_lane{args.lane} in demod_top")
connections = re.findall(r"\.win_valid\((\w+)\)", instance[0])
if connections != ["win_valid"]:
    sys.exit(f"delay_lane_valid: u_lane{args.lane} connects win_valid to {connections}, expected the top's win_valid alone")
if not re.search(r"^  wire win_valid;$", body, re.M):
    sys.exit("delay_lane_valid: demod_top declares no wire win_valid")

# DELAYED COPY
copy = f"lane{args.lane}_win_valid"
lane = instance[0].replace(".win_valid(win_valid)", f".win_valid({copy})")
body = body.replace(instance[0], lane)
body = body.replace("  wire win_valid;\n",
                    f"  wire win_valid;\n  wire {copy};\n  assign #({args.delay_ns}) {copy} = win_valid;\n", 1)
text = "`timescale 1ns/1ps\n" + text.replace(top[0], body)

with open(args.output, "w") as output:
    output.write(text)
print(f"delay_lane_valid: u_lane{args.lane} takes win_valid through {copy}, {args.delay_ns} ns behind the top's")
