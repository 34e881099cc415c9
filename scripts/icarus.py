"""Icarus runs of a gate netlist with a run-time copy of the kit's cell and SRAM models."""
import os
import re
import subprocess
import sys
from pathlib import Path

SRAM_CORES = ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_1P_core_behavioral_bm_bist")

# Flop and latch outputs in the kit's models
STATE_OUTPUT = re.compile(r"buf \((Q|Q_N), (int_fwire_IQN?)\);")

# Conditional edge paths that Icarus rejects: the ifnone line and the path under it
IFNONE_PATH = re.compile(r"^\s*ifnone\s*\n.*\n", re.MULTILINE)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def write_models(folder, q_delay_ns=0.1):
    """Writes the patched cell models into folder and returns every model file to compile."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    stdcell = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [stdcell / "sg13g2_stdcell.v", stdcell / "sg13g2_udp.v"]
    macros = os.environ.get("MACROS", "").split()
    if not macros:
        fail("MACROS is not set: the level's SRAM macros, from its design file")
    sources += [sram / f"{name}.v" for name in macros + list(SRAM_CORES)]
    for source in sources:
        if not source.is_file():
            fail(f"missing kit model {source}")

    text = sources[0].read_text()

    # Icarus stops on an ifnone over an edge-sensitive path ("sorry: ifnone with an
    # edge-sensitive path is not supported"). Those paths carry zero delays, so we drop them.
    text, paths = IFNONE_PATH.subn("", text)

    # With zero-delay clock buffers and gates, a flop behind more of them samples its
    # neighbor's new Q and a shift loses a bit. A small Q delay moves every flop's update
    # after the whole clock edge has settled.
    text, outputs = STATE_OUTPUT.subn(rf"buf #({q_delay_ns}) (\1, \2);", text)
    if paths == 0 or outputs == 0:
        fail(f"kit cell models changed: {paths} ifnone paths, {outputs} flop outputs patched")

    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "sg13g2_stdcell_icarus.v"
    cells.write_text(text)
    return [cells] + sources[1:]


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    return result


def simulate(bench, top, design, out, plusargs=(), timeout=1200):
    """Compiles bench and design files with the kit's models (SRAMs in their functional view)
    and returns the simulation's output lines."""
    for source in design:
        if not Path(source).is_file():
            fail(f"missing design file {source}")
    models = write_models(out / "models")
    binary = out / f"{top}.vvp"

    # The SRAM wrappers' concurrent assertions are beyond Icarus, so only its supported subset is kept
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", top, "-o", str(binary),
               str(bench)] + [str(source) for source in design]
    result = run(command + [str(model) for model in models], out / "compile.log", timeout)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog exit {result.returncode}, see {out / 'compile.log'}")

    result = run(["vvp", "-n", str(binary)] + list(plusargs), out / "simulation.log", timeout)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"vvp exit {result.returncode}, see {out / 'simulation.log'}")
    return result.stdout.splitlines()
