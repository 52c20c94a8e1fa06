#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

PROJECT_DIR = Path(__file__).resolve().parents[2]
TESTBENCH_DIR = Path(__file__).resolve().parent
CASES = PROJECT_DIR / "tests/cases"
sys.path.insert(0, str(PROJECT_DIR / "tests/scan_shift"))
import asap7_models

# self-test: level, design files and the text that the failure must contain
SELF_TESTS = [
    ("prb_channel", ["--rtl", "reset_x_channel.sv"], "desc_free is unknown"),
    ("prb_channel", ["--netlist", "reset_x_channel_netlist.v"], "desc_free is unknown"),
    ("prb_top", ["--rtl", "reset_x_top.sv"], "reg_rdata is unknown"),
]


def design_files(level):
    description = PROJECT_DIR / "designs" / f"{level}.json"
    files = [PROJECT_DIR / name for name in json.loads(description.read_text())["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(" ".join(missing))
    return files


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return f"exit code {result.returncode}" if result.returncode else ""


def simulate(arguments):
    """Returns the error, or an empty string, and the testbench's result line."""
    level = arguments.level
    gate_level = arguments.netlist or arguments.odb
    work = Path(arguments.work or PROJECT_DIR / "build/checks/reset_x" / (level + ("_netlist" if gate_level else ""))).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            return f"{tool} is not installed", ""

    # design
    check_scan_out = 1
    try:
        if arguments.odb:
            arguments.netlist = str(asap7_models.netlist_from_database(arguments.odb, work))
        if arguments.channel_odb:
            arguments.channel_netlist = str(asap7_models.netlist_from_database(arguments.channel_odb, work))
        if arguments.netlist:
            netlist = Path(arguments.netlist).resolve()
            if not netlist.is_file():
                return f"netlist {netlist} not found", ""
            sources = [netlist]
            if level == "prb_top":
                if arguments.channel_netlist:
                    channel = Path(arguments.channel_netlist).resolve()
                    if not channel.is_file():
                        return f"netlist {channel} not found", ""
                    sources.append(channel)
                else:
                    sources += design_files("prb_channel")

            # A stitched chain ends in a flop that may hold any value.
            if any(re.search(r"\bSDFH", path.read_text()) for path in sources if path.suffix == ".v"):
                check_scan_out = 0
                print("note: scan_out is not checked, the netlist holds scan flops")
            sources += asap7_models.write_cell_models(work)
        elif arguments.rtl:
            sources = [Path(path).resolve() for path in arguments.rtl]
            sources += asap7_models.PROJECT_MODELS
        else:
            sources = design_files(level) + asap7_models.PROJECT_MODELS
    except (FileNotFoundError, asap7_models.ModelError) as error:
        return f"missing input: {error}", ""
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        return f"missing input: {' '.join(missing)}", ""
    sources = list(dict.fromkeys(str(path) for path in sources))

    # compile and run
    testbench = TESTBENCH_DIR / f"{level}_reset_tb.sv"
    top = f"{level}_reset_tb"
    command = ["iverilog", "-g2012", "-o", "reset_x.vvp", "-s", top, f"-P{top}.CHECK_SCAN_OUT={check_scan_out}", str(testbench)] + sources
    failure = run(command, work / "compile.log", arguments.timeout, work)
    if failure:
        lines = [line for line in (work / "compile.log").read_text().splitlines() if "sorry" not in line and "warning" not in line]
        errors = [line for line in lines if "error" in line.lower()] or lines[-1:]
        return f"iverilog {failure}: {errors[0] if errors else 'no message'}, see {work / 'compile.log'}", ""
    failure = run(["vvp", "-n", "reset_x.vvp"], work / "simulation.log", arguments.timeout, work)
    text = (work / "simulation.log").read_text()
    result = next((line for line in text.splitlines() if line.startswith("RESET X ")), "")
    if failure:
        return f"vvp {failure}, see {work / 'simulation.log'}", result
    if not result:
        return f"the testbench gave no result, see {work / 'simulation.log'}", ""
    if not result.startswith("RESET X PASS"):
        return result.removeprefix("RESET X FAIL: "), result
    return "", result


def self_test(arguments):
    failures = 0
    for number, (level, options, expected) in enumerate(SELF_TESTS):
        case = parser().parse_args(["--level", level, options[0], str(CASES / options[1]),
                                    "--work", str(Path(arguments.work or PROJECT_DIR / "build/checks/reset_x") / f"self_test_{number}"),
                                    "--timeout", str(arguments.timeout)])
        error, _ = simulate(case)
        passed = expected in error
        detail = f"fails as expected: {error}" if passed else f"does not fail with '{expected}': {error or 'it passes'}"
        print(f"self-test {'PASS' if passed else 'FAIL'} {level} {options[1]} {detail}")
        failures += not passed
    print(f"RESET X SELF-TEST {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def parser():
    options = argparse.ArgumentParser(description="four-state reset simulation")
    options.add_argument("--level", choices=["prb_channel", "prb_top"])
    options.add_argument("--netlist", help="gate-level netlist of the level instead of the RTL")
    options.add_argument("--odb", help="OpenROAD database of the level instead of the RTL")
    options.add_argument("--channel-netlist", help="prb_channel netlist inside a prb_top netlist, by default its RTL")
    options.add_argument("--channel-odb", help="prb_channel database inside a prb_top netlist")
    options.add_argument("--rtl", nargs="+", help="design files instead of the level's RTL")
    options.add_argument("--work")
    options.add_argument("--timeout", type=int, default=1800)
    options.add_argument("--self-test", action="store_true")
    return options


def main():
    arguments = parser().parse_args()
    if arguments.self_test:
        return self_test(arguments)
    if not arguments.level:
        print("RESET X FAIL: no level given")
        return 1
    started = time.time()
    source = "RTL"
    if arguments.netlist or arguments.odb:
        source = f"netlist {arguments.netlist or arguments.odb}"
    if arguments.channel_netlist or arguments.channel_odb:
        source += f" with partition {arguments.channel_netlist or arguments.channel_odb}"
    error, result = simulate(arguments)
    seconds = time.time() - started
    if error:
        print(f"RESET X FAIL: {arguments.level} {source}: {error} ({seconds:.0f} s)")
        return 1
    print(f"{result.removesuffix('.')} ({source}, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
