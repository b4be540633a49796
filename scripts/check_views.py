#!/usr/bin/env python3
"""Hand-off views of biebrza_dms: abstract pins against the netlist and floorplan, Liberty port timing against the block."""

import argparse
import os
import re
import shutil
import sys
from fnmatch import fnmatchcase
from pathlib import Path

import check_common
from check_common import run

CHECK = "check_views"

# port edges of the floorplan (flow/pins.tcl), first match wins
EDGES = [("pix_*", "west"), ("raw_*", "west"), ("rgb_*", "east"), ("fab_*", "south"), ("stat_in_*", "south"),
         ("stat_out_*", "north"), ("scan_*", "north")]


def expected_edge(port):
    return next((edge for pattern, edge in EDGES if fnmatchcase(port, pattern)), None)


def netlist_ports(path):
    """Return {bit: direction} from the module header of biebrza_dms in a flat netlist."""
    text = path.read_text()
    module = re.search(r"^module biebrza_dms\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        check_common.fail(CHECK, f"no module biebrza_dms in {path}")
    names = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                module.group(2), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if not names or set(names) != declared:
        check_common.fail(CHECK, f"the header of biebrza_dms in {path} lists {len(names)} ports and "
                                 f"declares {len(declared)}")
    return ports


def abstract_pins(path):
    """Return the outline and {pin: (direction, [(layer, x0, y0, x1, y1)])} of the signal pins of biebrza_dms."""
    text = path.read_text()
    macro = re.search(r"^MACRO biebrza_dms\b(.*?)^END biebrza_dms\b", text, re.S | re.M)
    size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        check_common.fail(CHECK, f"no MACRO biebrza_dms with a SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer and len(words) == 5:
                shapes.append((layer, *map(float, words[1:])))
            elif words[:1] == ["RECT"]:
                check_common.fail(CHECK, f"pin {name} in {path}: unreadable line '{line.strip()}'")
        pins[name] = (direction.group(1).lower() if direction else None, shapes)
    return float(size.group(1)), float(size.group(2)), pins


def edges_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = {"west": x0 == 0, "east": abs(x1 - width) < 1e-4, "south": y0 == 0, "north": abs(y1 - height) < 1e-4}
    return [edge for edge, touches in touching.items() if touches]


def check_pins(lef, verilog):
    ports = netlist_ports(verilog)
    width, height, pins = abstract_pins(lef)
    print(f"Abstract {lef.name}: {width} x {height} um, {len(pins)} signal pins; netlist {verilog.name}: "
          f"{len(ports)} ports")
    failures = []
    for port in sorted(set(ports) - set(pins)):
        failures.append(f"port {port}: in the netlist, not in the abstract")
    for pin in sorted(set(pins) - set(ports)):
        failures.append(f"pin {pin}: in the abstract, not in the netlist")
    for port in sorted(set(ports) & set(pins)):
        direction, shapes = pins[port]
        edge = expected_edge(port)
        if direction != ports[port]:
            failures.append(f"port {port}: {direction} in the abstract, {ports[port]} in the netlist")
        if not shapes:
            failures.append(f"port {port}: no shape in the abstract")
        for shape in shapes:
            found = edges_of(shape, width, height)
            if found != [edge]:
                where = f"on the {' and '.join(found)} edge" if found else "off every edge"
                failures.append(f"port {port}: {where}, expected the {edge} edge")
    return failures


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[0].split() != ["port", "setup_ps", "hold_ps"]:
        check_common.fail(CHECK, f"no port slack table in {path}")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or not all(re.fullmatch(r"none|-?\d+\.\d+", field) for field in fields[1:]):
            check_common.fail(CHECK, f"unreadable line in {path}: '{line}'")
        rows[fields[0]] = [None if field == "none" else float(field) for field in fields[1:]]
    return rows


def wrapper(ports):
    """Verilog of a top module that holds the model alone, with the block's ports."""
    buses = {}
    for bit, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        buses.setdefault(name, [direction, []])[1].append(index)
    declarations = []
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:0] " if indices != [None] else ""
        declarations.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in buses)
    return (f"module biebrza_dms_wrapper ({', '.join(buses)});\n" + "\n".join(declarations) +
            f"\n  biebrza_dms u_block (\n{connections}\n  );\nendmodule\n")


def check_timing(args):
    block = read_table(args.block_slacks)
    verilog_file = args.out / "wrapper.v"
    verilog_file.write_text(wrapper(netlist_ports(args.verilog)))
    table = args.out / "model.slacks"
    table.unlink(missing_ok=True)
    log = args.out / "model.log"
    environment = {"VIEWS_ROLE": "model", "VIEWS_LIBS": " ".join(map(str, args.libs)), "VIEWS_MODEL": str(args.liberty),
                   "VIEWS_MODEL_MIN": str(args.liberty_min),
                   "VIEWS_LEFS": f"{args.tech_lef} {args.lef}",
                   "VIEWS_WRAPPER": str(verilog_file), "VIEWS_SDC": str(args.port_sdc), "VIEWS_TABLE": str(table)}
    os.environ.update(environment)
    code = run(["openroad", "-no_init", "-exit", "-threads", "1", str(Path(__file__).with_suffix(".tcl"))], log, 600)
    if code != 0:
        check_common.fail(CHECK, f"the model session failed (see {log})")
    model = read_table(table)
    print(f"Port slacks: block {args.block_slacks.name}, model {args.liberty.name} under {args.port_sdc.name}, "
          f"tolerance {args.tolerance:g} ps")

    failures = []
    worst = []
    for port in sorted(set(block) | set(model)):
        if port not in block or port not in model:
            failures.append(f"{port}: timed on the {'block' if port in block else 'model'} alone")
            continue
        for kind, on_block, on_model in zip(("setup", "hold"), block[port], model[port]):
            if (on_block is None) != (on_model is None):
                failures.append(f"{port}: {kind} slack {on_block} ps on the block and {on_model} ps on the model")
            elif on_block is not None:
                difference = on_model - on_block
                worst.append((abs(difference), port, kind, on_block, on_model))
                if abs(difference) > args.tolerance:
                    failures.append(f"{port}: {kind} slack {on_model:.2f} ps on the model, {on_block:.2f} ps on the "
                                    f"block, {difference:+.2f} ps apart")
    if not worst:
        failures.append("no port is timed on both sides")
    print(f"  {'port':<22} {'kind':<6} {'block (ps)':>11} {'model (ps)':>11}")
    for _, port, kind, on_block, on_model in sorted(worst, reverse=True)[:5]:
        print(f"  {port:<22} {kind:<6} {on_block:11.2f} {on_model:11.2f}")
    print(f"{len(worst)} port slacks compared")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--verilog", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True, help="model at the slow corner")
    parser.add_argument("--liberty-min", type=Path, required=True, help="its early library, for min analysis")
    parser.add_argument("--port-sdc", type=Path, required=True, help="the model's constraints on the block's ports")
    parser.add_argument("--block-slacks", type=Path, required=True, help="port slacks of the block at the same corner")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="cell libraries for the port drivers")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest slack difference in ps")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        check_common.fail(CHECK, "tool openroad not found")
    for path in (args.lef, args.tech_lef, args.verilog, args.liberty, args.liberty_min, args.port_sdc, *args.libs):
        if not path.is_file():
            check_common.fail(CHECK, f"{path} missing")
    args.out.mkdir(parents=True, exist_ok=True)

    failures = check_pins(args.lef, args.verilog) + check_timing(args)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{CHECK}: FAIL")
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
