#!/usr/bin/env python3
"""Short excerpts of a run's sign-off and flow reports, for the run records."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = (("setup", "SS"), ("hold", "FF"))
MODES = ("func", "shift")
IR_DROP = re.compile(r"Worstcase IR drop: (\S+) V\nPercentage drop\s*: (\S+) %")


def paths(report):
    """Path blocks of an OpenSTA report, each with its group and slack."""
    blocks = re.split(r"\n(?=Startpoint: )", report.read_text())
    found = []
    for block in blocks:
        group = re.search(r"^Path Group: (\S+)", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if block.startswith("Startpoint: ") and group and slack:
            found.append((group.group(1), float(slack.group(1)), block.rstrip()))
    return found


def section(title):
    return [title, "=" * len(title), ""]


def read(path):
    return path.read_text() if path.is_file() else ""


def rail(net, drop):
    volts, percent = drop
    return f"{net}: worst {float(volts) * 1000:.1f} mV, {percent}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="a whole sign-off run's output folder")
    parser.add_argument("flow_logs", type=Path, help="the flow's log folder")
    parser.add_argument("--run", required=True, help="the run's name in runs/")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"Report excerpts of run {args.run}",
             "",
             "Written by scripts/report_excerpts.py from the sign-off run's timing and ir folders, the",
             "global route log and the final report; times in ns. Each path is the worst of its check,",
             "mode and corner.",
             ""]
    missing = []

    # worst paths
    for mode in MODES:
        for check, corner in CHECKS:
            report = args.signoff / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                missing.append(str(report))
                continue
            found = paths(report)
            if not found:
                missing.append(f"{report} (no path with a slack)")
                continue
            lines += section(f"{check}, mode {mode}, {corner}")
            for group in sorted({entry[0] for entry in found}):
                worst = min(entry[1] for entry in found if entry[0] == group)
                lines.append(f"worst slack of {group}: {worst:+.4f}")
            lines += ["", min(found, key=lambda entry: entry[1])[2], ""]

    # global route congestion
    log = args.flow_logs / "5_1_grt.log"
    match = re.search(r"\[INFO GRT-0096\] Final congestion report:\n(.*?\nTotal[^\n]*)", read(log), re.DOTALL)
    if match:
        lines += section("global route, first pass") + match.group(1).splitlines() + [""]
    else:
        missing.append(f"{log} (congestion report)")

    # sign-off IR drop
    rails = []
    for net in ("VDD", "VSS"):
        log = args.signoff / "ir" / f"{net}.log"
        match = IR_DROP.search(read(log))
        if match:
            rails.append(rail(net, match.groups()))
        else:
            missing.append(f"{log} (IR drop)")
    if rails:
        lines += section("static IR drop, sign-off") + rails + [""]

    # the flow's IR-drop estimate
    log = args.flow_logs / "6_report.log"
    drops = IR_DROP.findall(read(log))
    if len(drops) == 2:
        lines += section("flow IR-drop estimate, final report")
        lines += [rail(net, drop) for net, drop in zip(("VDD", "VSS"), drops)] + [""]
    else:
        missing.append(f"{log} (IR drop of VDD and VSS)")

    if missing:
        print("FAIL missing: " + "; ".join(missing))
        sys.exit(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
