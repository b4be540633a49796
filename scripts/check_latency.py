#!/usr/bin/env python3
"""Latency of biebrza_dms against (4 + P) line periods plus 56 cycles, its spread over the rows of a steady frame,
the cycles that a frame's end takes, and the delay that a pause of the source adds."""

import argparse
import re
import shutil
import sys
import time
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from functools import partial
from pathlib import Path

import check_common
from check_common import ROOT, run

CHECK = "check_latency"
fail = partial(check_common.fail, CHECK)

SLACK_CYCLES = 56
TOP = "rtl/biebrza_dms.sv"

# frames of the row check and of the frame-end figures
PACING_WIDTH = 512
PACING_ROWS = 16
FRAME_END_WIDTHS = (32, 512)
FRAME_END_ROWS = 16
FRAME_END_GAP = 16

# frames of the pause cases: a whole frame, and frames cut short by an early start in row 4 or in row 1, the pause
# ahead of the row cut short, each case run with the pause and without it as the reference
PAUSE_CYCLES = 1000
PAUSE_WIDTH = 32
PAUSE_GAP = 16
PAUSE_ROWS = 10
CUT_ROWS = 40
CUT_COLUMNS_TAKEN = 10
NEXT_ROWS = 8
Cut = namedtuple("Cut", "rows idle")
CUTS = {"cut_row_4": Cut(4, 0), "cut_row_1": Cut(1, 4)}

Frame = namedtuple("Frame", "passes width rows gap echo")
Pause = namedtuple("Pause", "passes case cycles")

IDLE = 1 << 19
CONFIG = 0b10 << 16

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
  integer          outputs;
  integer          cycle_limit;
  integer          index;
  integer          cycle;
  integer          pixels_in;
  integer          pixels_out;
  reg              ready;
  reg              reopened;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("words=%d", words)
        || !$value$plusargs("pixels=%d", pixels) || !$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      $display("MISSING PLUSARGS");
      $finish;
    end
    $readmemh(stimulus, source, 0, words - 1);
    if (!$value$plusargs("outputs=%d", outputs)) outputs = pixels;

    // both resets, then rgb_tready high for good
    repeat (4) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(negedge pix_clk);
    rgb_tready = 1'b1;

    // Each transfer and each change of raw_tready is logged with the index of the rising edge that
    // sees it. The run goes on until every pixel has left and the port is open again after the last
    // one in. A frame cut short by an early start leaves more pixels than it took.
    index = 0;
    pixels_in = 0;
    pixels_out = 0;
    ready = 1'b0;
    reopened = 1'b0;
    for (cycle = 0; cycle < cycle_limit && !(pixels_out == outputs && reopened); cycle = cycle + 1) begin
      raw_tvalid = index < words && !source[index][19];
      {raw_tlast, raw_tuser, raw_tdata} = index < words ? source[index][18:0] : 19'd0;
      #0.25;
      if (raw_tready !== ready) begin
        $display("READY %0d %b", cycle, raw_tready);
        ready = raw_tready;
      end
      if (pixels_in == pixels && raw_tready) reopened = 1'b1;
      if (raw_tvalid && raw_tready) begin
        $display("IN %0d %b %b", cycle, raw_tuser, raw_tlast);
        if (!raw_tuser[1]) pixels_in = pixels_in + 1;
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
    if (pixels_out < outputs || !reopened) $write("TIMEOUT");
    else $write("DONE");
    $display(" after %0d cycles, %0d of %0d words in, %0d of %0d pixels out", cycle, index, words, pixels_out,
             outputs);
    $finish;
  end
