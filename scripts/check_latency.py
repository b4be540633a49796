#!/usr/bin/env python3
"""Latency of biebrza_dms at stripe widths other than 512, held to (4 + P) line periods plus 56 cycles."""

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from functools import partial
from pathlib import Path

import check_common
from check_common import ROOT, run

CHECK = "check_latency"
fail = partial(check_common.fail, CHECK)

SLACK_CYCLES = 56
TOP = "rtl/biebrza_dms.sv"

TESTBENCH = """\
// Latency testbench written by scripts/check_latency.py
`timescale 1ns/1ps
module latency_tb;
  localparam integer CHAINS = @CHAINS@;
  localparam integer MAX_WORDS = @WORDS@;

  reg         pix_clk = 1'b0;
  reg         fab_clk = 1'b0;
  reg         pix_rst_n = 1'b0;
  reg         fab_rst_n = 1'b0;
  reg  [15:0] raw_tdata = 16'd0;
  reg  [1:0]  raw_tuser = 2'd0;
  reg         raw_tlast = 1'b0;
  reg         raw_tvalid = 1'b0;
  reg         rgb_tready = 1'b0;
  wire        raw_tready;
  wire [35:0] rgb_tdata;
  wire [1:0]  rgb_tuser;
  wire        rgb_tlast;
  wire        rgb_tvalid;
  wire [255:0] stat_out_data;
  wire [31:0] stat_out_side;
  wire [CHAINS-1:0] scan_pix_out;
  wire        scan_fab_out;

  biebrza_dms dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .raw_tdata     (raw_tdata),
    .raw_tuser     (raw_tuser),
    .raw_tlast     (raw_tlast),
    .raw_tvalid    (raw_tvalid),
    .raw_tready    (raw_tready),
    .rgb_tdata     (rgb_tdata),
    .rgb_tuser     (rgb_tuser),
    .rgb_tlast     (rgb_tlast),
    .rgb_tvalid    (rgb_tvalid),
    .rgb_tready    (rgb_tready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .stat_in_data  (256'd0),
    .stat_in_side  (32'd0),
    .stat_out_data (stat_out_data),
    .stat_out_side (stat_out_side),
    .scan_en       (1'b0),
    .scan_pix_in   ({CHAINS{1'b0}}),
    .scan_pix_out  (scan_pix_out),
    .scan_fab_in   (1'b0),
    .scan_fab_out  (scan_fab_out)
  );

  always #0.5 pix_clk = ~pix_clk;
  always #0.5 fab_clk = ~fab_clk;

  // Stimulus entries are {idle, tlast, tuser, tdata}; an idle entry holds raw_tvalid low for one cycle.
  reg [19:0]       source [0:MAX_WORDS-1];
  reg [8*512-1:0]  stimulus;
  integer          words;
  integer          pixels;
  integer          cycle_limit;
  integer          index;
  integer          cycle;
  integer          pixels_out;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("words=%d", words)
        || !$value$plusargs("pixels=%d", pixels) || !$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      $display("MISSING PLUSARGS");
      $finish;
    end
    $readmemh(stimulus, source, 0, words - 1);

    // both resets, then rgb_tready high for good
    repeat (4) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(negedge pix_clk);
    rgb_tready = 1'b1;

    // Each transfer is logged with the index of the rising edge that makes it.
    index = 0;
    pixels_out = 0;
    for (cycle = 0; cycle < cycle_limit && pixels_out < pixels; cycle = cycle + 1) begin
      raw_tvalid = index < words && !source[index][19];
      {raw_tlast, raw_tuser, raw_tdata} = index < words ? source[index][18:0] : 19'd0;
      #0.25;
      if (raw_tvalid && raw_tready) begin
        $display("IN %0d %b %b", cycle, raw_tuser, raw_tlast);
        index = index + 1;
      end else if (index < words && source[index][19]) begin
        index = index + 1;
      end
      if (rgb_tvalid && rgb_tready) begin
        $display("OUT %0d %b %b", cycle, rgb_tuser, rgb_tlast);
        if (!rgb_tuser[1]) pixels_out = pixels_out + 1;
      end
      @(negedge pix_clk);
    end
    if (pixels_out < pixels) $write("TIMEOUT");
    else $write("DONE");
    $display(" after %0d cycles, %0d of %0d words in, %0d of %0d pixels out", cycle, index, words, pixels_out,
             pixels);
    $finish;
  end
endmodule
"""


def parameter_default(text, name):
    match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", text)
    if not match:
        fail(f"no default for parameter {name} in {TOP}")
    return int(match.group(1))


def stimulus(width, rows, gap):
    """Return the raw entries of one frame and the number of configuration words among them.

    The frame is flat grey, because the latency follows the framing alone and a frame without edges
    simulates about three times faster. A word of select 4 (echo only) takes the last gap cycle
    after row 1, so its echo leaves among the pixels.
    """
    idle = 1 << 19
    config = 0b10 << 16
    entries = [config | 0 << 13 | width, config | 1 << 13 | rows]
    for row in range(rows):
        for column in range(width):
            start = 1 << 16 if (row, column) == (0, 0) else 0
            last = 1 << 18 if column == width - 1 else 0
            entries.append(last | start | 0x800)
        gap_entries = [idle] * gap
        if row == 1 and gap > 0:
            gap_entries[-1] = config | 4 << 13 | 0x0A5
        entries.extend(gap_entries)
    return entries, 3 if gap > 0 else 2


def parse(text):
    transfers = {"IN": [], "OUT": []}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in transfers:
            if not (fields[1].isdigit() and re.fullmatch(r"[01]{2}", fields[2]) and fields[3] in ("0", "1")):
                return None
            transfers[fields[0]].append((int(fields[1]), int(fields[2], 2), int(fields[3])))
    return transfers


