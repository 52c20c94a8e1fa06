#!/usr/bin/env python3
"""Derive constraints/prb_aging.sdc from the installed kit's Liberty files."""

import argparse
import difflib
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "constraints" / "prb_aging.sdc"
CASES = ROOT / "tests" / "cases"

FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = {"SS": "WC", "FF": "BC"}
MACRO = "fakeram_256x64"

# slew_derate_from_library rescales the slew thresholds and says nothing about delay
NOT_A_DERATE = {"slew_derate_from_library"}

TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

KEYWORDS = re.compile(r"cell|pin|bus|bundle|time_unit|max_transition|ocv|derate|margin")
LIBERTY_LINE = re.compile(
    r"^\s*(?P<group>cell|pin|bus|bundle)\s*\(\s*\"?(?P<name>[^\")\s]*)\"?\s*\)"
    r"|^\s*time_unit\s*:\s*\"?(?P<scale>[0-9.]+)\s*(?P<unit>[fpnu]s)\"?"
    r"|^\s*(?P<limit>default_max_transition|max_transition)\s*:\s*(?P<limit_value>[-+0-9.eE]+)"
    r"|^\s*(?P<attribute>\w*(?:ocv|derate|margin)\w*)\s*:\s*(?P<attribute_value>[-+0-9.eE]+)\s*;"
)
OCV_FACTORS = re.compile(r"\bocv_derate_factors\s*\([^)]*\)\s*\{(?P<factors>[^}]*)\}")


class Refused(Exception):
    pass


