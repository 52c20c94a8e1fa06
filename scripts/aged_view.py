#!/usr/bin/env python3
"""Write an aged timing view from a level's plain view and the shifts that
flow/common/aged_views.tcl measured at the same corner.

Checks at inputs move by the setup or hold shift of their port, delays to
outputs by the latest (--delays max) or earliest (--delays min) arrival shift.
Transitions, capacitances and the clock tree path figures stay as they are.
"""

import argparse
import re
import sys

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
SHIFTED_TABLES = {"rise_constraint": 0, "fall_constraint": 1, "cell_rise": 0, "cell_fall": 1}


def read_shifts(path):
    shifts = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("input", "output"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            shifts[fields[0]] = (fields[1], [None if value == "-" else float(value) for value in fields[2:]])
    return shifts


def shift_values(line, amount):
    def shifted(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ", ".join(f"{value + amount:.5f}" for value in numbers) + '"'

    return re.sub(r'"([^"]*)"', shifted, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plain")
    parser.add_argument("shifts")
    parser.add_argument("output")
    parser.add_argument("--delays", choices=("max", "min"), required=True)
    parser.add_argument("--library", required=True)
    args = parser.parse_args()

    shifts = read_shifts(args.shifts)
    delay_offset = 0 if args.delays == "max" else 2
    lines = open(args.plain).read().split("\n")
    port = None
    timing_type = None
    table = None
    shifted_ports = set()
    continued = False
    was_continued = False
    result = []
    for number, line in enumerate(lines, 1):
        if line.startswith("library ("):
            line = f"library ({args.library}) {{"
        pin = re.match(r'\s*pin\("([^"]+)"\)', line)
        if pin:
            port = pin.group(1)
            timing_type = None
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if kind:
            timing_type = kind.group(1)
            known = SETUP_TYPES | HOLD_TYPES | DELAY_TYPES | KEPT_TYPES
            if timing_type not in known:
                sys.exit(f"{args.plain}:{number}: timing type {timing_type} is not handled")
        group = re.match(r"\s*(\w+)\s*\(", line)
        if group and group.group(1) in SHIFTED_TABLES:
            table = group.group(1)
        elif group and group.group(1) not in ("values", "index_1", "index_2"):
            table = None
        starts = bool(re.match(r"\s*values\(", line))
        if starts or continued:
            continued = not line.rstrip().endswith(");")
        if table and (starts or was_continued) and timing_type not in KEPT_TYPES:
            if port not in shifts:
                sys.exit(f"{args.plain}:{number}: no shift measured for {port}")
            amounts = shifts[port][1]
            index = SHIFTED_TABLES[table]
            if timing_type in SETUP_TYPES:
                offset = 0
            elif timing_type in HOLD_TYPES:
                offset = 2
            else:
                offset = delay_offset
            amount = amounts[offset + index]
            if amount is None:
                sys.exit(f"{args.plain}:{number}: {port} has an arc but no timed path for it")
            line = shift_values(line, amount)
            shifted_ports.add(port)
        was_continued = continued
        result.append(line)

    missing = sorted(set(shifts) - shifted_ports)
    if missing:
        sys.exit(f"{args.plain}: measured ports without an arc: {' '.join(missing[:5])}")
    with open(args.output, "w") as out:
        out.write("\n".join(result))
    print(f"{args.output}: {len(shifted_ports)} ports shifted")


if __name__ == "__main__":
    main()
