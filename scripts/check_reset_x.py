#!/usr/bin/env python3
"""Four-state reset check of biebrza_dms: no control output is X or Z after both resets from an all-X start."""

import argparse
import re
import sys
import time
from functools import partial
from pathlib import Path

import check_common
from check_common import ROOT, run

CHECK = "check_reset_x"
fail = partial(check_common.fail, CHECK)

# control outputs and the clock they are sampled on
MONITORED = [
    ("raw_tready", "pix"),
    ("rgb_tvalid", "pix"),
    ("rgb_tuser", "pix"),
    ("rgb_tlast", "pix"),
    ("scan_pix_out", "pix"),
    ("stat_out_data", "fab"),
    ("stat_out_side", "fab"),
    ("scan_fab_out", "fab"),
]

TESTBENCH = """\
// Reset testbench written by scripts/check_reset_x.py
`timescale 1ns/1ps
module reset_x_tb;
  localparam integer CHAINS = @CHAINS@;
  localparam integer CHECK_CYCLES = @CYCLES@;
  localparam integer SIGNALS = @SIGNALS@;

  reg                pix_clk = 1'b0;
  reg                fab_clk = 1'b0;
  reg                pix_rst_n = 1'b0;
  reg                fab_rst_n = 1'b0;
  reg                rgb_tready = 1'b0;
  reg  [255:0]       stat_in_data = {8{32'h5a3c_96e1}};
  reg  [31:0]        stat_in_side = 32'hc3a5_0f69;
  wire               raw_tready;
  wire [35:0]        rgb_tdata;
  wire [1:0]         rgb_tuser;
  wire               rgb_tlast;
  wire               rgb_tvalid;
  wire [255:0]       stat_out_data;
  wire [31:0]        stat_out_side;
  wire [CHAINS-1:0]  scan_pix_out;
  wire               scan_fab_out;

  biebrza_dms dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .raw_tdata     (16'd0),
    .raw_tuser     (2'd0),
    .raw_tlast     (1'b0),
    .raw_tvalid    (1'b0),
    .raw_tready    (raw_tready),
    .rgb_tdata     (rgb_tdata),
    .rgb_tuser     (rgb_tuser),
    .rgb_tlast     (rgb_tlast),
    .rgb_tvalid    (rgb_tvalid),
    .rgb_tready    (rgb_tready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .stat_in_data  (stat_in_data),
    .stat_in_side  (stat_in_side),
    .stat_out_data (stat_out_data),
    .stat_out_side (stat_out_side),
    .scan_en       (1'b0),
    .scan_pix_in   ({CHAINS{1'b0}}),
    .scan_pix_out  (scan_pix_out),
    .scan_fab_in   (1'b0),
    .scan_fab_out  (scan_fab_out)
  );

  // Both clocks at 1 ns, the fabric clock 0.2 ns behind
  always #0.5 pix_clk = ~pix_clk;
  initial begin
    #0.2;
    forever #0.5 fab_clk = ~fab_clk;
  end

  integer reset_cycles;
  integer unknown_cycles [0:SIGNALS-1];
  integer first_unknown [0:SIGNALS-1];
  integer unknown_bits [0:SIGNALS-1];
  integer pix_cycle;
  integer fab_cycle;
  integer i;
  reg     pix_done = 1'b0;
  reg     fab_done = 1'b0;

  task sample(input integer index, input integer cycle, input [287:0] value, input integer width);
    integer bit_index;
    integer unknown;
    begin
      unknown = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      unknown_bits[index] = unknown;
      if (unknown > 0) begin
        unknown_cycles[index] = unknown_cycles[index] + 1;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 1;
    end
    for (i = 0; i < SIGNALS; i = i + 1) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
      unknown_bits[i] = 0;
    end
    #0.1;
    $display("START rgb_tvalid=%b raw_tready=%b stat_out_side[0]=%b", rgb_tvalid, raw_tready, stat_out_side[0]);
  end

  // Pixel reset, then rgb_tready low for CHECK_CYCLES and high for CHECK_CYCLES more
  initial begin
    #0.1;
    repeat (reset_cycles) @(posedge pix_clk);
    #0.25 pix_rst_n = 1'b1;
    @(posedge pix_clk);
    for (pix_cycle = 0; pix_cycle < 2 * CHECK_CYCLES; pix_cycle = pix_cycle + 1) begin
      @(negedge pix_clk);
@PIX_SAMPLES@
      if (pix_cycle == CHECK_CYCLES - 1) begin
        rgb_tready = 1'b1;
      end
    end
    pix_done = 1'b1;
  end

  // Fabric reset
  initial begin
    #0.1;
    repeat (reset_cycles) @(posedge fab_clk);
    #0.25 fab_rst_n = 1'b1;
    @(posedge fab_clk);
    for (fab_cycle = 0; fab_cycle < 2 * CHECK_CYCLES; fab_cycle = fab_cycle + 1) begin
      @(negedge fab_clk);
@FAB_SAMPLES@
      stat_in_data = {stat_in_data[254:0], stat_in_data[255] ^ stat_in_data[200]};
      stat_in_side = {stat_in_side[30:0], stat_in_side[31] ^ stat_in_side[21]};
    end
    fab_done = 1'b1;
  end

  initial begin
    wait (pix_done && fab_done);
    for (i = 0; i < SIGNALS; i = i + 1) begin
      $display("RESULT %0d %0d %0d %0d", i, unknown_cycles[i], first_unknown[i], unknown_bits[i]);
    end
    $display("DONE");
    $finish;
  end

  initial begin
    #100000;
    $display("TIMEOUT");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/reset_x")
    parser.add_argument("--cycles", type=int, default=64, help="cycles checked with rgb_tready low, then high")
    parser.add_argument("--reset-cycles", type=int, nargs="+", default=[1, 16])
    args = parser.parse_args()

    check_common.check_tools(CHECK)
    source, files = check_common.copy_rtl(CHECK, args.out, args.patch)

    started = time.time()
    check_common.elaborate(CHECK, source, files, args.out)

    netlist = (args.out / "rtl_elaborated.v").read_text()
    match = re.search(r"output\s+\[(\d+):0\]\s+scan_pix_out\s*;", netlist)
    if not match:
        fail("scan_pix_out not found in the elaborated RTL")
    chains = int(match.group(1)) + 1

    # testbench
    widths = {"raw_tready": 1, "rgb_tvalid": 1, "rgb_tuser": 2, "rgb_tlast": 1, "scan_pix_out": chains,
              "stat_out_data": 256, "stat_out_side": 32, "scan_fab_out": 1}
    samples = {"pix": [], "fab": []}
    for index, (signal, domain) in enumerate(MONITORED):
        samples[domain].append(f"      sample({index}, {domain}_cycle, {signal}, {widths[signal]});")
    bench = (TESTBENCH.replace("@CHAINS@", str(chains)).replace("@CYCLES@", str(args.cycles))
             .replace("@SIGNALS@", str(len(MONITORED)))
             .replace("@PIX_SAMPLES@", "\n".join(samples["pix"]))
             .replace("@FAB_SAMPLES@", "\n".join(samples["fab"])))
    simulation = check_common.compile_testbench(CHECK, args.out, "reset_x", bench)

    # one run for each reset length
    failures = []
    for reset_cycles in args.reset_cycles:
        log = args.out / f"reset_{reset_cycles}.log"
        code = run(["vvp", "-n", str(simulation), f"+reset_cycles={reset_cycles}"], log, 900)
        text = log.read_text()
        if code is None or "TIMEOUT" in text or "DONE" not in text:
            fail(f"simulation with a {reset_cycles}-cycle reset did not finish (see {log})")
        start = re.search(r"START rgb_tvalid=(\S+) raw_tready=(\S+) stat_out_side\[0\]=(\S+)", text)
        if not start or not all(value in ("x", "z") for value in start.groups()):
            fail(f"the simulation did not start from X (see {log}): {start.group(0) if start else 'no START line'}")
        results = {}
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 5 and fields[0] == "RESULT":
                results[int(fields[1])] = tuple(int(field) for field in fields[2:])
        if len(results) != len(MONITORED):
            fail(f"simulation with a {reset_cycles}-cycle reset reported {len(results)} of {len(MONITORED)} outputs")

        print(f"\nResets {reset_cycles} cycle(s) low from an all-X start, then {args.cycles} cycles with "
              f"rgb_tready low and {args.cycles} with it high")
        print(f"  {'output':<16}{'clock':<8}{'unknown cycles':>16}{'first':>8}{'X bits at end':>15}")
        for index, (signal, domain) in enumerate(MONITORED):
            cycles, first, bits = results[index]
            print(f"  {signal:<16}{domain + '_clk':<8}{cycles:>16}{first if first >= 0 else '-':>8}{bits:>15}")
            if cycles > 0:
                failures.append(f"{signal} is unknown in {cycles} of {2 * args.cycles} cycles after a "
                                f"{reset_cycles}-cycle reset, from cycle {first} after release")

    print("\nChecked: the RTL as Yosys elaborates it, with the project's SRAM models and a latch model of")
    print("  the clock gate, from an all-X start; the outputs above at every falling edge after release.")
    print("Not checked: rgb_tdata (data), inputs at X, each reset alone, traffic after the reset,")
    print("  the gate-level netlist.")
    print(f"Run time {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("check_reset_x: FAIL")
        sys.exit(1)
    print("check_reset_x: PASS")


if __name__ == "__main__":
    main()