endmodule
"""


def parameter_default(text, name):
    match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", text)
    if not match:
        fail(f"no default for parameter {name} in {TOP}")
    return int(match.group(1))


def set_passes(source, passes):
    top = source / TOP
    text, count = re.subn(r"(parameter\s+int\s+CLEANUP_PASSES\s*=\s*)\d+", rf"\g<1>{passes}", top.read_text())
    if count != 1:
        fail(f"no default for parameter CLEANUP_PASSES in {TOP}")
    top.write_text(text)


def stimulus(frame):
    """Return the raw entries of one frame and the number of configuration words among them.

    The frame is flat grey, because the latency follows the framing alone and a frame without edges
    simulates about three times faster. With echo set, a word of select 4 (echo only) takes the last
    gap cycle after row 1, so its echo leaves among the pixels.
    """
    idle = 1 << 19
    config = 0b10 << 16
    entries = [config | 0 << 13 | frame.width, config | 1 << 13 | frame.rows]
    inside = frame.echo and frame.gap > 0
    for row in range(frame.rows):
        for column in range(frame.width):
            start = 1 << 16 if (row, column) == (0, 0) else 0
            last = 1 << 18 if column == frame.width - 1 else 0
            entries.append(last | start | 0x800)
        gap_entries = [idle] * frame.gap
        if row == 1 and inside:
            gap_entries[-1] = config | 4 << 13 | 0x0A5
        entries.extend(gap_entries)
    return entries, 3 if inside else 2


def row_entries(width, gap, first=False):
    entries = [(1 << 18 if column == width - 1 else 0) | (1 << 16 if first and column == 0 else 0) | 0x800
               for column in range(width)]
    return entries + [IDLE] * gap


def pause_stimulus(case):
    """Return the raw entries of a pause case, its configuration words, and its pixels in and out."""
    entries = [CONFIG | 0 << 13 | PAUSE_WIDTH]
    if case.case == "last_row":
        entries.append(CONFIG | 1 << 13 | PAUSE_ROWS)
        for pause in (0, case.cycles):
            for row in range(PAUSE_ROWS):
                if row == PAUSE_ROWS - 1:
                    entries.extend([IDLE] * pause)
                entries.extend(row_entries(PAUSE_WIDTH, PAUSE_GAP, row == 0))
        pixels = 2 * PAUSE_WIDTH * PAUSE_ROWS
        return entries, 2, pixels, pixels

    # early start: whole rows, the pause, the first pixels of the next row, a few idle cycles, and the new frame
    cut = CUTS[case.case]
    entries.append(CONFIG | 1 << 13 | CUT_ROWS)
    for row in range(cut.rows):
        entries.extend(row_entries(PAUSE_WIDTH, PAUSE_GAP, row == 0))
    entries.extend([IDLE] * case.cycles)
    entries.extend(row_entries(PAUSE_WIDTH, 0)[:CUT_COLUMNS_TAKEN])
    entries.extend([IDLE] * cut.idle)
    entries.append(CONFIG | 1 << 13 | NEXT_ROWS)
    for row in range(NEXT_ROWS):
        entries.extend(row_entries(PAUSE_WIDTH, PAUSE_GAP, row == 0))
    pixels = (cut.rows + NEXT_ROWS) * PAUSE_WIDTH + CUT_COLUMNS_TAKEN
    return entries, 3, pixels, (CUT_ROWS + NEXT_ROWS) * PAUSE_WIDTH


def parse(text):
    transfers = {"IN": [], "OUT": [], "READY": []}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("IN", "OUT"):
            if not (fields[1].isdigit() and re.fullmatch(r"[01]{2}", fields[2]) and fields[3] in ("0", "1")):
                return None
            transfers[fields[0]].append((int(fields[1]), int(fields[2], 2), int(fields[3])))
        elif fields[:1] == ["READY"]:
            if len(fields) != 3 or not fields[1].isdigit() or fields[2] not in ("0", "1"):
                return None
            transfers["READY"].append((int(fields[1]), int(fields[2])))
    return transfers


def line_period(row_ends):
    return max((later - earlier for earlier, later in zip(row_ends, row_ends[1:])), default=0)


def reopen_after(changes, last_in):
    """Return the cycles from the pixel taken at last_in to the first later edge that sees raw_tready high."""
    reopen = None
    for cycle, value in changes:
        if cycle <= last_in + 1:
            reopen = last_in + 1 if value else None
        elif value and reopen is None:
            reopen = cycle
    return None if reopen is None else reopen - last_in


def judge(frame, configs, transfers):
    """Return the figures of one run, or None if its stream cannot be matched, and its problems."""
    width, rows = frame.width, frame.rows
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
        "rows": [latencies[row * width:(row + 1) * width] for row in range(rows)],
    }
    figures["bound"] = (4 + frame.passes) * figures["line_out"] + SLACK_CYCLES

    # Frame end: the port opens again at the first edge after the last pixel that sees raw_tready high.
    last_in = taken[-1]
    figures["reopen"] = reopen_after(transfers["READY"], last_in)
    figures["drain"] = pixels[-1][0] - last_in

    problems = []
    if figures["latency"] > figures["bound"]:
        problems.append("latency over the bound")
    if figures["line_out"] > figures["line_in"]:
        problems.append("the output falls behind the input")
    if echoes != configs:
        problems.append(f"{echoes} echoes for {configs} configuration words")
    if figures["reopen"] is None:
        problems.append("raw_tready stays low after the last pixel")
    return figures, problems


def judge_rows(figures):
    """Return the row check's line and whether every pixel but (0, 0) has the same latency.

    Pixel (0, 0) is left out, because raw_tready is low for two edges after the frame start and
    pixel (0, 1) enters three cycles behind it, yet leaves one cycle behind it.
    """
    reference = figures["rows"][0][1]
    compared = [figures["rows"][0][1:]] + figures["rows"][1:]
    uneven = [(row, min(latencies), max(latencies)) for row, latencies in enumerate(compared)
              if set(latencies) != {reference}]
    start = f"pixel (0, 0) at {figures['rows'][0][0]}"
    if not uneven:
        return f"every pixel but (0, 0) leaves {reference} cycles after it entered, {start}", True
    listed = ", ".join(f"row {row} at {low}" if low == high else f"row {row} at {low} to {high}"
                       for row, low, high in uneven)
    return f"pixels not at the {reference} cycles of pixel (0, 1): {listed}", False


def pause_stream(case, configs, transfers):
    """Return the cycles of the pixels in and out and of the raw_tready changes, or a problem with the stream."""
    taken = [cycle for cycle, user, _ in transfers["IN"] if not user & 2]
    pixels = [(cycle, user, last) for cycle, user, last in transfers["OUT"] if not user & 2]
    echoes = len(transfers["OUT"]) - len(pixels)
    _, _, pixels_in, pixels_out = pause_stimulus(case)
    frame_rows = [PAUSE_ROWS, PAUSE_ROWS] if case.case == "last_row" else [CUT_ROWS, NEXT_ROWS]
    starts = {sum(frame_rows[:index]) * PAUSE_WIDTH for index in range(len(frame_rows))}
    if len(taken) != pixels_in or len(pixels) != pixels_out:
        return None, f"{len(taken)} pixels in and {len(pixels)} out, {pixels_in} and {pixels_out} expected"
    for position, (_, user, last) in enumerate(pixels):
        if user != (position in starts) or last != (position % PAUSE_WIDTH == PAUSE_WIDTH - 1):
            return None, f"pixel {position} of the output left with tuser {user:02b} and tlast {last}"
    if echoes != configs:
        return None, f"{echoes} echoes for {configs} configuration words"
    return (taken, [cycle for cycle, _, _ in pixels], transfers["READY"]), None


def judge_last_row(case, taken, left, changes):
    """Return the line for a frame whose last row follows the pause, and whether it passes.

    Each pixel is compared with the same pixel of the steady frame before it. A row taken before
    the pause may leave exactly the pause later, the last row and the reopening of the port not at all.
    """
    size = PAUSE_WIDTH * PAUSE_ROWS
    delays = [(left[size + index] - taken[size + index]) - (left[index] - taken[index]) for index in range(size)]
    rows = [delays[row * PAUSE_WIDTH:(row + 1) * PAUSE_WIDTH] for row in range(PAUSE_ROWS)]
    listed = " ".join(str(row[0]) if len(set(row)) == 1 else f"{min(row)}..{max(row)}" for row in rows)
    steady = reopen_after(changes, taken[size - 1])
    paused = reopen_after(changes, taken[-1])

    problems = []
    early_rows = [row for row, row_delays in enumerate(rows[:-1]) if not set(row_delays) <= {0, case.cycles}]
    if early_rows:
        problems.append(f"rows {', '.join(map(str, early_rows))} taken before the pause leave neither on time nor "
                        f"{case.cycles} cycles late")
    if set(rows[-1]) != {0}:
        problems.append(f"row {PAUSE_ROWS - 1} leaves late")
    if paused is None or paused != steady:
        problems.append(f"raw_tready high again {paused} cycles after the last pixel, {steady} in the steady frame")
    body = f"row delays against the steady frame {listed}"
    if not problems:
        body += f"; raw_tready high again {paused} cycles after the last pixel in both frames"
    return body + "".join(f"; {problem}" for problem in problems), not problems


def judge_cut(case, reference, paused):
    """Return the line for a frame cut short after a pause and the frame started early, and whether it passes.

    Each pixel is compared with the same pixel of the reference run, which has no pause. A pixel taken before
    the pause may leave up to the pause later; the pixels taken after it, those of the row cut short and
    those of the new frame, leave as in the reference.
    """
    cut = CUTS[case.case]
    before = cut.rows * PAUSE_WIDTH
    first = before + CUT_COLUMNS_TAKEN
    (taken, left, _), (reference_taken, reference_left, _) = paused, reference
    start = CUT_ROWS * PAUSE_WIDTH
    outputs = list(range(first)) + list(range(start, start + NEXT_ROWS * PAUSE_WIDTH))
    latencies = [left[out] - entered for entered, out in zip(taken, outputs)]
    expected = [reference_left[out] - entered for entered, out in zip(reference_taken, outputs)]
    delays = [latency - steady for latency, steady in zip(latencies, expected)]
    rows = "row 0" if cut.rows == 1 else f"rows 0 to {cut.rows - 1}"
    spread = f"{min(delays[:before])}" if len(set(delays[:before])) == 1 else \
        f"{min(delays[:before])} to {max(delays[:before])}"
    verb = "leaves" if cut.rows == 1 else "leave"
    body = (f"{rows} {verb} {spread} cycles later than without the pause; pixel (0, 0) of the new frame leaves "
            f"{latencies[first]} cycles after it entered, {expected[first]} without the pause")
    problems = []
    if not all(0 <= delay <= case.cycles for delay in delays[:before]):
        problems.append(f"{rows}, taken before the pause, not within {case.cycles} cycles of the reference")
    late = sum(delay != 0 for delay in delays[before:])
    if late:
        problems.append(f"{late} of {len(delays) - before} pixels taken after the pause not as without it")
    else:
        body += "; the pixels taken after the pause as without it"
    return body + "".join(f"; {problem}" for problem in problems), not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/latency")
    parser.add_argument("--widths", type=int, nargs="*", default=[64, 200],
                        help="widths of the bound check, at the RTL's own P")
    parser.add_argument("--gap", type=int, default=16, help="idle cycles after each input row of the bound check")
    parser.add_argument("--rows", type=int,
                        help="frame height of the bound check (default 4 + P + 4, four rows past the window depth)")
    parser.add_argument("--pacing", type=int, nargs="*", default=[], metavar="P",
                        help=f"cleanup passes for the row check, one {PACING_WIDTH} x {PACING_ROWS} frame for each "
                             f"gap, in which every row must leave the same number of cycles after it entered")
    parser.add_argument("--pacing-gaps", type=int, nargs="+", default=[16, 40], metavar="GAP",
                        help="idle cycles after each input row of the row check")
    parser.add_argument("--pacing-width", type=int, default=PACING_WIDTH, help="frame width of the row check")
    parser.add_argument("--frame-end", type=int, nargs="*", default=[], metavar="P",
                        help=f"cleanup passes for the frame-end figures, at widths "
                             f"{' and '.join(map(str, FRAME_END_WIDTHS))}")
    parser.add_argument("--pause", type=int, nargs="*", default=[], metavar="P",
                        help="cleanup passes for the pause cases, a pause ahead of a frame's last row, and ahead of "
                             "row 4 or row 1 of a frame that an early start cuts short in that row")
    parser.add_argument("--pause-cycles", type=int, default=PAUSE_CYCLES, help="idle cycles of the pause")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    args = parser.parse_args()
    args.out = args.out.absolute()
    for width in args.widths:
        if width % 2 or not 32 <= width <= 512:
            parser.error(f"width {width} is not an even value from 32 to 512")
    if args.gap < 0:
        parser.error("the gap cannot be negative")
    for passes in args.pacing + args.frame_end + args.pause:
        if not 1 <= passes <= 3:
            parser.error(f"{passes} cleanup passes, not 1 to 3")
    if args.pacing_width % 2 or not 32 <= args.pacing_width <= 512:
        parser.error(f"width {args.pacing_width} is not an even value from 32 to 512")
    for passes in args.pacing:
        for gap in args.pacing_gaps:
            if gap < 4 + passes + 2:
                parser.error(f"a {gap}-cycle gap is below 4 + P + 2 at P = {passes}")
    if args.pause_cycles < 1:
        parser.error("the pause must last at least one cycle")
    if not (args.widths or args.pacing or args.frame_end or args.pause):
        parser.error("nothing to simulate")

    check_common.check_tools(CHECK)
    source, files = check_common.copy_rtl(CHECK, args.out, args.patch)

    top = (source / TOP).read_text()
    default_passes = parameter_default(top, "CLEANUP_PASSES")
    chains = parameter_default(top, "SCAN_PIX_CHAINS")
    rows = args.rows or 4 + default_passes + 4
    if not 8 <= rows <= 8191:
        parser.error(f"frame height {rows} is not from 8 to 8191")

    # frames, one simulation each even where two parts share one
    bound_frames = [Frame(default_passes, width, rows, args.gap, True) for width in args.widths]
    pacing_frames = [Frame(passes, args.pacing_width, PACING_ROWS, gap, False)
                     for passes in args.pacing for gap in args.pacing_gaps]
    end_frames = [Frame(passes, width, FRAME_END_ROWS, FRAME_END_GAP, False)
                  for passes in args.frame_end for width in FRAME_END_WIDTHS]
    frames = sorted(set(bound_frames + pacing_frames + end_frames),
                    key=lambda frame: -(frame.rows + 4 + frame.passes) * (frame.width + frame.gap))
    pause_cases = [Pause(passes, "last_row", args.pause_cycles) for passes in args.pause]
    pause_cases += [Pause(passes, cut, cycles) for passes in args.pause for cut in CUTS
                    for cycles in (0, args.pause_cycles)]

    # stimulus
    runs = {}
    for frame in frames:
        entries, configs = stimulus(frame)
        name = f"passes_{frame.passes}_width_{frame.width}_rows_{frame.rows}_gap_{frame.gap}"
        name += "_echo" if frame.echo else ""
        hex_file = args.out / f"{name}.hex"
        hex_file.write_text("".join(f"{entry:05x}\n" for entry in entries))
        cycle_limit = (frame.rows + 2 * (4 + frame.passes)) * (frame.width + frame.gap) + 1000
        plusargs = [f"+stimulus={hex_file}", f"+words={len(entries)}", f"+pixels={frame.width * frame.rows}",
                    f"+cycle_limit={cycle_limit}"]
        runs[frame] = (plusargs, args.out / f"{name}.log", configs, len(entries))

    # The limit lets every row wait for the pause, so the old line period still finishes.
    for case in pause_cases:
        entries, configs, pixels_in, pixels_out = pause_stimulus(case)
        name = f"passes_{case.passes}_{case.case}_pause_{case.cycles}"
        hex_file = args.out / f"{name}.hex"
        hex_file.write_text("".join(f"{entry:05x}\n" for entry in entries))
        period = PAUSE_WIDTH + PAUSE_GAP + case.cycles
        cycle_limit = (pixels_out // PAUSE_WIDTH + 4 * (4 + case.passes)) * period + 1000
        plusargs = [f"+stimulus={hex_file}", f"+words={len(entries)}", f"+pixels={pixels_in}",
                    f"+outputs={pixels_out}", f"+cycle_limit={cycle_limit}"]
        runs[case] = (plusargs, args.out / f"{name}.log", configs, len(entries))

    # One copy of the RTL for each P, elaborated and compiled once for all its frames
    started = time.time()
    words = max(entry_count for *_, entry_count in runs.values())
    bench = TESTBENCH.replace("@CHAINS@", str(chains)).replace("@WORDS@", str(words))

    def build(passes):
        folder = args.out / f"passes_{passes}"
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source, folder / "src")
        set_passes(folder / "src", passes)
        check_common.elaborate(CHECK, folder / "src", files, folder)
        return check_common.compile_testbench(CHECK, folder, "latency", bench)

    def simulate(key):
        plusargs, log, *_ = runs[key]
        return run(["vvp", "-n", str(simulations[key.passes]), *plusargs], log, 900)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        builds = sorted({key.passes for key in runs})
        simulations = dict(zip(builds, pool.map(build, builds)))
        codes = dict(zip(frames + pause_cases, pool.map(simulate, frames + pause_cases)))

    # figures of every frame
    results = {}
    failures = 0
    for key, (_, log, configs, _) in runs.items():
        text = log.read_text()
        transfers = parse(text)
        if codes[key] != 0 or not re.search(r"^DONE ", text, re.MULTILINE):
            results[key] = (None, [f"the simulation did not finish (see {log})"])
        elif transfers is None:
            results[key] = (None, [f"unreadable transfer lines (see {log})"])
        elif isinstance(key, Pause):
            stream, problem = pause_stream(key, configs, transfers)
            results[key] = (stream, [f"{problem} (see {log})"] if problem else [])
        else:
            figures, problems = judge(key, configs, transfers)
            if figures is None:
                problems = [f"{problems[0]} (see {log})"]
            results[key] = (figures, problems)

    # bound
    if bound_frames:
        print(f"P = {default_passes}, one frame of {rows} rows for each width, {args.gap}-cycle gap after each row, "
              f"rgb_tready high")
    for frame in bound_frames:
        figures, problems = results[frame]
        if figures is None:
            print(f"FAIL width {frame.width}: {problems[0]}")
            failures += 1
            continue
        verdict = "FAIL" if problems else "PASS"
        relation = ">" if figures["latency"] > figures["bound"] else "<="
        print(f"{verdict} width {frame.width}: latency {figures['latency']} cycles (row {figures['row']}, column "
              f"{figures['column']}) {relation} bound {figures['bound']} = (4 + {frame.passes}) x "
              f"{figures['line_out']} + {SLACK_CYCLES}, line period {figures['line_out']} cycles out and "
              f"{figures['line_in']} in" + "".join(f"; {problem}" for problem in problems))
        failures += verdict == "FAIL"

    # equal rows
    if pacing_frames:
        print(f"Row check, one frame of {args.pacing_width} x {PACING_ROWS} for each P and gap, no configuration word "
              f"inside the frame, rgb_tready high")
    for frame in pacing_frames:
        figures, problems = results[frame]
        label = f"P = {frame.passes}, gap {frame.gap}"
        if figures is None:
            print(f"FAIL {label}: {problems[0]}")
            failures += 1
            continue
        body, even = judge_rows(figures)
        verdict = "PASS" if even and not problems else "FAIL"
        print(f"{verdict} {label}: {body}" + "".join(f"; {problem}" for problem in problems))
        failures += verdict == "FAIL"

    # frame end, figures only, from frames that pass the stream checks
    if end_frames:
        print(f"Frame end, one frame of {FRAME_END_ROWS} rows for each P and width, {FRAME_END_GAP}-cycle gap, "
              f"no configuration word inside the frame, rgb_tready high, cycles from the edge that takes the last "
              f"pixel")
    for frame in end_frames:
        figures, problems = results[frame]
        label = f"P = {frame.passes}, width {frame.width}, line period {frame.width + frame.gap}"
        if figures is None or figures["reopen"] is None:
            print(f"FAIL {label}: {'; '.join(problems)}")
            failures += 1
            continue
        print(("FAIL " if problems else "") + f"{label}: raw_tready high again after {figures['reopen']}, last "
              f"pixel out after {figures['drain']}" + "".join(f"; {problem}" for problem in problems))
        failures += bool(problems)

    # pause of the source
    if pause_cases:
        print(f"Pause cases, {PAUSE_WIDTH}-pixel rows with a {PAUSE_GAP}-cycle gap, a {args.pause_cycles}-cycle pause, "
              f"rgb_tready high")
    for passes in args.pause:
        case = Pause(passes, "last_row", args.pause_cycles)
        label = f"P = {passes}, pause before the last row"
        stream, problems = results[case]
        if stream is None:
            body, passed = problems[0], False
        else:
            body, passed = judge_last_row(case, *stream)
        print(f"{'PASS' if passed else 'FAIL'} {label}: {body}")
        failures += not passed

        for cut, (cut_rows, _) in CUTS.items():
            label = f"P = {passes}, pause before row {cut_rows} of a frame cut short in row {cut_rows}"
            case = Pause(passes, cut, args.pause_cycles)
            (reference, reference_problems), (paused, paused_problems) = (
                results[case._replace(cycles=cycles)] for cycles in (0, args.pause_cycles))
            if reference is None or paused is None:
                body, passed = (reference_problems + paused_problems)[0], False
            else:
                body, passed = judge_cut(case, reference, paused)
            print(f"{'PASS' if passed else 'FAIL'} {label}: {body}")
            failures += not passed

    print(f"Run time {time.time() - started:.0f} s")
    if failures:
        print("check_latency: FAIL")
        sys.exit(1)
    print("check_latency: PASS")


if __name__ == "__main__":
    main()