def line_period(row_ends):
    return max((later - earlier for earlier, later in zip(row_ends, row_ends[1:])), default=0)


def judge(width, rows, configs, passes, transfers):
    """Return the figures of one run, or None if its stream cannot be matched, and its problems."""
    taken = [cycle for cycle, user, _ in transfers["IN"] if not user & 2]
    input_row_ends = [cycle for cycle, user, last in transfers["IN"] if not user & 2 and last]

    # Echoes are skipped, so the n-th pixel out is the n-th pixel in.
    pixels = [(cycle, user, last) for cycle, user, last in transfers["OUT"] if not user & 2]
    echoes = len(transfers["OUT"]) - len(pixels)
    expected = width * rows
    if len(taken) != expected or len(pixels) != expected:
        return None, [f"{len(taken)} pixels in and {len(pixels)} out, {expected} expected"]
    for position, (_, user, last) in enumerate(pixels):
        if user != (position == 0) or last != (position % width == width - 1):
            return None, [f"pixel {position} (row {position // width}, column {position % width}) "
                          f"left with tuser {user:02b} and tlast {last}"]

    latencies = [left - entered for entered, (left, _, _) in zip(taken, pixels)]
    worst = max(range(expected), key=latencies.__getitem__)
    figures = {
        "latency": latencies[worst],
        "row": worst // width,
        "column": worst % width,
        "line_out": line_period([cycle for cycle, _, last in pixels if last]),
        "line_in": line_period(input_row_ends),
    }
    figures["bound"] = (4 + passes) * figures["line_out"] + SLACK_CYCLES

    problems = []
    if figures["latency"] > figures["bound"]:
        problems.append("latency over the bound")
    if figures["line_out"] > figures["line_in"]:
        problems.append("the output falls behind the input")
    if echoes != configs:
        problems.append(f"{echoes} echoes for {configs} configuration words")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/latency")
    parser.add_argument("--widths", type=int, nargs="+", default=[64, 200])
    parser.add_argument("--gap", type=int, default=16, help="idle cycles after each input row")
    parser.add_argument("--rows", type=int, help="frame height (default 4 + P + 4, four rows past the window depth)")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    args = parser.parse_args()
    args.out = args.out.absolute()
    for width in args.widths:
        if width % 2 or not 32 <= width <= 512:
            parser.error(f"width {width} is not an even value from 32 to 512")
    if args.gap < 0:
        parser.error("the gap cannot be negative")

    check_common.check_tools(CHECK)
    source, files = check_common.copy_rtl(CHECK, args.out, args.patch)

    top = (source / TOP).read_text()
    passes = parameter_default(top, "CLEANUP_PASSES")
    chains = parameter_default(top, "SCAN_PIX_CHAINS")
    rows = args.rows or 4 + passes + 4
    if not 8 <= rows <= 8191:
        parser.error(f"frame height {rows} is not from 8 to 8191")

    # stimulus
    runs = {}
    for width in args.widths:
        entries, configs = stimulus(width, rows, args.gap)
        hex_file = args.out / f"width_{width}.hex"
        hex_file.write_text("".join(f"{entry:05x}\n" for entry in entries))
        cycle_limit = (rows + 2 * (4 + passes)) * (width + args.gap) + 1000
        plusargs = [f"+stimulus={hex_file}", f"+words={len(entries)}", f"+pixels={width * rows}",
                    f"+cycle_limit={cycle_limit}"]
        runs[width] = (plusargs, args.out / f"width_{width}.log", configs, len(entries))

    # elaboration, and one compile for every width
    started = time.time()
    check_common.elaborate(CHECK, source, files, args.out)
    words = max(entry_count for *_, entry_count in runs.values())
    bench = TESTBENCH.replace("@CHAINS@", str(chains)).replace("@WORDS@", str(words))
    simulation = check_common.compile_testbench(CHECK, args.out, "latency", bench)

    # one frame for each width
    def simulate(width):
        plusargs, log, *_ = runs[width]
        return run(["vvp", "-n", str(simulation), *plusargs], log, 600)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = dict(zip(runs, pool.map(simulate, runs)))

    print(f"P = {passes}, one frame of {rows} rows for each width, {args.gap}-cycle gap after each row, "
          f"rgb_tready high")
    failures = 0
    for width, (_, log, configs, _) in runs.items():
        text = log.read_text()
        transfers = parse(text)
        if codes[width] != 0 or not re.search(r"^DONE ", text, re.MULTILINE):
            problem = "the simulation did not finish"
        elif transfers is None:
            problem = "unreadable transfer lines"
        else:
            figures, problems = judge(width, rows, configs, passes, transfers)
            problem = "; ".join(problems) if figures is None else None
        if problem:
            print(f"FAIL width {width}: {problem} (see {log})")
            failures += 1
            continue

        verdict = "FAIL" if problems else "PASS"
        relation = ">" if figures["latency"] > figures["bound"] else "<="
        print(f"{verdict} width {width}: latency {figures['latency']} cycles (row {figures['row']}, column "
              f"{figures['column']}) {relation} bound {figures['bound']} = (4 + {passes}) x {figures['line_out']} "
              f"+ {SLACK_CYCLES}, line period {figures['line_out']} cycles out and {figures['line_in']} in"
              + "".join(f"; {problem}" for problem in problems))
        failures += verdict == "FAIL"

    print(f"Run time {time.time() - started:.0f} s")
    if failures:
        print("check_latency: FAIL")
        sys.exit(1)
    print("check_latency: PASS")


if __name__ == "__main__":
    main()
