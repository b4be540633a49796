#!/usr/bin/env python3
"""Scan shift simulation of biebrza_dms through every chain of a stitched database."""

import argparse
import os
import random
import re
import shutil
import sys
import time
from functools import partial
from pathlib import Path

import check_common
from check_common import ICG_MODEL, ROOT, SRAM_MODELS, run

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "RVT", "SLVT")
PERIOD_NS = 10
EXTRA_BITS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
REPEATER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


fail = partial(check_common.fail, "check_scan_shift")


class Netlist:
    """Flat structural Verilog as OpenROAD writes it: ports, assigns and cell instances."""

    def __init__(self, text):
        self.text = text
        self.ports = {}        # name -> (direction, width or None)
        self.instances = {}    # name -> (cell, {pin: [nets]}, start, end)
        self.aliases = {}
        self.assigns = []
        tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        position = 0
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            self._statement(tokens[position:end], tokens[position][1],
                            tokens[end][1] + 1 if end < len(tokens) else len(text))
            position = end + 1

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def _statement(self, tokens, start, end):
        words = [token for token, _ in tokens]
        if not words:
            return
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                return
        head = words[0]
        if head == "module":
            return
        if head in ("input", "output", "inout"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                width = int(rest[1]) - int(rest[3]) + 1
                rest = rest[5:]
            for word in rest:
                if word != ",":
                    self.ports[self.name(word)] = (head, width)
            return
        if head in ("wire", "supply0", "supply1"):
            return
        if head == "assign":
            self._alias(self.name(words[1]), self.name(words[3]))
            self.assigns.append((start, end))
            return
        if len(words) >= 3 and words[2] == "(":
            pins = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                depth = 0
                nets = []
                index += 2
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    elif word not in ("{", "}", ","):
                        nets.append(self.name(word))
                    index += 1
                pins[pin] = nets
                if index < len(words) and words[index] == ",":
                    index += 1
            self.instances[self.name(words[1])] = (head, pins, start, end)

    def _alias(self, left, right):
        self.aliases.setdefault(left, set()).add(right)
        self.aliases.setdefault(right, set()).add(left)

    def resolve(self):
        """Net of every name, with assigned names merged into one net."""
        self.net_of = {}
        for name in self.aliases:
            if name in self.net_of:
                continue
            group = [name]
            self.net_of[name] = name
            while group:
                for other in self.aliases[group.pop()]:
                    if other not in self.net_of:
                        self.net_of[other] = name
                        group.append(other)
        self.loads = {}
        for instance, (cell, pins, _, _) in self.instances.items():
            if SCAN_FLOP.match(cell) and len(pins.get("SI", [])) == 1:
                self.loads.setdefault(self.net(pins["SI"][0]), []).append(("SI", instance))
            elif REPEATER.match(cell) and len(pins.get("A", [])) == 1:
                self.loads.setdefault(self.net(pins["A"][0]), []).append(("A", instance))
        # Functional outputs can hang on a chain net, so only scan outputs end a chain.
        for name in self.scan_outputs():
            self.loads.setdefault(self.net(name), []).append(("port", name))

    def net(self, name):
        return self.net_of.get(name, name)

    def scan_outputs(self):
        bits = []
        for port, (direction, width) in self.ports.items():
            if direction == "output" and port.startswith("scan_"):
                bits += [port if bit is None else f"{port}[{bit}]" for bit in (range(width) if width else [None])]
        return bits

    def write(self, path, keep):
        """The netlist with only the given instances."""
        first = min(start for _, _, start, _ in self.instances.values())
        parts = [self.text[:first]]
        parts += [self.text[start:end] + "\n" for name, (_, _, start, end) in self.instances.items() if name in keep]
        parts += [self.text[start:end] + "\n" for start, end in self.assigns]
        parts.append("endmodule\n")
        path.write_text("".join(parts))

    def scan_loads(self, net):
        """Scan inputs and output ports behind a net, through buffers and inverters, with the inversions."""
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inversions = pending.pop()
            for kind, target in self.loads.get(current, []):
                if kind != "A":
                    found.append((kind, target, inversions))
                    continue
                cell, pins, _, _ = self.instances[target]
                output = pins.get("Y", [])
                if len(output) == 1 and self.net(output[0]) not in seen:
                    seen.add(self.net(output[0]))
                    pending.append((self.net(output[0]), inversions + bool(INVERTER.match(cell))))
        return found


def trace(netlist, scan_in, scan_out):
    """Follow a chain from its input port; return (flops, inversions, problem or None)."""
    flops = []
    inversions = 0
    net = netlist.net(scan_in)
    visited = set()
    while True:
        loads = netlist.scan_loads(net)
        if len(loads) != 1:
            return flops, inversions, f"{len(loads)} scan loads on net {net} after {len(flops)} flops"
        kind, target, path_inversions = loads[0]
        inversions += path_inversions
        if kind == "port":
            if target != scan_out:
                return flops, inversions, f"reaches {target} after {len(flops)} flops"
            return flops, inversions, None
        if target in visited:
            return flops, inversions, f"loops at {target}"
        visited.add(target)
        flops.append(target)
        inversions += 1
        output = netlist.instances[target][1].get("QN", [])
        if len(output) != 1:
            return flops, inversions, f"{target} has no QN net after {len(flops)} flops"
        net = netlist.net(output[0])


def cut_chain(netlist, flops):
    """Reconnect the SI pin of a flop in the middle of a chain to the QN net two flops upstream."""
    victim = flops[len(flops) // 2]
    upstream = flops[len(flops) // 2 - 2]
    _, _, start, end = netlist.instances[victim]
    statement = netlist.text[start:end]
    source = netlist.instances[upstream][1]["QN"][0]
    escaped = f"\\{source} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", source) else source
    patched, count = re.subn(r"\.SI\((.*?)\)\s*([,)])", lambda match: f".SI({escaped}){match.group(2)}",
                             statement, count=1, flags=re.S)
    if count != 1:
        fail(f"could not reconnect the SI pin of {victim}")
    return netlist.text[:start] + patched + netlist.text[end:], victim, upstream


def output_pins(sources):
    """Output pins of every module in the model files."""
    outputs = {}
    for source in sources:
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", source.read_text(), re.M | re.S):
            outputs[match.group(1)] = set(re.findall(
                r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
    return outputs


def shift_cone(netlist, outputs):
    """Instances that can reach a chain while scan_en is high: the fan-in of every scan flop's SI, SE
    and CLK, every clock gate's CLK and SE, and the scan outputs. Flop D pins and clock gate enables
    are not followed, since the scan flop and the clock gate ignore them in shift."""
    def inputs(cell, pins, everything):
        if SCAN_FLOP.match(cell):
            followed = ("SI", "SE", "CLK")
        elif cell.startswith("ICG"):
            followed = ("CLK", "SE")
        elif everything:
            followed = [pin for pin in pins if pin not in outputs.get(cell, ())]
        else:
            followed = ()
        return [netlist.net(net) for pin in followed for net in pins.get(pin, [])]

    drivers = {}
    pending = [netlist.net(name) for name in netlist.scan_outputs()]
    for instance, (cell, pins, _, _) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers[netlist.net(net)] = instance
        pending += inputs(cell, pins, False)
    keep = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = drivers.get(net)
        if instance is None or instance in keep:
            continue
        keep.add(instance)
        cell, pins, _, _ = netlist.instances[instance]
        pending += inputs(cell, pins, True)
    return keep


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="stitched database (.odb)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--cut", metavar="SCAN_INPUT", help="bad input: cut the chain from this scan input")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()
    started = time.time()

    for tool in ("openroad", "yosys", *(("iverilog", "vvp") if args.simulator == "icarus" else ("verilator",))):
        if shutil.which(tool) is None:
            fail(f"tool {tool} not found")
    if not args.database.is_file():
        fail(f"database {args.database} missing")
    if not ICG_MODEL.is_file() or not SRAM_MODELS:
        fail("clock gate or SRAM models missing")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    liberty_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {flavor} in {liberty_dir}")
            libraries.append(found[0])
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # netlist and cell models
    script = args.out / "write_netlist.tcl"
    script.write_text(f"read_db {args.database.resolve()}\nwrite_verilog {args.out / 'netlist.v'}\n")
    if run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], args.out / "write_netlist.log",
           args.timeout) != 0 or not (args.out / "netlist.v").is_file():
        fail(f"openroad could not write the netlist (see {args.out / 'write_netlist.log'})")
    # read_liberty skips the clock gate, whose latch is a statetable, so the project's model stands in.
    cells = args.out / "cells.ys"
    cells.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
                     + f"write_verilog -noattr {args.out / 'cells.v'}\n")
    if run(["yosys", "-q", "-l", str(args.out / "cells.log"), str(cells)], args.out / "cells.out",
           args.timeout) != 0:
        fail(f"Yosys could not write the cell models (see {args.out / 'cells.log'})")
    print(f"Netlist and cell models written in {time.time() - started:.0f} s")

    netlist = Netlist((args.out / "netlist.v").read_text())
    netlist.resolve()
    chains = []
    if "scan_pix_in" in netlist.ports:
        width = netlist.ports["scan_pix_in"][1]
        chains += [(f"scan_pix_in[{k}]", f"scan_pix_out[{k}]") for k in range(width)]
    if "scan_fab_in" in netlist.ports:
        chains.append(("scan_fab_in", "scan_fab_out"))
    if not chains:
        fail("the netlist has no scan input ports")

    # bad input: one SI pin reconnected, then everything below runs on the cut netlist
    if args.cut:
        if args.cut not in dict(chains):
            fail(f"no scan input {args.cut}")
        flops, _, problem = trace(netlist, args.cut, dict(chains)[args.cut])
        if problem or len(flops) < 4:
            fail(f"chain from {args.cut} cannot be cut: {problem or 'too short'}")
        text, victim, upstream = cut_chain(netlist, flops)
        (args.out / "netlist.v").write_text(text)
        print(f"Cut: SI of {victim} reconnected to the QN net of {upstream}")
        netlist = Netlist(text)
        netlist.resolve()

    # chains, traced from each scan input
    traced = {}
    on_chain = set()
    for scan_in, scan_out in chains:
        flops, inversions, problem = trace(netlist, scan_in, scan_out)
        traced[scan_in] = (len(flops), inversions, problem)
        on_chain.update(flops)
    scan_flops = {name for name, (cell, *_rest) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    other_flops = [name for name, (cell, *_rest) in netlist.instances.items()
                   if re.match(r"^(DFF|DHL|DLL|ASYNC)", cell)]

    # cells without a model must be physical-only, with nothing connected
    models = set(re.findall(r"^module\s+(\S+?)\s*\(", (args.out / "cells.v").read_text(), re.M))
    models.add("ICGx1_ASAP7_75t_R")
    models.update(model.stem for model in SRAM_MODELS)
    stubs = {}
    for name, (cell, pins, _, _) in netlist.instances.items():
        if cell in models:
            continue
        if any(pins.values()):
            fail(f"no simulation model for {cell} ({name})")
        stubs[cell] = True
    (args.out / "stubs.v").write_text("// Empty modules for physical-only cells, written by check_scan_shift.py\n"
                                      + "".join(f"module {cell}();\nendmodule\n" for cell in sorted(stubs)))

    # stimulus: a pseudo-random pattern of the chain's length plus eight bits into every chain
    generator = random.Random(7)
    lengths = [traced[scan_in][0] for scan_in, _ in chains]
    cycles = 2 * max(lengths) + EXTRA_BITS + 16
    patterns = {}
    for scan_in, _ in chains:
        size = traced[scan_in][0] + EXTRA_BITS
        patterns[scan_in] = [generator.randint(0, 1) for _ in range(size)]

    def stream_literal(bits):
        value = sum(bit << index for index, bit in enumerate(bits))
        return f"{cycles}'h{value:x}"

    pixel_chains = netlist.ports["scan_pix_in"][1] if "scan_pix_in" in netlist.ports else 0
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction == "output":
            value = port if port in ("scan_pix_out", "scan_fab_out") else ""
        elif port in ("pix_clk", "fab_clk", "scan_pix_in", "scan_fab_in"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        else:
            value = f"{width or 1}'d0"
        connections.append(f"    .{port}({value})")
    stream_lines = "\n".join(f"    stream[{index}] = {stream_literal(patterns[scan_in])};"
                             for index, (scan_in, _) in enumerate(chains))
    drive_lines = "\n".join(
        f"      {scan_in} = stream[{index}][cycle];" for index, (scan_in, _) in enumerate(chains))
    bench = f"""// Scan shift testbench written by scripts/check_scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [{max(pixel_chains, 1) - 1}:0] scan_pix_in = '0;
  logic scan_fab_in = 1'b0;
  wire [{max(pixel_chains, 1) - 1}:0] scan_pix_out;
  wire scan_fab_out;
  logic [CYCLES-1:0] stream [{len(chains)}];

  biebrza_dms dut (
{(','+chr(10)).join(connections)}
  );

  always #{PERIOD_NS / 2} pix_clk = ~pix_clk;
  always #{PERIOD_NS / 2} fab_clk = ~fab_clk;

  initial begin
{stream_lines}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
{drive_lines}
      @(negedge pix_clk);
      $display("S %0d %b %b", cycle + 1, scan_pix_out, scan_fab_out);
    end
    $display("DONE");
    $finish;
  end
endmodule
"""
    (args.out / "scan_shift_tb.sv").write_text(bench)

    # Logic that feeds only D pins, clock gate enables and SRAMs cannot reach a chain while scan_en is
    # high, and it takes Icarus most of its time, so it is left out unless --full is given.
    simulated = args.out / "netlist.v"
    if not args.full:
        keep = shift_cone(netlist, output_pins([args.out / "cells.v", ICG_MODEL, *SRAM_MODELS]))
        simulated = args.out / "netlist_shift.v"
        netlist.write(simulated, keep)
        print(f"Shift cone: {len(keep)} of {len(netlist.instances)} instances simulated")

    # build and run
    build_started = time.time()
    sources = [args.out / "scan_shift_tb.sv", simulated, args.out / "cells.v", args.out / "stubs.v",
               ICG_MODEL, *SRAM_MODELS]
    if args.simulator == "icarus":
        command = ["iverilog", "-g2012", "-o", str(args.out / "scan_shift.vvp"), "-s", "scan_shift_tb",
                   *map(str, sources)]
        simulation = ["vvp", "-n", str(args.out / "scan_shift.vvp")]
    else:
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(args.out / "obj"),
                   "-o", "scan_shift", *map(str, sources)]
        simulation = [str(args.out / "obj/scan_shift")]
    if run(command, args.out / "build.log", args.timeout) != 0:
        fail(f"{args.simulator} build failed or timed out (see {args.out / 'build.log'})")
    print(f"{args.simulator} build {time.time() - build_started:.0f} s")
    run_started = time.time()
    log = args.out / "scan_shift.log"
    code = run(simulation, log, args.timeout)
    text = log.read_text()
    if code != 0 or "DONE" not in text:
        fail(f"simulation failed or timed out (see {log})")
    print(f"Simulation of {cycles} cycles at {PERIOD_NS} ns {time.time() - run_started:.0f} s")

    samples = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "S":
            samples[int(fields[1])] = (fields[2][::-1], fields[3])
    if len(samples) != cycles:
        fail(f"simulation printed {len(samples)} of {cycles} samples")

    # Bit i enters at edge i + 1 and shows at the output after edge i + L of a chain of L flops.
    failures = []
    print(f"\n  {'chain':<34}{'flops':>6}{'shift':>7}  polarity")
    for index, (scan_in, scan_out) in enumerate(chains):
        length, inversions, problem = traced[scan_in]
        if scan_out == "scan_fab_out":
            output = "".join(samples[cycle][1] for cycle in range(1, cycles + 1))
        else:
            bit = int(scan_out.split("[")[1].rstrip("]"))
            output = "".join(samples[cycle][0][bit] for cycle in range(1, cycles + 1))
        pattern = "".join(map(str, patterns[scan_in]))
        inverted = pattern.translate(str.maketrans("01", "10"))
        shift = None
        polarity = None
        for delay in range(1, cycles - len(pattern) + 1):
            window = output[delay - 1:delay - 1 + len(pattern)]
            if window == pattern or window == inverted:
                shift = delay
                polarity = "inverted" if window == inverted else "true"
                break
        expected = "inverted" if inversions % 2 else "true"
        shown = f"{shift}" if shift else "none"
        print(f"  {scan_in + ' -> ' + scan_out:<34}{length:>6}{shown:>7}  {polarity or '-'}")
        if problem:
            failures.append(f"chain {scan_in}: trace {problem}; simulation shows the pattern "
                            + (f"after {shift} cycles, {polarity}" if shift else "never"))
        elif shift is None:
            failures.append(f"chain {scan_in}: simulation never shows the pattern at {scan_out}")
        elif shift != length or polarity != expected:
            failures.append(f"chain {scan_in}: simulation shows the pattern after {shift} cycles, {polarity}; "
                            f"the trace gives {length} flops, {expected}")

    unchained = len(scan_flops - on_chain) + len(other_flops)
    print(f"\nChains: {len(chains)}, {len(on_chain)} of {len(scan_flops)} scan flops on them, "
          f"{len(other_flops)} flops without scan.")
    print(f"Checked: scan_en high, a pattern of each chain's length plus {EXTRA_BITS} bits into every chain with "
          f"pix_clk and fab_clk at {PERIOD_NS} ns, cell models from the kit's Liberty without delays, the "
          f"project's clock gate and SRAM models, " + ("every cell." if args.full else "the shift cone of cells."))
    print("Not checked: capture, shift timing and hold (STA), chain domains and the 800-flop limit "
          "(check_floorplan), scan_en through the clock tree.")
    print(f"Run time {time.time() - started:.0f} s")
    if unchained:
        failures.append(f"{unchained} flops on no chain")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("check_scan_shift: FAIL")
        sys.exit(1)
    print(f"PASS {len(chains)} chains shift their patterns after exactly their lengths")
    print("check_scan_shift: PASS")


if __name__ == "__main__":
    main()
