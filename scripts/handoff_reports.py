#!/usr/bin/env python3
"""Latency and fanout reports of the hand-off, written from the logs of check_latency.py, check_fanout.tcl and the timing views."""

import argparse
import re
import sys
from pathlib import Path

LATENCY_LINE = re.compile(r"^(PASS|FAIL) width (\d+): latency (\d+) cycles \(row (\d+), column (\d+)\) (<=|>) bound (\d+) "
                          r"= \(4 \+ (\d+)\) x (\d+) \+ (\d+), line period (\d+) cycles out and (\d+) in(.*)$")
FANOUT_ROW = re.compile(r"^\s+(\d+)\s+(\d+)\s+(\S+) \((\S+)\)$")


class Unreadable(Exception):
    pass


def verdict_of(text, check):
    found = re.findall(rf"^{check}: (PASS|FAIL)$", text, re.M)
    if len(found) != 1:
        raise Unreadable(f"no verdict line '{check}: PASS' or '{check}: FAIL'")
    return found[0]


def latency_section(log, passes):
    text = log.read_text()
    verdict = verdict_of(text, "check_latency")
    setup = re.search(r"^P = (\d+), one frame of (\d+) rows for each width, (\d+)-cycle gap after each row", text, re.M)
    if not setup:
        raise Unreadable(f"no run settings in {log}")
    simulated = int(setup.group(1))
    rows = []
    for line in text.splitlines():
        if line.startswith(("PASS width", "FAIL width")):
            match = LATENCY_LINE.match(line)
            if not match:
                raise Unreadable(f"unreadable line in {log}: '{line}'")
            rows.append(match.groups())
    if not rows:
        raise Unreadable(f"no width in {log}")
    problems = [] if verdict == "PASS" else ["latency over the bound or a broken stream"]
    if passes is not None and passes != simulated:
        problems.append(f"the RTL was simulated with P = {simulated} and the layout built with P = {passes}")
    lines = [
        "## Pixel latency",
        "",
        f"Latency is counted in pix_clk cycles from the transfer of a pixel on the raw input to the transfer of the "
        f"same pixel on the RGB output, for the worst pixel of one frame. The block runs P = {simulated} cleanup "
        f"pass{'' if simulated == 1 else 'es'}, and the bound is (4 + P) output line periods plus 56 cycles.",
        "",
        "| stripe width | latency (cycles) | worst pixel (row, column) | line period (cycles) | bound (cycles) | verdict |",
        "| ---: | ---: | :---: | ---: | ---: | :---: |",
    ]
    for (result, width, latency, row, column, _, bound, _, line_out, _, _, _, remark) in rows:
        lines.append(f"| {width} | {latency} | {row}, {column} | {line_out} | {bound} | {result}{remark} |")
    lines += ["", f"Each width is one simulated frame of {setup.group(2)} rows with a {setup.group(3)}-cycle gap after "
              f"each input row and rgb_tready held high (scripts/check_latency.py on the RTL)."]
    return lines, problems


def clock_section(files):
    lines = [
        "## Clock insertion delay at the port registers",
        "",
        "Delays run from an ideal edge at the block's clock port to the clock pins of the flops that capture from "
        "or launch to the raw, RGB and statistics ports. Clocks are propagated through the extracted parasitics "
        "with the block's derates, and the top level adds the delay of its own clock driver. The mean is taken over "
        "each flop's midpoint between early and late arrival.",
        "",
        "| clock | corner | flops | mean (ps) | earliest (ps) | latest (ps) | earliest flop | latest flop |",
        "| --- | --- | ---: | ---: | ---: | ---: | --- | --- |",
    ]
    for corner, path in files:
        text = path.read_text().splitlines() if path.is_file() else []
        if not text or text[0].split()[:2] != ["clock", "registers"]:
            raise Unreadable(f"no arrival table in {path}")
        clocks = set()
        for line in text[1:]:
            fields = line.split()
            if len(fields) != 7 or not all(re.fullmatch(r"-?\d+(\.\d+)?", field) for field in fields[1:5]):
                raise Unreadable(f"unreadable line in {path}: '{line}'")
            clock, flops, mean, earliest, latest, first, last = fields
            clocks.add(clock)
            lines.append(f"| {clock} | {corner} | {flops} | {mean} | {earliest} | {latest} | {first} | {last} |")
        if clocks != {"pix_clk", "fab_clk"}:
            raise Unreadable(f"{path} holds {' and '.join(sorted(clocks)) or 'no clock'}, not pix_clk and fab_clk")
    return lines


def fanout_report(log, limit, odb):
    text = log.read_text()
    verdict = verdict_of(text, "check_fanout")
    rows = [FANOUT_ROW.match(line).groups() for line in text.splitlines() if FANOUT_ROW.match(line)]
    counted = re.search(r"^Counted: (\d+) registers, (\d+) connected outputs \((\d+) unconnected\)\.$", text, re.M)
    skipped = re.search(r"^Not checked: clock nets, so (\d+) register outputs", text, re.M)
    summary = re.search(r"^(PASS|FAIL) (.*)$", text, re.M)
    if not rows or not counted or not skipped or not summary:
        raise Unreadable(f"the fanout log {log} lacks its table, counts or verdict")
    lines = [
        "# Register fanout of biebrza_dms",
        "",
        f"Leaf loads were counted on every register output of {odb}, the routed netlist with its register copies "
        f"and repair buffers in place, through buffers and inverters. Every pin that is not a buffer or inverter "
        f"input counts as a leaf, and so do SRAM pins and output ports. The limit is {limit} leaf loads.",
        "",
        "| rank | leaf loads | buffers and inverters | register output | cell |",
        "| ---: | ---: | ---: | --- | --- |",
    ]
    for rank, (loads, repeaters, output, master) in enumerate(rows, 1):
        lines.append(f"| {rank} | {loads} | {repeaters} | {output.replace(chr(92), '')} | {master} |")
    lines += [
        "",
        f"{counted.group(1)} registers with {counted.group(2)} connected outputs were counted. The {skipped.group(1)} "
        f"register outputs that drive a clock net or clock pin are left out.",
        "",
        f"Result: {summary.group(1)}, {summary.group(2)}.",
    ]
    return lines, [] if verdict == "PASS" else [summary.group(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency-log", type=Path, required=True)
    parser.add_argument("--clocks", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--fanout-log", type=Path, required=True)
    parser.add_argument("--fanout-limit", type=int, default=32)
    parser.add_argument("--odb", required=True, help="database named in the reports")
    parser.add_argument("--passes", type=int, help="cleanup passes the layout was built with, if not the RTL default")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    problems = []
    try:
        for path in (args.latency_log, args.fanout_log):
            if not path.is_file():
                raise Unreadable(f"{path} missing")
        latency, latency_problems = latency_section(args.latency_log, args.passes)
        clocks = clock_section([(corner, Path(path)) for corner, path in args.clocks])
        fanout, fanout_problems = fanout_report(args.fanout_log, args.fanout_limit, args.odb)
    except Unreadable as error:
        print(f"FAIL {error}")
        sys.exit(1)
    problems = latency_problems + fanout_problems

    args.out.mkdir(parents=True, exist_ok=True)
    header = ["# Latency and clock insertion delay of biebrza_dms", "", f"Layout: {args.odb}", ""]
    (args.out / "latency.md").write_text("\n".join(header + latency + [""] + clocks) + "\n")
    (args.out / "fanout.md").write_text("\n".join(fanout) + "\n")
    print(f"Reports written: {args.out / 'latency.md'}, {args.out / 'fanout.md'}")
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
