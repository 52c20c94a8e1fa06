#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

PROJECT_DIR = Path(__file__).resolve().parents[2]
CASES = PROJECT_DIR / "tests/cases"
DESIGN = PROJECT_DIR / "designs/prb_channel.json"
NETLIST = PROJECT_DIR / "build/prb_channel/prb_channel.v"
JOBS = 3

# self-test: edit of the netlist, runs, and the text that the failure must contain
SELF_TESTS = [
    ("gatesim_shadow_enable_tied.txt", ["+test=registers"], "register 40 reads"),
    ("gatesim_active_enable_inverted.txt", ["+test=registers"], "register 60 reads"),
    ("gatesim_input_gate_shared.txt", ["+test=registers"], "only at time 0"),
    ("gatesim_missing_cell.txt", ["+test=registers"], "no Liberty cell for"),
]


class GatesimError(Exception):
    pass


def bench_runs():
    design = json.loads(DESIGN.read_text())
    return design["bench"], design["clocks"][0]["period_ns"]


def edit_netlist(text, case):
    """Applies the edits of a case file: tie, invert or connect a pin, or rename a cell type."""
    added = []
    for number, line in enumerate(case.read_text().splitlines()):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "rename":
            text, count = re.subn(rf"^(\s*){re.escape(fields[1])}(\s)", rf"\g<1>{fields[2]}\2", text, count=1, flags=re.M)
            if not count:
                raise GatesimError(f"{case.name}: no cell {fields[1]} in the netlist")
            continue
        instance, pin = fields[1], fields[2]
        match = re.search(rf"\s\\?{re.escape(instance)}\s+\((.*?)\);", text, flags=re.S)
        if not match:
            raise GatesimError(f"{case.name}: no instance {instance} in the netlist")
        body = match.group(1)
        connection = re.search(rf"\.{pin}\(([^()]*)\)", body)
        if not connection:
            raise GatesimError(f"{case.name}: instance {instance} has no pin {pin}")
        if fields[0] == "tie":
            net = f"1'b{fields[3]}"
        elif fields[0] == "connect":
            source = re.search(rf"\s\\?{re.escape(fields[3])}\s+\((.*?)\);", text, flags=re.S)
            source_pin = re.search(rf"\.{fields[4]}\(([^()]*)\)", source.group(1)) if source else None
            if not source_pin:
                raise GatesimError(f"{case.name}: no pin {fields[4]} on instance {fields[3]}")
            net = source_pin.group(1).strip() + " "
        elif fields[0] == "invert":
            net = f"gatesim_inverted_{number}"
            added.append(f"  wire {net};\n  assign {net} = ~{connection.group(1).strip()} ;")
        else:
            raise GatesimError(f"{case.name}: unknown edit {fields[0]}")
        body = body[:connection.start(1)] + net + body[connection.end(1):]
        text = text[:match.start(1)] + body + text[match.end(1):]
    if added:
        header = re.search(r"^module\b.*?\);", text, flags=re.M | re.S)
        text = text[:header.end()] + "\n" + "\n".join(added) + text[header.end():]
    return text


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return f"exit code {result.returncode}" if result.returncode else ""


def settle_only_signals(objects):
    """Returns the signals that the generated model computes at time 0 and never again."""
    settle, running = set(), set()
    assignment = re.compile(r"(?:vlSelfRef\.|vlSelf->)(\w+)(?:\[[^\]]*\])*\s*=(?!=)\s*([^;]*);")
    for source in objects.glob("*.cpp"):
        for function in re.split(r"\n(?=(?:VL_ATTR_COLD |VL_INLINE_OPT )?\w[\w:<> ]* \w+\()", source.read_text()):
            name = re.match(r"(?:VL_ATTR_COLD |VL_INLINE_OPT )?\w[\w:<> ]* (\w+)\(", function)
            if not name:
                continue
            for variable, value in assignment.findall(function):
                if "RAND_RESET" in value or re.fullmatch(r"\s*(0x[0-9a-fA-F]+|\d+)U?L*\s*", value):
                    continue
                if "___stl_" in name.group(1):
                    settle.add(variable)
                elif "Slow" not in source.name:
                    running.add(variable)
    if not running or not settle:
        raise GatesimError(f"no settle or run-time code found in {objects}, the model is not in the expected form")
    return sorted(name.replace("prb_channel_tb__DOT__dut__DOT__", "") for name in settle - running)