class Liberty:
    def __init__(self, path):
        self.path = Path(os.path.relpath(path)) if Path(path).resolve().is_relative_to(ROOT) else path
        self.limits = []
        self.derates = []
        self.operating_conditions = []
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        self.name = re.search(r"\blibrary\s*\(\s*\"?([^\")\s]+)", text).group(1)
        self.operating_conditions = re.findall(r"\boperating_conditions\s*\(\s*\"?([^\")\s]+)", text)
        self.scan(text)

    def scan(self, text):
        scale = 1.0
        where = {"cell": "", "pin": ""}
        for line in text.splitlines():
            if not KEYWORDS.search(line):
                continue
            token = LIBERTY_LINE.match(line)
            if not token:
                continue
            if token.group("group"):
                kind = "cell" if token.group("group") == "cell" else "pin"
                where[kind] = token.group("name")
                if kind == "cell":
                    where["pin"] = ""
            elif token.group("unit"):
                scale = float(token.group("scale")) * TIME_UNITS[token.group("unit")]
            elif token.group("limit"):
                place = "library default" if token.group("limit").startswith("default") else f"{where['cell']}/{where['pin']}"
                self.limits.append((float(token.group("limit_value")) * scale, place))
            elif token.group("attribute") not in NOT_A_DERATE:
                raise Refused(f"{self.path}: {token.group('attribute')} = {token.group('attribute_value')} "
                              "is a derate or margin that this script cannot judge")
        if "ocv_derate_factors" in text:
            for block in OCV_FACTORS.finditer(text):
                self.derates.append(self.factors(block.group("factors")))

    def factors(self, body):
        derate_type = re.search(r"derate_type\s*:\s*\"?(\w+)", body)
        path_type = re.search(r"path_type\s*:\s*\"?(\w+)", body)
        values = re.search(r"values\s*\(([^)]*)\)", body)
        if not (derate_type and values):
            raise Refused(f"{self.path}: an ocv_derate_factors group without derate_type or values")
        numbers = [float(number) for number in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", values.group(1))]
        return {
            "type": derate_type.group(1),
            "path": path_type.group(1) if path_type else "clock_and_data",
            "values": numbers,
            "place": "library",
        }


READ = {}


def read_liberty(path):
    if path not in READ:
        READ[path] = Liberty(path)
    return READ[path]


def make_variable(config, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*((?:.*\\\n)*.*)$", config, re.MULTILINE)
    if not match:
        raise Refused(f"the platform's config.mk has no {name}")
    return match.group(1).replace("\\\n", " ").split()


def kit_libraries(platform, flavours):
    config = (platform / "config.mk").read_text()
    library_dir = platform / "lib" / "NLDM"
    paths = []
    for prefix in CORNERS.values():
        for flavour in flavours:
            tag = flavour.removesuffix("VT")
            for template in make_variable(config, f"{prefix}_NLDM_LIB_FILES_T"):
                path = template.replace("$(LIB_DIR)", str(library_dir)).replace("PLACEHOLDER", tag)
                if path not in paths:
                    paths.append(path)
    macro = library_dir / f"{MACRO}.lib"
    return [Path(path) for path in paths], macro


def requested(arguments):
    ocv = arguments.ocv / 100
    data = arguments.aged_data / 100
    clock = arguments.aged_clock / 100
    typical = arguments.typical_view / 100
    return {
        "early": round(1 - ocv, 4),
        "late": round(1 + ocv, 4),
        "aged_data": round(1 + ocv + data, 4),
        "aged_clock": round(1 + ocv + clock, 4),
        "macro_early": round(1 - typical, 4),
        "macro_late": round(1 + typical, 4),
        "macro_aged_data": round(1 + typical + data, 4),
        "macro_aged_clock": round(1 + typical + clock, 4),
    }


def judge(libraries, derates, arguments):
    for name, value in vars(arguments).items():
        if isinstance(value, float) and value < 0:
            raise Refused(f"--{name.replace('_', '-')} {value} is negative")

    for library in libraries:
        for limit, place in library.limits:
            for kind, transition in (("data", arguments.data_transition), ("clock", arguments.clock_transition)):
                if transition > limit + 1e-9:
                    raise Refused(f"{kind} transition {transition:g} ps would loosen max_transition "
                                  f"{limit:g} ps ({place}) in {library.path}")

        late = {"clock": [derates["late"], derates["aged_clock"]], "data": [derates["late"], derates["aged_data"]]}
        for factor in library.derates:
            paths = ["clock", "data"] if factor["path"] == "clock_and_data" else [factor["path"]]
            for path in paths:
                if factor["type"] == "late":
                    ours, theirs = min(late[path]), max(factor["values"])
                    loosens = ours < theirs
                else:
                    ours, theirs = derates["early"], min(factor["values"])
                    loosens = ours > theirs
                if loosens:
                    raise Refused(f"{factor['type']} {path} derate {ours:g} would loosen the kit's {theirs:g} "
                                  f"({factor['place']}) in {library.path}")


def looser_values(library, derates, arguments):
    found = []
    ours = max(arguments.data_transition, arguments.clock_transition)
    for limit, place in library.limits:
        if limit > ours:
            found.append(f"max_transition {limit:g} ps ({place}) above {ours:g} ps")
    late = {"clock": min(derates["late"], derates["aged_clock"]), "data": min(derates["late"], derates["aged_data"])}
    for factor in library.derates:
        paths = ["clock", "data"] if factor["path"] == "clock_and_data" else [factor["path"]]
        for path in paths:
            if factor["type"] == "late" and max(factor["values"]) < late[path]:
                found.append(f"late {path} derate {max(factor['values']):g} below {late[path]:g}")
            elif factor["type"] == "early" and min(factor["values"]) > derates["early"]:
                found.append(f"early {path} derate {min(factor['values']):g} above {derates['early']:g}")
    return found


def sdc_text(derates, arguments):
    def number(value):
        return f"{value:g}"

    lines = [
        "# written by scripts/aging_derates.py from the kit's Liberty files, so rerun it rather than edit this file",
        f"set_max_transition {number(arguments.data_transition)} [current_design]",
        f"set_max_transition -clock_path {number(arguments.clock_transition)} [all_clocks]",
        "",
        f"set_timing_derate -early -cell_delay {number(derates['early'])}",
        f"set_timing_derate -late -cell_delay {number(derates['late'])}",
        f"set_timing_derate -early -net_delay {number(derates['early'])}",
        f"set_timing_derate -late -net_delay {number(derates['late'])}",
        "",
        "set aged [expr {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}}]",
        "if {$aged} {",
        f"  set_timing_derate -late -data -cell_delay {number(derates['aged_data'])}",
        f"  set_timing_derate -late -clock -cell_delay {number(derates['aged_clock'])}",
        "}",
        "",
        f"set typical_only [get_lib_cells -quiet */{MACRO}]",
        "if {[llength $typical_only]} {",
        f"  set_timing_derate -early -cell_delay {number(derates['macro_early'])} $typical_only",
        f"  set_timing_derate -late -cell_delay {number(derates['macro_late'])} $typical_only",
        "  if {$aged} {",
        f"    set_timing_derate -late -data -cell_delay {number(derates['macro_aged_data'])} $typical_only",
        f"    set_timing_derate -late -clock -cell_delay {number(derates['macro_aged_clock'])} $typical_only",
        "  }",
        "}",
    ]
    return "\n".join(lines) + "\n"


def derive(arguments, extra=()):
    platform = Path(arguments.platform)
    paths, macro = kit_libraries(platform, arguments.flavours)
    paths = paths + [macro] + [Path(path) for path in extra]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise Refused("missing Liberty files: " + ", ".join(missing))

    libraries = [read_liberty(path) for path in paths]
    macro_views = [library for library in libraries if library.name == MACRO]
    if len(macro_views) != 1:
        raise Refused(f"expected the one typical view of {MACRO}, found {len(macro_views)}")

    derates = requested(arguments)
    judge(libraries, derates, arguments)

    tightest = min((limit, place, library.path.name) for library in libraries for limit, place in library.limits)
    stated = sum(len(library.derates) for library in libraries)
    summary = (f"read {len(libraries)} Liberty files, tightest max_transition {tightest[0]:g} ps "
               f"({tightest[1]}, {tightest[2]}), {stated} OCV derate tables stated; "
               f"{MACRO} has one view ({', '.join(macro_views[0].operating_conditions)})")
    return sdc_text(derates, arguments), summary


def flow_flavours():
    found = []
    for config in sorted((ROOT / "flow").glob("*/config.mk")):
        match = re.search(r"^export\s+ASAP7_USE_VT\s*\??=\s*(.*)$", config.read_text(), re.MULTILINE)
        for flavour in match.group(1).split() if match else []:
            if flavour not in found:
                found.append(flavour)
    return found or FLAVOURS


def parser():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.environ.get("PLATFORM_DIR", str(Path(flow_home) / "platforms" / "asap7") if flow_home else "")
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("--platform", default=platform, help="ORFS asap7 platform folder")
    options.add_argument("--flavours", nargs="+", default=flow_flavours(), help="default: those the flow's settings use")
    options.add_argument("--library", action="append", default=[], help="a further Liberty file to hold the values to")
    options.add_argument("--ocv", type=float, default=5.0, help="percent, early and late, cells and nets")
    options.add_argument("--aged-data", type=float, default=6.0, help="percent, late, data-path cells")
    options.add_argument("--aged-clock", type=float, default=4.0, help="percent, late, clock-path cells")
    options.add_argument("--typical-view", type=float, default=10.0, help="percent, early and late, on a typical-only macro")
    options.add_argument("--data-transition", type=float, default=75.0, help="ps")
    options.add_argument("--clock-transition", type=float, default=45.0, help="ps")
    action = options.add_mutually_exclusive_group()
    action.add_argument("--output", type=Path, default=OUTPUT)
    action.add_argument("--compare", type=Path, help="compare with this file and try the refused cases")
    return options


def compare(arguments):
    text, summary = derive(arguments)
    print(summary)
    committed = arguments.compare.read_text() if arguments.compare.is_file() else ""
    if committed != text:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                   str(arguments.compare), "derived"))
        raise Refused(f"{arguments.compare} differs from what the kit gives")
    print(f"{arguments.compare} matches")

    # each doctored library must be refused, to show that the checks above still work
    cases = sorted(CASES.glob("aging_*.lib"))
    if not cases:
        raise Refused(f"no refused cases under {CASES}")
    for case in cases:
        try:
            derive(arguments, [case])
        except Refused as reason:
            print(f"refused as it should be: {reason}")
        else:
            raise Refused(f"{case} was accepted")

    # A library that is looser than the requested values everywhere must leave
    # the written file as it is, since the script takes no value from the kit.
    cases = sorted(CASES.glob("kit_looser_*.lib"))
    if not cases:
        raise Refused(f"no looser libraries under {CASES}")
    for case in cases:
        looser = looser_values(read_liberty(case), requested(arguments), arguments)
        if not looser:
            raise Refused(f"{case} states nothing looser than the requested values")
        derived, _ = derive(arguments, [case])
        if derived != text:
            raise Refused(f"{case} changed the derived file")
        print(f"refused to loosen to {case.relative_to(ROOT)}: {'; '.join(looser)}")

    # a limit asked above the kit's own must be refused too
    try:
        derive(argparse.Namespace(**{**vars(arguments), "data_transition": 400.0}))
    except Refused as reason:
        print(f"refused as it should be: {reason}")
    else:
        raise Refused("a 400 ps data transition was accepted")


def main():
    arguments = parser().parse_args()
    if not arguments.platform:
        print("aging_derates: set FLOW_HOME or PLATFORM_DIR, or give --platform", file=sys.stderr)
        return 1
    try:
        if arguments.compare:
            compare(arguments)
        else:
            text, summary = derive(arguments, arguments.library)
            print(summary)
            arguments.output.write_text(text)
            print(f"wrote {arguments.output}")
    except Refused as reason:
        print(f"aging_derates: {reason}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
