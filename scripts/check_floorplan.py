"""Hold a placed level and the flow's settings to the floorplan and scan targets (openroad -python)."""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
CASE_FAILS = {"macros"}

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT = 12.0
EDGE_TOLERANCE = 1.0
CHANNEL_WIDTH = 12.0

LEVELS = {
    "prb_channel": {
        "max_routing_layer": "M6",
        "chains": 12,
        "own_chains": 12,
        "pins": [("south", r".*")],
    },
    "prb_top": {
        "max_routing_layer": "M7",
        "chains": 104,
        "own_chains": 8,
        "pins": [
            ("west", r"bin_.*"),
            ("east", r"res_.*"),
            ("north", r"desc_.*|reg_.*|clk|rst_n"),
            ("south", r"scan_.*"),
        ],
    },
}

# column, orientation and set of the partition's SRAMs, west to east
SRAM_COLUMNS = [("MY", "a"), ("R0", "a"), ("MY", "b"), ("R0", "b")]

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
CHAIN_LIMIT = 500


class Report:
    def __init__(self, quiet=False):
        self.results = {}
        self.quiet = quiet

    def item(self, name, passed, text):
        self.results[name] = self.results.get(name, True) and passed
        if not self.quiet:
            print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {text}")

    def failed(self):
        return {name for name, passed in self.results.items() if not passed}


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = (re.match(r"\s*set\s+::env\((\w+)\)\s+\{(.*)\}\s*$", line)
                 or re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line))
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def check_utilization(report, block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise ValueError("the design has no core area yet")
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100 * used / core_area
    passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.item("utilization", passed, f"{utilization:.1f}% of a {core_area:.0f} um2 core "
                f"(target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g})")


def check_aspect(report, block):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    passed = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    report.item("aspect", passed, f"core {width:.3f} x {height:.3f} um, height {aspect:.4f} times the width "
                f"(target {ASPECT:g} +- {100 * ASPECT_TOLERANCE:g}%)")


def wire_boxes(block, net):
    boxes = []
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                boxes.append(box_um(block, shape.shape.getBox()))
    for special in net.getSWires():
        for piece in special.getWires():
            boxes.append(box_um(block, piece.getBox()))
    return boxes


def check_keepout(report, block):
    die = box_um(block, block.getDieArea())
    if die[2] - die[0] < KEEPOUT or die[3] - die[1] < KEEPOUT:
        raise ValueError("the design has no die area yet")
    corner = [die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3]]
    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_um(block, inst.getBBox()), corner)]
    wires = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(overlaps(box, corner) for box in wire_boxes(block, net)):
            wires.add(net.getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                if any(overlaps(box_um(block, box), corner) for box in pin.getBoxes()):
                    wires.add(net.getName())
    named = sorted(cells + list(wires))[:3]
    report.item("keepout", not cells and not wires,
                f"{KEEPOUT:g} x {KEEPOUT:g} um at the north-east corner holds {len(cells)} cells "
                f"and {len(wires)} signal nets" + (f" ({', '.join(named)})" if named else ""))


def pin_edge(block, bterm):
    die = box_um(block, block.getDieArea())
    edges = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x1, y1, x2, y2 = box_um(block, box)
            if y1 <= die[1] + EDGE_TOLERANCE:
                edges.add("south")
            if y2 >= die[3] - EDGE_TOLERANCE:
                edges.add("north")
            if x1 <= die[0] + EDGE_TOLERANCE:
                edges.add("west")
            if x2 >= die[2] - EDGE_TOLERANCE:
                edges.add("east")
    return edges


def check_pins(report, block, level):
    wrong = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        edge = next((side for side, pattern in LEVELS[level]["pins"]
                     if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), "no edge named")
        edges = pin_edge(block, bterm)
        if not bterm.getBPins():
            unplaced.append(name)
        elif edges != {edge}:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, not {edge}")
    sides = ", ".join(f"{pattern} {side}" for side, pattern in LEVELS[level]["pins"])
    report.item("pins", not wrong and not unplaced,
                f"{count} pins, {len(unplaced)} unplaced, {len(wrong)} on the wrong edge ({sides})"
                + (f": {'; '.join(wrong[:3])}" if wrong else ""))


def check_sram_columns(report, block):
    core = box_um(block, block.getCoreArea())
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    columns = {}
    for inst in rams:
        columns.setdefault(round(microns(block, inst.getBBox().xMin()), 1), []).append(inst)
    misses = []
    if len(rams) != 8 or len(columns) != 4 or any(len(column) != 2 for column in columns.values()):
        misses.append(f"{len(rams)} SRAMs in {len(columns)} columns, expected 8 in 4 columns of 2")
    for index, x in enumerate(sorted(columns)[:4]):
        orient, bank_set = SRAM_COLUMNS[index]
        for inst in columns[x]:
            if inst.getOrient() != orient:
                misses.append(f"{inst.getName()} in column {index} is {inst.getOrient()}, not {orient}")
            if not re.search(rf"u_sram_{bank_set}\d", inst.getName()):
                misses.append(f"{inst.getName()} in column {index} is not in set {bank_set.upper()}")
    if len(columns) == 4:
        west = min(columns)
        east = max(microns(block, inst.getBBox().xMax()) for inst in columns[max(columns)])
        if west - core[0] > EDGE_TOLERANCE:
            misses.append(f"column 0 stands {west - core[0]:.2f} um off the west edge")
        if core[2] - east > EDGE_TOLERANCE:
            misses.append(f"column 3 stands {core[2] - east:.2f} um off the east edge")
    report.item("macros", not misses, "columns MY, R0, MY, R0 west to east, set A in columns 0 and 1"
                + (f": {'; '.join(misses[:3])}" if misses else f", {len(rams)} SRAMs"))


def check_partitions(report, block):
    parts = {}
    for inst in block.getInsts():
        match = re.search(r"u_channel(\d)$|g_channel\[(\d)\]\.u_channel$", inst.getName())
        if match and inst.getMaster().getName() == "prb_channel":
            parts[int(match.group(1) or match.group(2))] = inst
    misses = []
    if sorted(parts) != list(range(8)):
        misses.append(f"found channels {sorted(parts)}, expected 0 to 7")
    for row, orient, channels in (("north", "R0", range(0, 4)), ("south", "MX", range(4, 8))):
        present = [parts[channel] for channel in channels if channel in parts]
        for inst in present:
            if inst.getOrient() != orient:
                misses.append(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
        boxes = [box_um(block, inst.getBBox()) for inst in present]
        for west, east in zip(boxes, boxes[1:]):
            if east[0] <= west[0]:
                misses.append(f"the {row} row is not in channel order west to east")
            elif east[0] - west[2] > CHANNEL_WIDTH + 1e-3:
                misses.append(f"a {east[0] - west[2]:.2f} um channel in the {row} row")
        if row == "north" and len(parts) == 8:
            if min(box[1] for box in boxes) < max(box_um(block, parts[c].getBBox())[3] for c in range(4, 8)):
                misses.append("the north row does not stand above the south row")
    report.item("macros", not misses, "channels 0 to 3 R0 north, 4 to 7 MX south, west to east, "
                f"channels at most {CHANNEL_WIDTH:g} um" + (f": {'; '.join(misses[:3])}" if misses else ""))


def through_buffers(net, depth=64, seen=None):
    """The sinks that a net reaches through buffers and inverters."""
    seen = set() if seen is None else seen
    if net.getName() in seen:
        return []
    seen.add(net.getName())
    sinks = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        master = iterm.getInst().getMaster()
        outputs = [term for term in iterm.getInst().getITerms() if term.getIoType() == "OUTPUT"]
        signal_inputs = [term for term in iterm.getInst().getITerms()
                         if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"]
        repeater = (not master.isBlock() and len(outputs) == 1 and len(signal_inputs) == 1
                    and re.match(r"^(BUF|INV|HB)", master.getName()))
        if repeater and depth > 0 and outputs[0].getNet():
            sinks += through_buffers(outputs[0].getNet(), depth - 1, seen)
        else:
            sinks.append(iterm)
    sinks += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return sinks


def trace_chain(block, index):
    """Flops on the chain from scan_in[index], and where it ends."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    flops = 0
    seen = set()
    while net:
        next_nets = []
        ports = []
        for sink in through_buffers(net):
            if isinstance(sink, tuple):
                if sink[1].startswith("scan_out"):
                    ports.append(sink[1])
                continue
            inst = sink.getInst()
            name = sink.getMTerm().getName()
            if inst.getMaster().isBlock() and name.startswith("scan_in"):
                out = inst.findITerm(name.replace("scan_in", "scan_out"))
                next_nets.append(out.getNet() if out else None)
            elif SCAN_FLOP.match(inst.getMaster().getName()) and name == "SI":
                if inst.getName() in seen:
                    return flops, "a loop"
                seen.add(inst.getName())
                flops += 1
                out = next((term for term in inst.getITerms() if term.getIoType() == "OUTPUT"), None)
                next_nets.append(out.getNet() if out else None)
        if len(next_nets) + len(ports) > 1:
            return flops, "a fork"
        if ports:
            return flops, ports[0]
        if not next_nets:
            return flops, "nothing"
        net = next_nets[0]
    return flops, "nothing"


def check_chains(report, block, level, settings):
    expected = LEVELS[level]["chains"]
    limit = min(CHAIN_LIMIT, int(settings.get("SCAN_CHAIN_LIMIT", CHAIN_LIMIT)))
    ports = sum(1 for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain_flops = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    lengths = []
    broken = []
    unstitched = 0
    for index in range(ports):
        flops, end = trace_chain(block, index)
        if end != f"scan_out[{index}]":
            broken.append(f"scan_in[{index}] ends at {end}")
            unstitched += flops == 0 and end == "nothing"
        lengths.append(flops)
    stitched = sum(lengths)
    misses = []
    if ports != expected:
        misses.append(f"{ports} chains, expected {expected}")
    own = settings.get("SCAN_CHAINS", "unset")
    if own != str(LEVELS[level]["own_chains"]):
        misses.append(f"SCAN_CHAINS is {own} in the settings, expected {LEVELS[level]['own_chains']}")
    if broken and unstitched == len(broken):
        misses.append(f"not stitched yet, {unstitched} scan_in ports reach no scan flop")
    elif broken:
        misses.append(f"{len(broken)} chains broken ({'; '.join(broken[:3])})")
    if lengths and max(lengths) > limit:
        misses.append(f"longest chain {max(lengths)} flops, more than {limit}")
    if stitched != len(scan_flops):
        misses.append(f"{len(scan_flops) - stitched} of {len(scan_flops)} scan flops on no chain")
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops with a scan twin not swapped")
    text = f"{ports} chains"
    if lengths:
        own = "own " if level == "prb_top" else ""
        text += f", {min(lengths)} to {max(lengths)} {own}flops each, {stitched} in all"
    report.item("chains", not misses, text + (f": {'; '.join(misses)}" if misses else f" (at most {limit})"))


def check_layers(report, level, settings, source):
    wanted = LEVELS[level]["max_routing_layer"]
    found = settings.get("MAX_ROUTING_LAYER", "unset")
    report.item("layers", found == wanted, f"MAX_ROUTING_LAYER {found} in {source} (target {wanted})")


def check(report, block, level, settings, source):
    items = [("pins", lambda: check_pins(report, block, level)),
             ("chains", lambda: check_chains(report, block, level, settings)),
             ("layers", lambda: check_layers(report, level, settings, source))]
    if level == "prb_channel":
        items = [("utilization", lambda: check_utilization(report, block)),
                 ("aspect", lambda: check_aspect(report, block)),
                 ("keepout", lambda: check_keepout(report, block)),
                 ("macros", lambda: check_sram_columns(report, block))] + items
    else:
        items = [("macros", lambda: check_partitions(report, block))] + items
    for name, run in items:
        try:
            run()
        except Exception as error:
            report.item(name, False, f"could not be judged: {type(error).__name__}: {error}")


def load(path, lefs):
    db = odb.dbDatabase.create()
    if str(path).endswith(".odb"):
        odb.read_db(db, str(path))
    else:
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return chip.getBlock()


def platform_lefs():
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7")
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef", platform / "lef" / "fakeram_256x64.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    missing = [str(lef) for lef in lefs if not lef.is_file()]
    if missing:
        raise SystemExit(f"check_floorplan: missing LEF {', '.join(missing)}; set FLOW_HOME or PLATFORM_DIR")
    return lefs


def refuse_case():
    """The doctored floorplan must fail exactly its wrong item, or the checks have stopped working."""
    report = Report(quiet=True)
    block = load(CASE.with_suffix(".def"), platform_lefs())
    settings_file = CASE.with_suffix(".mk")
    check(report, block, "prb_channel", read_settings(settings_file), settings_file)
    failed = report.failed()
    if failed != CASE_FAILS:
        print(f"FAIL  case         {CASE.with_suffix('.def').relative_to(ROOT)} failed {sorted(failed) or 'nothing'}, "
              f"expected {sorted(CASE_FAILS)}")
        return False
    print(f"PASS  case         {CASE.with_suffix('.def').relative_to(ROOT)} fails {', '.join(sorted(failed))} and nothing else")
    return True


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("level", choices=sorted(LEVELS))
    options.add_argument("design", help="placed .odb, or .def read with the kit's LEFs")
    options.add_argument("--settings", help="the flow's settings (default: build/LEVEL/flow_vars.tcl, else flow/LEVEL/config.mk)")
    options.add_argument("--lef", action="append", default=[], help="a further LEF for a .def, such as a partition's abstract")
    arguments = options.parse_args()

    settings_file = Path(arguments.settings) if arguments.settings else ROOT / "build" / arguments.level / "flow_vars.tcl"
    if not arguments.settings and not settings_file.is_file():
        settings_file = ROOT / "flow" / arguments.level / "config.mk"
    if not settings_file.is_file():
        print(f"check_floorplan: no settings file {settings_file}", file=sys.stderr)
        return 1

    case_passed = refuse_case()

    lefs = platform_lefs() + [Path(lef) for lef in arguments.lef] if arguments.design.endswith(".def") else []
    block = load(arguments.design, lefs)
    report = Report()
    print(f"{arguments.level}: {arguments.design}, settings from {settings_file}")
    check(report, block, arguments.level, read_settings(settings_file), settings_file)
    failed = report.failed()
    print(f"floorplan {'FAIL' if failed or not case_passed else 'PASS'}: {len(report.results) - len(failed)} of "
          f"{len(report.results)} items passed")
    return 1 if failed or not case_passed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
