#!/usr/bin/env python3
"""Sum up the reports of make timing-reports, and cut excerpts of them into runs/."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ["prb_channel", "prb_top"]
SETUP = ["func_aged", "shift_aged"]
HOLD = ["func", "shift", "func_aged", "shift_aged"]
BOUNDS = {"data": 75, "clock": 45}
GENERATOR = "flow/common/timing_report.tcl"
FLAT = "scripts/flat_timing.tcl"

TITLE = re.compile(r"^(?P<level>\S+), (?P<mode>\S+) at (?P<corner>\S+), layouts (?P<layouts>.+), report at (?P<commit>.+)$")
SLACK = re.compile(r"^(?P<check>setup|hold) worst slack (?P<worst>-?[0-9.]+) ps, total negative slack (?P<total>-?[0-9.]+) ps, "
                   r"failing endpoints (?P<failing>\d+) of (?P<endpoints>\d+)$")
TRANSITION = re.compile(r"^(?P<kind>data|clock) pins over (?P<bound>\d+) ps: (?P<over>\d+) of (?P<pins>\d+), "
                        r"worst (?P<worst>[0-9.]+) ps at (?P<pin>\S+)$")
FLAT_ROW = re.compile(r"^(?P<run>\w+_(?:slow|fast))\s+(?P<seconds>\d+)\s+(?P<setup>-?[0-9.]+|-)\s+(?P<setup_total>-?[0-9.]+|-)\s+"
                      r"(?P<setup_failing>\d+|-)\s+(?P<hold>-?[0-9.]+|-)\s+(?P<hold_total>-?[0-9.]+|-)\s+(?P<hold_failing>\d+|-)$")


class Incomplete(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Incomplete(f"missing report {path}")
    return path.read_text().splitlines()


def header(path, lines):
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        raise Incomplete(f"{path}: no title line")
    return title.groupdict()


def session(folder, level, mode, corner):
    path = folder / level / f"{mode}_{corner}.rpt"
    lines = read(path)
    result = header(path, lines)
    slack = [SLACK.match(line) for line in lines[:6]]
    slack = [match for match in slack if match]
    if len(slack) != 1:
        raise Incomplete(f"{path}: no slack line")
    result.update(slack[0].groupdict())
    result["path"] = worst_path(path, lines)
    result["file"] = path.relative_to(folder)
    return result


def worst_path(path, lines):
    paths = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = number
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", line)
        if match and start is not None:
            paths.append((float(match.group(1)), lines[start:number + 1]))
            start = None
    if not paths:
        raise Incomplete(f"{path}: no full path")
    return min(paths, key=lambda pair: pair[0])[1]


def transitions(folder, level):
    path = folder / level / "func_aged_slow_transitions.rpt"
    lines = read(path)
    result = header(path, lines)
    kinds = {}
    for line in lines[2:4]:
        match = TRANSITION.match(line)
        if not match:
            raise Incomplete(f"{path}: unparsed line '{line}'")
        kinds[match.group("kind")] = match.groupdict()
    if set(kinds) != set(BOUNDS):
        raise Incomplete(f"{path}: data and clock lines expected")
    for kind, bound in BOUNDS.items():
        if int(kinds[kind]["bound"]) != bound:
            raise Incomplete(f"{path}: {kind} pins held to {kinds[kind]['bound']} ps, not {bound}")
    result.update(kinds)
    result["lines"] = lines
    result["file"] = path.relative_to(folder)
    return result


def flat(folder):
    path = folder / "flat" / "summary.rpt"
    lines = read(path)
    runs = {}
    for line in lines:
        match = FLAT_ROW.match(line)
        if match:
            runs[match.group("run")] = match.groupdict()
    wanted = [f"{mode}_slow" for mode in SETUP] + [f"{mode}_fast" for mode in HOLD]
    missing = [run for run in wanted if run not in runs or runs[run]["setup"] == "-"]
    if missing:
        raise Incomplete(f"{path}: no figures for {', '.join(missing)}")
    if not any(line.startswith(("PASS", "FAIL")) for line in lines):
        raise Incomplete(f"{path}: no verdict")
    clock_tree = read(folder / "flat" / "clock_tree.rpt")
    paths = folder / "flat" / "func_aged_slow_paths.rpt"
    return {"runs": runs, "lines": lines, "clock_tree": clock_tree, "path": worst_path(paths, read(paths))}


def gather(folder):
    figures = {"setup": {}, "hold": {}, "transitions": {}}
    for level in LEVELS:
        for mode in SETUP:
            figures["setup"][level, mode] = session(folder, level, mode, "slow")
        for mode in HOLD:
            figures["hold"][level, mode] = session(folder, level, mode, "fast")
        figures["transitions"][level] = transitions(folder, level)
    figures["flat"] = flat(folder)

    stamps = {(item["layouts"], item["commit"]) for group in ("setup", "hold") for item in figures[group].values()}
    stamps |= {(item["layouts"], item["commit"]) for item in figures["transitions"].values()}
    if len(stamps) != 1:
        raise Incomplete(f"the reports come from different runs: {sorted(stamps)}")
    figures["layouts"], figures["commit"] = stamps.pop()
    return figures


def cell(item):
    return f"{float(item['worst']):+.1f} ({item['failing']})"


def flat_cell(run, check):
    return f"{float(run[check]):+.1f} ({run[check + '_failing']})"


def summary(figures):
    runs = figures["flat"]["runs"]
    lines = [f"aged timing and transitions, layouts {figures['layouts']}, reports at {figures['commit']}", ""]
    lines.append("setup at SS with OCV and aged derates, worst slack ps (failing endpoints)")
    lines.append(f"{'mode':<12} {'prb_channel':>16} {'prb_top':>16} {'flat':>16}")
    for mode in SETUP:
        lines.append(f"{mode:<12} {cell(figures['setup']['prb_channel', mode]):>16} "
                     f"{cell(figures['setup']['prb_top', mode]):>16} {flat_cell(runs[mode + '_slow'], 'setup'):>16}")
    lines += ["", "hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)"]
    lines.append(f"{'mode':<12} {'prb_channel':>16} {'prb_top':>16} {'flat':>16}")
    for mode in HOLD:
        lines.append(f"{mode:<12} {cell(figures['hold']['prb_channel', mode]):>16} "
                     f"{cell(figures['hold']['prb_top', mode]):>16} {flat_cell(runs[mode + '_fast'], 'hold'):>16}")
    lines += ["", "transitions at SS in func_aged, each level alone, pins over the bound"]
    lines.append(f"{'level':<12} {'data over 75 ps':>16} {'worst':>8}  {'clock over 45 ps':>16} {'worst':>8}")
    for level in LEVELS:
        data = figures["transitions"][level]["data"]
        clock = figures["transitions"][level]["clock"]
        lines.append(f"{level:<12} {data['over'] + ' of ' + data['pins']:>16} {float(data['worst']):>8.1f}  "
                     f"{clock['over'] + ' of ' + clock['pins']:>16} {float(clock['worst']):>8.1f}")

    misses = []
    for group in ("setup", "hold"):
        for (level, mode), item in figures[group].items():
            if float(item["worst"]) < 0:
                misses.append(f"{level} {group} in {mode}: {float(item['worst']):.1f} ps")
    for level, item in figures["transitions"].items():
        for kind in BOUNDS:
            if int(item[kind]["over"]):
                misses.append(f"{level}: {item[kind]['over']} {kind} pins over {BOUNDS[kind]} ps, "
                              f"worst {float(item[kind]['worst']):.1f} ps at {item[kind]['pin']}")
    verdict = [line for line in figures["flat"]["lines"] if line.startswith(("PASS", "FAIL"))][0]
    if verdict != "PASS":
        misses.append(f"flat: {verdict}, see flat/summary.rpt")
    lines += ["", f"misses: {len(misses)}"] + [f"  {miss}" for miss in misses]
    return lines, misses


def literal(lines):
    return [""] + ["    " + line if line else "" for line in lines] + [""]


def clock_table(lines):
    for number, line in enumerate(lines):
        if re.match(r"^\S+, latest sinks$", line):
            return lines[:number - 1]
    raise Incomplete("flat/clock_tree.rpt: no list of latest sinks")


def cut(folder, figures, summary_lines):
    made = f"{GENERATOR} at {figures['commit']}"
    layouts = figures["layouts"]
    title = f"Aged timing and transitions ({layouts})"
    text = [title, "=" * len(title), ""]
    text += textwrap.wrap(
        f"Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which {GENERATOR} "
        f"(each level alone, from its routed database) and {FLAT} (the top flat, from the routed netlists) "
        f"wrote at {figures['commit']} on the layouts ({layouts}). Rerun the cut rather than edit this file.", 96)
    text += ["", "Summary", "-------", "", "From summary.rpt (scripts/timing_excerpts.py)::"]
    text += literal(summary_lines)

    def section(heading, source, lines):
        text.extend([heading, "-" * len(heading), "", f"From {source}::"])
        text.extend(literal(lines))

    for level in LEVELS:
        item = figures["setup"][level, "func_aged"]
        section(f"Worst setup path, {level}, func_aged at SS", f"{item['file']} ({made})", item["path"])
    for level in LEVELS:
        item = figures["hold"][level, "func_aged"]
        section(f"Worst hold path, {level}, func_aged at FF", f"{item['file']} ({made})", item["path"])
    section("Flat timing of the top", f"flat/summary.rpt ({FLAT} at {figures['commit']})",
            [line for line in figures["flat"]["lines"] if not line.startswith(("netlist", "parasitics"))])
    section("Flat clock tree, func_aged at SS", f"flat/clock_tree.rpt ({FLAT} at {figures['commit']})",
            clock_table(figures["flat"]["clock_tree"]))
    section("Worst flat setup path, func_aged at SS", f"flat/func_aged_slow_paths.rpt ({FLAT} at {figures['commit']})",
            figures["flat"]["path"])
    for level in LEVELS:
        item = figures["transitions"][level]
        lines = item["lines"]
        clock = lines.index("worst clock pins")
        section(f"Transitions, {level}, at SS", f"{item['file']} ({made})",
                lines[:4] + lines[4:4 + 12] + lines[clock - 1:clock + 11])
    return "\n".join(text).rstrip() + "\n"


def main():
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("action", choices=["summary", "cut"])
    options.add_argument("folder", type=Path, help="the reports' folder, build/timing")
    options.add_argument("output", type=Path, nargs="?", help="for cut: runs/timing_NAME.rst")
    arguments = options.parse_args()
    try:
        figures = gather(arguments.folder)
        lines, misses = summary(figures)
        if arguments.action == "summary":
            (arguments.folder / "summary.rpt").write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
            return 1 if misses else 0
        if arguments.output is None:
            raise Incomplete("cut needs an output file")
        if "local changes" in figures["commit"]:
            raise Incomplete(f"the reports were written with local changes ({figures['commit']}), so they name no commit")
        if lines != read(arguments.folder / "summary.rpt"):
            raise Incomplete("summary.rpt differs from the reports, so rerun make timing-reports")
        arguments.output.write_text(cut(arguments.folder, figures, lines))
        print(f"wrote {arguments.output}")
        return 0
    except Incomplete as reason:
        print(f"timing_excerpts: {reason}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
