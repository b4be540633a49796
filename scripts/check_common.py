"""Tools, models and RTL preparation for the Python simulation checks."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tests/cells/ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))

ELABORATE = """\
read_verilog -lib {icg}
read_verilog -lib -sv {srams}
read_slang --top biebrza_dms {files}
hierarchy -top biebrza_dms
proc
pmuxtree
memory_collect
memory_map
opt_clean
write_verilog -noattr {out}
"""


def run(command, log, timeout):
    """Run a tool with its output in a log; return its exit code, or None on a time-out."""
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env={**os.environ, "TMPDIR": "/tmp"}).returncode
        except subprocess.TimeoutExpired:
            return None


def fail(check, message):
    print(f"FAIL {message}")
    print(f"{check}: FAIL")
    sys.exit(1)


def check_tools(check):
    for tool in ("yosys", "iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            fail(check, f"tool {tool} not found")
    if not SRAM_MODELS:
        fail(check, "no SRAM models in tb/models")
    for model in [ICG_MODEL, *SRAM_MODELS]:
        if not model.is_file():
            fail(check, f"model {model} missing")


def copy_rtl(check, out, patch):
    """Copy the RTL of design.json to out/src, patched if asked; return that folder and the file list."""
    files = json.loads((ROOT / "design.json").read_text())["files"]
    out.mkdir(parents=True, exist_ok=True)
    source = out / "src"
    shutil.rmtree(source, ignore_errors=True)
    for name in files:
        if not (ROOT / name).is_file():
            fail(check, f"RTL file {name} missing")
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, source / name)

    # bad input: the patched copy
    if patch:
        if not patch.is_file():
            fail(check, f"patch {patch} missing")
        code = run(["patch", "-p1", "--forward", "--batch", "-d", str(source), "-i", str(patch.resolve())],
                   out / "patch.log", 60)
        if code != 0:
            fail(check, f"patch {patch} does not apply (see {out / 'patch.log'})")
        print(f"RTL patched with {patch}")
    return source, files


def elaborate(check, source, files, out):
    # Icarus does not read the RTL's SystemVerilog, so Yosys elaborates it to plain Verilog.
    # Muxes stay ?: operators and memories become registers, which keeps X pessimistic.
    script = out / "elaborate.ys"
    script.write_text(ELABORATE.format(
        icg=ICG_MODEL, srams=" ".join(str(model) for model in SRAM_MODELS),
        files=" ".join(str(source / name) for name in files), out=out / "rtl_elaborated.v"))
    if run(["yosys", "-q", "-l", str(out / "elaborate.log"), str(script)], out / "elaborate.out", 600) != 0:
        fail(check, f"Yosys elaboration failed (see {out / 'elaborate.log'})")


def compile_testbench(check, out, name, bench):
    """Compile the testbench module {name}_tb over the elaborated RTL; return the simulation file."""
    (out / f"{name}_tb.v").write_text(bench)
    simulation = out / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), "-s", f"{name}_tb", str(out / f"{name}_tb.v"),
               str(out / "rtl_elaborated.v"), str(ICG_MODEL), *map(str, SRAM_MODELS)]
    if run(command, out / "iverilog.log", 900) != 0:
        fail(check, f"Icarus compile failed (see {out / 'iverilog.log'})")
    return simulation