def build(netlist, work, timeout):
    """Compiles the bench with the netlist and the kit's cell functions, and returns the executable."""
    if not shutil.which("verilator"):
        raise GatesimError("verilator is not installed")
    text = netlist.read_text()
    cells = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, flags=re.M)) - {"module"}
    models = work / "cells.v"
    try:
        macros = cell_models.write_models(cells, models)
    except cell_models.ModelError as error:
        raise GatesimError(f"cell models: {error}")

    bench, _ = bench_runs()
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(JOBS), "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "3", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
               "--top-module", bench["top"], "--Mdir", str(objects), "-o", "bench"]
    command += [str(models), str(netlist)] + [str(path) for path in macros]
    command += [str(PROJECT_DIR / name) for name in bench["files"]]
    failure = run(command, work / "build.log", timeout, PROJECT_DIR)
    executable = objects / "bench"
    if failure or not executable.is_file():
        lines = (work / "build.log").read_text().splitlines()
        errors = [line for line in lines if line.startswith("%Error")] or lines[-1:]
        raise GatesimError(f"verilator {failure or 'wrote no executable'}: {errors[0] if errors else 'no message'}, see {work / 'build.log'}")

    # Verilator 5.046 can leave a gate whose inputs all come from the bench's interface out of the
    # run-time schedule, so that the net keeps the value computed while settling at time 0. Such a
    # model is refused rather than run.
    stale = settle_only_signals(objects)
    if stale:
        names = " ".join(stale[:5]) + (f" and {len(stale) - 5} more" if len(stale) > 5 else "")
        raise GatesimError(f"the simulator computes {names} only at time 0, so the model is not trusted")
    return executable


def simulate(executable, plusargs, period, work, timeout):
    """Runs one bench run and returns its label, error text or an empty string, and its summary."""
    label = " ".join(argument.removeprefix("+test=").removeprefix("+") for argument in plusargs)
    log = work / f"run.{re.sub(r'[^A-Za-z0-9]+', '_', label)}.log"
    command = [str(executable), "+verilator+seed+1", "+verilator+rand+reset+2", f"+period_ns={period}"] + plusargs
    started = time.time()
    failure = run(command, log, timeout, PROJECT_DIR)
    seconds = time.time() - started
    text = log.read_text()
    summary = next((line for line in text.splitlines() if line.startswith("test ")), "")
    first_error = next((line for line in text.splitlines() if line.startswith("ERROR")), "")
    if "BENCH PASS" in text and not failure:
        return label, "", f"{summary} ({seconds:.0f} s)"
    reason = first_error or failure or "no result"
    return label, reason, f"{summary or 'no summary'} ({seconds:.0f} s), see {log}"


def check(netlist, work, runs, timeout, case=None):
    """Returns the failures and the result lines of every run."""
    work.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        raise GatesimError(f"netlist {netlist} not found")
    if case:
        edited = work / "netlist.v"
        edited.write_text(edit_netlist(netlist.read_text(), case))
        netlist = edited
    executable = build(netlist, work, timeout)
    _, period = bench_runs()
    lines = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = pool.map(lambda plusargs: simulate(executable, plusargs.split(), period, work, timeout), runs)
        for label, error, summary in results:
            lines.append(f"  {label}: {'FAIL ' + error + ', ' if error else 'PASS '}{summary}")
            if error:
                failures.append(f"{label}: {error}")
    return failures, lines


def self_test(arguments):
    failures = 0
    for number, (case, runs, expected) in enumerate(SELF_TESTS):
        work = Path(arguments.work) / f"self_test_{number}"
        try:
            errors, _ = check(Path(arguments.netlist).resolve(), work, runs, arguments.timeout, CASES / case)
            error = "; ".join(errors)
        except GatesimError as problem:
            error = str(problem)
        passed = expected in error
        detail = f"fails as expected: {error}" if passed else f"does not fail with '{expected}': {error or 'it passes'}"
        print(f"self-test {'PASS' if passed else 'FAIL'} {case} {detail}")
        failures += not passed

    print(f"GATESIM SELF-TEST {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def parser():
    options = argparse.ArgumentParser(description="partition bench on a gate-level netlist with the kit's cell functions")
    options.add_argument("--netlist", default=str(NETLIST))
    options.add_argument("--runs", nargs="+", help="plusargs of the runs, by default every run of the design")
    options.add_argument("--work", default=str(PROJECT_DIR / "build/checks/gatesim/prb_channel"))
    options.add_argument("--timeout", type=int, default=900)
    options.add_argument("--self-test", action="store_true")
    return options


def main():
    arguments = parser().parse_args()
    if arguments.self_test:
        return self_test(arguments)
    started = time.time()
    netlist = Path(arguments.netlist).resolve()
    runs = arguments.runs or bench_runs()[0]["plusargs"]
    try:
        failures, lines = check(netlist, Path(arguments.work).resolve(), runs, arguments.timeout)
    except GatesimError as error:
        print(f"GATESIM FAIL: {netlist}: {error} ({time.time() - started:.0f} s)")
        return 1
    print("\n".join(lines))
    seconds = time.time() - started
    if failures:
        print(f"GATESIM FAIL: {len(failures)} of {len(runs)} runs on {netlist} ({seconds:.0f} s)")
        return 1
    print(f"GATESIM PASS: {len(runs)} runs on {netlist} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
