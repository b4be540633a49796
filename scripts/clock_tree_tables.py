#!/usr/bin/env python3
"""Tables of the pix_clk tree from clock_tree_dump.tcl: skew, gated and free branches, gates, port registers.

Arrivals are in ps. "mid" is the midpoint of the early and late arrival, which sign-off's mean and
port-register window use; the project check's skew is the latest late arrival less the earliest early one.
"""
import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    for row in rows:
        for key in ("buffers_above", "buffers_below"):
            row[key] = int(row[key])
        for key in ("x", "y", "early", "late"):
            if row[key] == "":
                sys.exit(f"{path}: no {key} arrival or place for {row['name']}")
            row[key] = float(row[key])
        row["mid"] = (row["early"] + row["late"]) / 2
        row["levels"] = row["buffers_above"] + row["buffers_below"] + (row["gate"] != "-")
    return rows


def summary(members, key="mid"):
    values = [row[key] for row in members]
    return min(values), statistics.mean(values), max(values)


parser = argparse.ArgumentParser()
parser.add_argument("tsv")
parser.add_argument("--label", default="")
parser.add_argument("--gates", action="store_true", help="list every gate")
parser.add_argument("--window", type=float, default=50.0)
args = parser.parse_args()

rows = read(args.tsv)
flops = [row for row in rows if row["kind"] == "flop"]
gates = {row["name"]: row for row in rows if row["kind"] == "gate"}
srams = [row for row in rows if row["kind"] == "sram"]
buffers = [row for row in rows if row["kind"] == "buffer"]
if not flops or not gates:
    sys.exit(f"{args.tsv}: no flops or no clock gates")

early = min(flops, key=lambda row: row["early"])
late = max(flops, key=lambda row: row["late"])
low, mean, high = summary(flops)
print(f"== {args.label or args.tsv}")
print(f"flops {len(flops)}, clock gates {len(gates)}, SRAMs {len(srams)}, tree buffers {len(buffers)}")
print(f"check skew (late max - early min) {late['late'] - early['early']:.1f} ps: {early['early']:.1f} to {late['late']:.1f}; "
      f"earliest {early['name']}, latest {late['name']}")
print(f"mid arrivals {low:.1f} to {high:.1f} ps, skew {high - low:.1f}, mean {mean:.1f}")

print("\nbranch   flops  levels:flops (buffers and gate)              mid min  mid mean  mid max  spread")
for label, members in (("free", [r for r in flops if r["gate"] == "-"]), ("gated", [r for r in flops if r["gate"] != "-"])):
    levels = defaultdict(int)
    for row in members:
        levels[row["levels"]] += 1
    text = " ".join(f"{k}:{v}" for k, v in sorted(levels.items()))
    a, b, c = summary(members)
    print(f"{label:6s} {len(members):6d}  {text:42s} {a:8.1f} {b:9.1f} {c:8.1f} {c - a:7.1f}")

by_gate = defaultdict(list)
for row in flops:
    if row["gate"] != "-":
        by_gate[row["gate"]].append(row)
table = []
for name, gate in gates.items():
    members = by_gate.get(name, [])
    if not members:
        continue
    cx = statistics.mean(r["x"] for r in members)
    cy = statistics.mean(r["y"] for r in members)
    box = (max(r["x"] for r in members) - min(r["x"] for r in members)) + (max(r["y"] for r in members) - min(r["y"] for r in members))
    below = sorted({r["buffers_below"] for r in members})
    a, b, c = summary(members)
    table.append(dict(name=name, flops=len(members), above=gate["buffers_above"], at=gate["mid"], low=a, mean=b, high=c,
                      offset=abs(gate["x"] - cx) + abs(gate["y"] - cy), box=box, below=f"{below[0]}-{below[-1]}"))
table.sort(key=lambda item: item["mean"])
means = [item["mean"] for item in table]
print(f"\nclock gates: arrival at CLK {min(i['at'] for i in table):.1f} to {max(i['at'] for i in table):.1f} ps, "
      f"mean arrival of their flops {min(means):.1f} to {max(means):.1f}, widest spread under one gate "
      f"{max(i['high'] - i['low'] for i in table):.1f}")
offsets = [item["offset"] for item in table]
print(f"gate to the centroid of its flops (x+y, um): median {statistics.median(offsets):.1f}, max {max(offsets):.1f}, "
      f"{sum(o > 20 for o in offsets)} over 20 um")
if args.gates:
    print("\ngate                                                  flops above  at_CLK  flop_min flop_mean flop_max spread below  off_um  box_um")
    for i in table:
        print(f"{i['name'][:52]:52s} {i['flops']:6d} {i['above']:5d} {i['at']:7.1f} {i['low']:9.1f} {i['mean']:9.1f} {i['high']:8.1f} "
              f"{i['high'] - i['low']:6.1f} {i['below']:>5s} {i['offset']:7.1f} {i['box']:7.1f}")

ports = [r for r in flops if r["port"] != "-"]
if not ports:
    sys.exit("no port registers found")
over = [r for r in ports if abs(r["mid"] - mean) > args.window]
worst = max(ports, key=lambda r: abs(r["mid"] - mean))
print(f"\nport registers {len(ports)} (from inputs {sum(r['port'] in ('in', 'both') for r in ports)}, "
      f"to outputs {sum(r['port'] in ('out', 'both') for r in ports)}): {len(over)} more than {args.window:.0f} ps from the mean "
      f"{mean:.1f}, worst {worst['mid'] - mean:+.1f} ps ({worst['name']})")
groups = defaultdict(list)
for row in ports:
    groups[row["gate"]].append(row)
print("  branch (clock gate)                                   ports levels  from_mean_min from_mean_max  outside")
for gate, members in sorted(groups.items(), key=lambda item: -len(item[1])):
    levels = sorted({r["levels"] for r in members})
    a, _, c = summary(members)
    outside = sum(abs(r["mid"] - mean) > args.window for r in members)
    print(f"  {('free' if gate == '-' else gate)[:52]:52s} {len(members):5d} {levels[0]:2d}-{levels[-1]:<3d} {a - mean:+13.1f} {c - mean:+13.1f} {outside:8d}")

for row in srams:
    print(f"SRAM {row['name'][:52]:52s} clock {row['mid']:.1f} ps")
