#!/usr/bin/env python3
"""Puts the block's derated port timing into the arcs of a model from write_timing_model, which leaves derates out.

Setup and hold arcs serve one analysis each and take the block's own values. A clock-to-output arc serves
both, so the late values go into the main library and the early ones into a second library for min analysis
(read_liberty -min). Table arcs are shifted by the difference at the SDC's output load, to which the top
level adds the pin's own capacitance.
"""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path


class Unfit(Exception):
    pass


def read_ports(path):
    clocks = {}
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("clock", "port"):
            raise Unfit(f"unreadable line in {path}: '{line}'")
        kind, name, quantity, value = fields
        table = clocks if kind == "clock" else ports
        table.setdefault(name, {})[quantity] = None if value == "none" else float(value)
    return clocks, ports


def at_load(index, values, load):
    """Linear interpolation of a one-dimensional table, extrapolated at its ends."""
    position = min(max(bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def target(arc, pin, table, clocks, ports):
    """Return the value the arc must have at the port's budget, for the late and for the early library."""
    related, kind = arc
    edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}[table]
    port = ports.get(pin)
    if port is None:
        raise Unfit(f"no port timing for {pin}")

    def need(name):
        if port.get(name) is None:
            raise Unfit(f"{pin}: no {name} for its {kind} arc")
        return port[name]

    clock = clocks.get(related)
    if clock is None:
        raise Unfit(f"{pin}: no figures of clock {related}")
    if kind == "setup_rising":
        value = clock["period"] - clock["setup"] - need("delay_max") - need(f"slack_max_{edge}")
        return value, value
    if kind == "hold_rising":
        value = need("delay_min") - clock["hold"] - need(f"slack_min_{edge}")
        return value, value
    return need(f"arrival_max_{edge}"), need(f"arrival_min_{edge}")


def correct(model, clocks, ports):
    """Return the late and the early library text and the largest change in ps."""
    late, early = [], []
    pin = arc = table = None
    index = []
    capacitance = 0.0
    largest = 0.0
    for line in model.splitlines():
        late_line = early_line = line
        if match := re.match(r"\s*pin\(\"(.+)\"\)\s*\{", line):
            pin = match.group(1)
            arc = None
            capacitance = 0.0
        elif (match := re.match(r"\s*capacitance\s*:\s*([\d.]+);", line)) and pin:
            capacitance = float(match.group(1))
        elif re.match(r"\s*timing\(\)\s*\{", line):
            arc = None
        elif match := re.match(r"\s*related_pin\s*:\s*\"(.+)\";", line):
            arc = (match.group(1), None)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
            kind = match.group(1)
            if kind not in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                raise Unfit(f"{pin}: no rule for a {kind} arc")
            arc = (arc[0] if arc else None, kind)
        elif match := re.match(r"\s*(\w+)\((scalar|\w+)\)\s*\{", line):
            table = match.group(1)
            index = []
        elif match := re.match(r"\s*index_1\(\"(.*)\"\);", line):
            index = [float(value) for value in match.group(1).split(",")]
        elif (match := re.match(r"(\s*values\(\")(.*)(\"\);.*)", line)) and arc and \
                arc[1] in ("setup_rising", "hold_rising", "rising_edge") and table in \
                ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            values = [float(value) for value in match.group(2).split(",")]
            late_value, early_value = target(arc, pin, table, clocks, ports)
            if arc[1] == "rising_edge":
                load = ports.get(pin, {}).get("load")
                if load is None or len(index) != len(values) or len(index) < 2:
                    raise Unfit(f"{pin}: no output load or no load table for its {table} arc")
                present = at_load(index, values, load + capacitance)
            elif len(values) == 1:
                present = values[0]
            else:
                raise Unfit(f"{pin}: a {arc[1]} arc with a table")
            largest = max(largest, abs(late_value - present), abs(early_value - present))
            late_line = match.group(1) + ",".join(f"{value + late_value - present:.5f}" for value in values) + match.group(3)
            early_line = match.group(1) + ",".join(f"{value + early_value - present:.5f}" for value in values) + match.group(3)
        elif re.match(r"\s*\}", line) and table:
            table = None
        late.append(late_line)
        early.append(early_line)
    return "\n".join(late) + "\n", "\n".join(early) + "\n", largest


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", type=Path, required=True, help="library from write_timing_model")
    parser.add_argument("--ports", type=Path, required=True, help="port timing from handoff_timing.tcl")
    parser.add_argument("--late", type=Path, required=True)
    parser.add_argument("--early", type=Path, required=True)
    args = parser.parse_args()
    try:
        for path in (args.model, args.ports):
            if not path.is_file():
                raise Unfit(f"{path} missing")
        clocks, ports = read_ports(args.ports)
        model = args.model.read_text()
        name = re.match(r"library \((\w+)\)", model)
        if not name:
            raise Unfit(f"no library line in {args.model}")
        for clock, figures in clocks.items():
            if set(figures) != {"period", "setup", "hold"}:
                raise Unfit(f"clock {clock}: period or uncertainty missing in {args.ports}")
        late, early, largest = correct(model, clocks, ports)
    except Unfit as error:
        print(f"ERROR {error}")
        sys.exit(1)
    origin = 'comment : "Written by scripts/handoff_timing.tcl (write_timing_model) and scripts/handoff_liberty.py";'
    late = re.sub(r'comment\s*:\s*"";', origin, late, count=1)
    early = re.sub(r'comment\s*:\s*"";', origin, early, count=1)
    args.late.write_text(late)
    args.early.write_text(early.replace(f"library ({name.group(1)})", f"library ({name.group(1)}_min)", 1))
    print(f"{args.late.name} and {args.early.name} written, arcs moved by up to {largest:.1f} ps")


if __name__ == "__main__":
    main()
