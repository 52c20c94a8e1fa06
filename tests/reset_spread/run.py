#!/usr/bin/env python3
"""Register port against a spread arrival of the core reset's fall, in Icarus.

Two copies of prb_reset, prb_sync and prb_regs see the same inputs, with rst_n falling just
before the reg_clk edge that first sees a SCRATCH read in one copy and just after it in the
other. Sets of the port's decision flops are copied from the first into the second after the
edge, and the second must still answer every later access.
"""
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

PROJECT_DIR = Path(__file__).resolve().parents[2]
TESTBENCH = Path(__file__).resolve().parent / "prb_regs_spread_tb.sv"
TOP = "prb_regs_spread_tb"
MODULES = ["prb_sync", "prb_reset", "prb_regs"]


def design_files():
    """The three modules' files as the top's design lists them."""
    description = PROJECT_DIR / "designs" / "prb_top.json"
    files = [PROJECT_DIR / name for name in json.loads(description.read_text())["files"]]
    chosen = [path for path in files if path.stem in MODULES]
    if len(chosen) != len(MODULES):
        raise FileNotFoundError(f"the top's design does not list {', '.join(MODULES)}")
    return chosen


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return f"exit code {result.returncode}" if result.returncode else ""


def simulate(arguments):
    """Returns the error, or an empty string, and the testbench's result line."""
    work = Path(arguments.work or PROJECT_DIR / "build/checks/reset_spread").resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            return f"{tool} is not installed", ""
    try:
        sources = [Path(path).resolve() for path in arguments.rtl] if arguments.rtl else design_files()
    except (FileNotFoundError, OSError, ValueError) as error:
        return f"missing input: {error}", ""
    missing = [str(path) for path in sources + [TESTBENCH] if not path.is_file()]
    if missing:
        return f"missing input: {' '.join(missing)}", ""

    command = ["iverilog", "-g2012", "-o", "reset_spread.vvp", "-s", TOP, str(TESTBENCH)] + [str(path) for path in sources]
    failure = run(command, work / "compile.log", arguments.timeout, work)
    if failure:
        lines = [line for line in (work / "compile.log").read_text().splitlines() if "warning" not in line]
        errors = [line for line in lines if "error" in line.lower()] or [line for line in lines if "sorry" in line] or lines[-1:]
        return f"iverilog {failure}: {errors[0] if errors else 'no message'}, see {work / 'compile.log'}", ""
    failure = run(["vvp", "-n", "reset_spread.vvp"], work / "simulation.log", arguments.timeout, work)
    text = (work / "simulation.log").read_text()
    for line in text.splitlines():
        if line.startswith("case ") or line.startswith("decision flops"):
            print(line)
    result = next((line for line in text.splitlines() if line.startswith("RESET SPREAD ")), "")
    if failure:
        return f"vvp {failure}, see {work / 'simulation.log'}", result
    if not result:
        return f"the testbench gave no result, see {work / 'simulation.log'}", ""
    if not result.startswith("RESET SPREAD PASS"):
        return result.removeprefix("RESET SPREAD FAIL: "), result
    return "", result


def parser():
    options = argparse.ArgumentParser(description="register port against a spread arrival of the core reset")
    options.add_argument("--rtl", nargs="+", help="files of prb_sync, prb_reset and prb_regs instead of the design's")
    options.add_argument("--work", help="folder for the build and the logs")
    options.add_argument("--timeout", type=int, default=120)
    return options


def main():
    arguments = parser().parse_args()
    started = time.time()
    error, result = simulate(arguments)
    seconds = time.time() - started
    if error:
        print(f"RESET SPREAD FAIL: {error} ({seconds:.0f} s)")
        return 1
    print(f"{result.removesuffix('.')} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
