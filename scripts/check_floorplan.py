"""Hold a placed or routed level and the flow's settings to the floorplan, scan and layer targets (openroad -python)."""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CASE = CASES / "floorplan_bad"
CASE_FAILS = {"macros"}

# case, level, items run, items that must fail
LAYER_ITEMS = ("vt", "wires", "supply", "clock")
LAYER_CASES = [
    ("layers_good", "prb_channel", LAYER_ITEMS, set()),
    ("layers_slvt", "prb_channel", LAYER_ITEMS, {"vt"}),
    ("layers_signal_m1", "prb_channel", LAYER_ITEMS, {"wires"}),
    ("layers_trunk_m2", "prb_channel", LAYER_ITEMS, {"clock"}),
    ("layers_supply_m4", "prb_channel", LAYER_ITEMS, {"supply"}),
    ("layers_mesh", "prb_channel", ("supply",), {"supply"}),
    ("layers_mesh", "prb_top", ("supply",), set()),
    ("layers_mesh_pad", "prb_top", ("supply",), {"supply"}),
]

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
        "trunk_layers": ("M5", "M6"),
        "supply_layers": {"M1": "FOLLOWPIN", "M2": "FOLLOWPIN", "M5": "STRIPE", "M6": "STRIPE"},
        "clocks": ("clk",),
        "chains": 12,
        "own_chains": 12,
        "pins": [("south", r".*")],
    },
    "prb_top": {
        "max_routing_layer": "M7",
        "trunk_layers": ("M6", "M7"),
        "supply_layers": {"M1": "FOLLOWPIN", "M2": "FOLLOWPIN", "M5": "STRIPE", "M6": "STRIPE",
                          "M7": "STRIPE", "M8": "STRIPE", "M9": "STRIPE"},
        "clocks": ("clk", "reg_clk"),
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

SLVT_LIMIT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NO_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NO_LOGIC_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# A wire may leave its layers near a pin, because the router climbs from the
# pin's layer inside the pin's global routing cell (0.57 um here) and may jog
# into the next one. A piece at most two cells long that lies within that
# distance of one of the net's pins is taken as pin access.
STUB = 1.14

# pdngen fills the middle layers of a stacked via to their minimum area
VIA_FILL = 0.5


class Report:
    def __init__(self, quiet=False):
        self.results = {}
        self.skipped = {}
        self.quiet = quiet

    def item(self, name, passed, text):
        self.results[name] = self.results.get(name, True) and passed
        self.show("PASS" if passed else "FAIL", name, text)

    def skip(self, name, reason):
        self.skipped[name] = reason
        self.show("NOT RUN", name, reason)

    def figures(self, lines):
        for line in lines:
            self.show("", "", line)

    def show(self, status, name, text):
        if not self.quiet:
            print(f"{status:8s}{name:12s} {text}".rstrip())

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


def check_utilization(report, block, routed):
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
    # The outline is fixed, and the clock tree and hold repair still add cells
    # after placement, so a placed design is held only to the upper bound.
    if routed:
        passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
        target = f"target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}"
    else:
        passed = utilization <= UTILIZATION + UTILIZATION_TOLERANCE
        target = f"at most {UTILIZATION + UTILIZATION_TOLERANCE:g} before the clock tree, {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g} routed"
    report.item("utilization", passed, f"{utilization:.1f}% of a {core_area:.0f} um2 core ({target})")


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


def routing_levels(block):
    return {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()
            if layer.getRoutingLevel() > 0}


def check_threshold(report, block):
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NO_LOGIC_TYPES or NO_LOGIC.match(master.getName()):
            continue
        match = THRESHOLD.search(master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.add(master.getName())
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError("the design has no standard cells")
    share = {flavour: 100 * count / cells for flavour, count in counts.items()}
    misses = []
    if share["SL"] > SLVT_LIMIT:
        misses.append(f"more than {SLVT_LIMIT:g}%")
    if unknown:
        misses.append(f"{len(unknown)} masters of no known threshold voltage ({', '.join(sorted(unknown)[:3])})")
    report.item("vt", not misses, f"SLVT {counts['SL']} of {cells} cells, {share['SL']:.1f}% "
                f"(at most {SLVT_LIMIT:g}%, taps, fill and decap left out)" + (f": {'; '.join(misses)}" if misses else ""))
    report.figures([f"{name:5s} {counts[flavour]:8d} cells {share[flavour]:6.1f}%"
                    for name, flavour in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL"))])


class ClockTree:
    def __init__(self):
        self.trunk = {}
        self.leaves = {}
        self.sinks = {"register": 0, "sram": 0, "partition": 0, "gate": 0, "repeater": 0, "dummy": 0, "other": 0}
        self.untraced = []


def single_output(inst):
    outputs = [term for term in inst.getITerms() if term.getIoType() == "OUTPUT"]
    return outputs[0].getNet() if len(outputs) == 1 else None


def trace_clocks(block, level):
    """Every net of the clock trees, split into trunk and leaves.

    A leaf net carries the clock pin of a register, an SRAM or a clock gate. The
    trunk is every other net, from the clock port down to the inputs of the last
    buffers above the leaves.
    """
    tree = ClockTree()
    pending = []
    for name in LEVELS[level]["clocks"]:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise ValueError(f"the design has no clock port {name}")
        pending.append(bterm.getNet())
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        leaf = partition = False
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            signal_inputs = [term for term in inst.getITerms()
                             if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"]
            if master.isBlock():
                kind = "other" if pin != "clk" else "sram" if master.getName().startswith("fakeram") else "partition"
            elif iterm.getSigType() == "CLOCK":
                kind = "gate" if CLOCK_GATE.match(master.getName()) else "register"
            elif REPEATER.match(master.getName()) and len(signal_inputs) == 1:
                kind = "repeater" if single_output(inst) else "dummy"
            else:
                kind = "other"
            tree.sinks[kind] += 1
            if kind in ("gate", "repeater") and single_output(inst):
                pending.append(single_output(inst))
            leaf |= kind in ("register", "sram", "gate")
            partition |= kind == "partition"

        # A net that reaches a partition's clock pin stays trunk even where it
        # also clocks the top's own registers.
        (tree.leaves if leaf and not partition else tree.trunk)[net.getName()] = net

    tree.untraced = sorted(net.getName() for net in block.getNets()
                           if net.getSigType() == "CLOCK" and net.getName() not in seen)
    return tree


def wire_pieces(net):
    """Layer, via top layer (None for a segment) and box of each piece of a routed net."""
    wire = net.getWire()
    if not wire:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            piece = shape.shape
            box = (piece.xMin(), piece.yMin(), piece.xMax(), piece.yMax())
            if piece.isVia():
                via = piece.getTechVia() or piece.getVia()
                yield via.getBottomLayer().getName(), via.getTopLayer().getName(), box
            else:
                yield shape.layer.getName(), None, box


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            boxes += list(pin.getBoxes())
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def segment_length(box):
    width, height = box[2] - box[0], box[3] - box[1]
    return max(width, height) - min(width, height)


def pin_stub(block, box, pins):
    reach = STUB * block.getDbUnitsPerMicron()
    if segment_length(box) > reach:
        return False
    return any(max(0, pin[0] - box[2], box[0] - pin[2]) + max(0, pin[1] - box[3], box[1] - pin[3]) <= reach
               for pin in pins)


def routed_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()]


def not_routed(report, name, required, reason):
    if required:
        report.item(name, False, f"{reason}, but the database was given as routed")
    else:
        report.skip(name, reason)


def check_wires(report, block, settings, tree, nets, required):
    if not nets:
        not_routed(report, "wires", required, "no signal wires yet, the design is not routed")
        return
    levels = routing_levels(block)
    lowest = settings.get("MIN_ROUTING_LAYER")
    if lowest not in levels:
        raise ValueError(f"MIN_ROUTING_LAYER is {lowest or 'unset'} in the settings")
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    vias = 0
    stubs = []
    misses = []
    for net in nets:
        column = 1 if net.getName() in tree.trunk else 2 if net.getName() in tree.leaves else 0
        pins = None
        for layer, top, box in wire_pieces(net):
            if top:
                vias += 1
                continue
            lengths.setdefault(layer, [0.0, 0.0, 0.0])[column] += segment_length(box) / dbu
            if levels[layer] < levels[lowest]:
                pins = pins if pins is not None else pin_boxes(net)
                if pin_stub(block, box, pins):
                    stubs.append(segment_length(box) / dbu)
                else:
                    misses.append(f"{net.getName()} {segment_length(box) / dbu:.2f} um on {layer}")
    report.item("wires", not misses, f"{len(nets)} routed nets at or above {lowest}, {len(stubs)} pin stubs below it "
                f"(at most {STUB:g} um and as near a pin)"
                + (f": {len(misses)} longer pieces below {lowest} ({'; '.join(misses[:3])})" if misses else ""))
    rows = [f"{'layer':6s} {'signal um':>11s} {'trunk um':>11s} {'leaf um':>11s}"]
    for layer in sorted(lengths, key=levels.get):
        rows.append(f"{layer:6s} " + " ".join(f"{value:11.1f}" for value in lengths[layer]))
    totals = [sum(row[column] for row in lengths.values()) for column in range(3)]
    rows.append(f"{'all':6s} " + " ".join(f"{value:11.1f}" for value in totals) + f"   {vias} vias")
    rows.append(f"longest pin stub {max(stubs, default=0):.3f} um")
    report.figures(rows)


def check_clock(report, block, level, tree, required):
    low, high = LEVELS[level]["trunk_layers"]
    sinks = tree.sinks
    summary = (f"{len(tree.trunk)} trunk and {len(tree.leaves)} leaf nets from {', '.join(LEVELS[level]['clocks'])}, "
               f"{sinks['register']} register, {sinks['sram']} SRAM and {sinks['partition']} partition clock pins, "
               f"{sinks['gate']} clock gates, {sinks['repeater']} buffers, {sinks['dummy']} dummy loads, "
               f"{sinks['other']} other loads")
    wired = [net for net in tree.trunk.values() if net.getWire()]
    if not any(net.getWire() for net in list(tree.trunk.values()) + list(tree.leaves.values())):
        not_routed(report, "clock", required, f"no clock wires yet ({summary})")
        return
    levels = routing_levels(block)
    dbu = block.getDbUnitsPerMicron()
    stubs = []
    pieces = []
    misses = []
    if tree.untraced:
        misses.append(f"{len(tree.untraced)} clock nets not reached from the clock ports "
                      f"({', '.join(tree.untraced[:3])})")
    if not tree.trunk:
        misses.append("no trunk")
    for net in wired:
        pins = None
        for layer, top, box in wire_pieces(net):
            if top or levels[low] <= levels[layer] <= levels[high]:
                continue
            pins = pins if pins is not None else pin_boxes(net)
            if levels[layer] < levels[low] and pin_stub(block, box, pins):
                stubs.append(segment_length(box) / dbu)
            else:
                pieces.append((segment_length(box) / dbu, f"{net.getName()} {segment_length(box) / dbu:.2f} um on {layer}"))
    if pieces:
        pieces.sort(reverse=True)
        misses.append(f"{len(pieces)} other pieces off them, {sum(piece[0] for piece in pieces):.1f} um "
                      f"({'; '.join(piece[1] for piece in pieces[:3])})")
    report.item("clock", not misses, f"trunk wires on {low}-{high} but for {len(stubs)} pin stubs "
                f"(at most {STUB:g} um and as near a pin)" + (f": {'; '.join(misses)}" if misses else ""))
    report.figures([summary, f"longest pin stub {max(stubs, default=0):.3f} um"])


def check_supply(report, block, level, required):
    allowed = LEVELS[level]["supply_layers"]
    levels = routing_levels(block)
    low, high = min(levels[name] for name in allowed), max(levels[name] for name in allowed)
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    fills = 0
    vias = 0
    misses = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        pieces = []
        for swire in net.getSWires():
            for piece in swire.getWires():
                box = (piece.xMin(), piece.yMin(), piece.xMax(), piece.yMax())
                if piece.isVia():
                    via = piece.getTechVia() or piece.getBlockVia()
                    pieces.append((via.getBottomLayer().getName(), via.getTopLayer().getName(), box, ""))
                else:
                    pieces.append((piece.getTechLayer().getName(), None, box, piece.getWireShapeType()))
        pieces += [(layer, top, box, "") for layer, top, box in wire_pieces(net)]
        for layer, top, box, kind in pieces:
            where = f"at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f})"
            if top:
                vias += 1
                if not low <= levels[layer] < levels[top] <= high:
                    misses.append(f"{net.getName()} via {layer}-{top} {where}")
            elif allowed.get(layer) == kind:
                lengths[layer] = lengths.get(layer, 0.0) + max(box[2] - box[0], box[3] - box[1]) / dbu
            elif kind == "DRCFILL" and low < levels[layer] < high and max(box[2] - box[0], box[3] - box[1]) <= VIA_FILL * dbu:
                fills += 1
            else:
                misses.append(f"{net.getName()} {(kind or 'wire').lower()} on {layer} {where}")
    if not lengths and not misses:
        not_routed(report, "supply", required, "no supply wires yet")
        return
    layers = "; ".join(f"{term} on {', '.join(layer for layer in allowed if allowed[layer] == kind)}"
                       for kind, term in (("FOLLOWPIN", "followpins"), ("STRIPE", "straps")))
    report.item("supply", not misses, f"{layers} and vias between them"
                + (f": {len(misses)} other shapes ({'; '.join(misses[:3])})" if misses else ""))
    rows = [f"{layer:6s} {lengths.get(layer, 0.0):11.1f} um" for layer in allowed]
    rows.append(f"{vias} vias, {fills} via fills of at most {VIA_FILL:g} um")
    report.figures(rows)


def check(report, block, level, settings, source, only=None, routed=False):
    found = {}

    def clock_tree():
        if "tree" not in found:
            found["tree"] = trace_clocks(block, level)
        return found["tree"]

    def nets():
        if "nets" not in found:
            found["nets"] = routed_nets(block)
        return found["nets"]

    items = [("pins", lambda: check_pins(report, block, level)),
             ("chains", lambda: check_chains(report, block, level, settings)),
             ("layers", lambda: check_layers(report, level, settings, source)),
             ("vt", lambda: check_threshold(report, block)),
             ("supply", lambda: check_supply(report, block, level, routed)),
             ("wires", lambda: check_wires(report, block, settings, clock_tree(), nets(), routed)),
             ("clock", lambda: check_clock(report, block, level, clock_tree(), routed))]
    if level == "prb_channel":
        items = [("utilization", lambda: check_utilization(report, block, routed)),
                 ("aspect", lambda: check_aspect(report, block)),
                 ("keepout", lambda: check_keepout(report, block)),
                 ("macros", lambda: check_sram_columns(report, block))] + items
    else:
        items = [("macros", lambda: check_partitions(report, block))] + items
    for name, run in items:
        if only and name not in only:
            continue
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


def self_test():
    """Every doctored case must fail exactly its wrong items, or the checks have stopped working."""
    lefs = platform_lefs()
    runs = [(CASE, "prb_channel", None, CASE_FAILS, CASE.with_suffix(".mk"), False)]
    runs += [(CASES / name, level, items, fails, CASES / "layers.mk", True)
             for name, level, items, fails in LAYER_CASES]
    passed = True
    for case, level, items, fails, settings_file, routed in runs:
        report = Report(quiet=True)
        block = load(case.with_suffix(".def"), lefs)
        check(report, block, level, read_settings(settings_file), settings_file, only=items, routed=routed)
        failed = report.failed()
        unjudged = sorted(set(items or ()) - set(report.results))
        name = f"{case.with_suffix('.def').relative_to(ROOT)} as {level}"
        if failed != fails or unjudged:
            passed = False
            print(f"FAIL    case        {name} failed {sorted(failed) or 'nothing'}, expected {sorted(fails) or 'nothing'}"
                  + (f", did not judge {', '.join(unjudged)}" if unjudged else ""))
        else:
            print(f"PASS    case        {name} fails {', '.join(sorted(failed)) or 'nothing'} and nothing else")
    return passed


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("level", nargs="?", choices=sorted(LEVELS))
    options.add_argument("design", nargs="?", help="a level's .odb at any stage, or a .def read with the kit's LEFs")
    options.add_argument("--settings", help="the flow's settings (default: build/LEVEL/flow_vars.tcl, else flow/LEVEL/config.mk)")
    options.add_argument("--lef", action="append", default=[], help="a further LEF for a .def, such as a partition's abstract")
    options.add_argument("--routed", action="store_true", help="fail the wire, supply and clock items if there is nothing to judge")
    options.add_argument("--self-test", action="store_true", help="run the doctored cases in tests/cases only")
    arguments = options.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.design:
        options.error("a level and a design are needed without --self-test")

    settings_file = Path(arguments.settings) if arguments.settings else ROOT / "build" / arguments.level / "flow_vars.tcl"
    if not arguments.settings and not settings_file.is_file():
        settings_file = ROOT / "flow" / arguments.level / "config.mk"
    if not settings_file.is_file():
        print(f"check_floorplan: no settings file {settings_file}", file=sys.stderr)
        return 1

    cases_passed = self_test()

    lefs = platform_lefs() + [Path(lef) for lef in arguments.lef] if arguments.design.endswith(".def") else []
    block = load(arguments.design, lefs)
    report = Report()
    print(f"{arguments.level}: {arguments.design}, settings from {settings_file}")
    check(report, block, arguments.level, read_settings(settings_file), settings_file, routed=arguments.routed)
    failed = report.failed()
    verdict = "FAIL" if failed or not cases_passed else "PASS"
    print(f"floorplan {verdict}: {len(report.results) - len(failed)} of {len(report.results)} items passed"
          + (f", {len(report.skipped)} not run ({', '.join(report.skipped)})" if report.skipped else ""))
    return 1 if failed or not cases_passed else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
