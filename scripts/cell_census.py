"""Count a level's cells by what they do, from a synthesized or placed database.

Run as: openroad -exit -no_splash -python scripts/cell_census.py LEVEL DATABASE
"""

import os
import re
import sys
from collections import defaultdict

import odb

# registers that the multipliers and adders end in, by unit
ARITHMETIC = {
    "prb_channel": {
        "input products": re.compile(r"^u_input\.(s3_part|acc)_[iq]\["),
        "accumulator adders": re.compile(r"^(u_accumulate\.write_data|u_store\.ram_wdata)\["),
        "interpolator multiply-add": re.compile(
            r"^u_interpolate\.(p_part|g_total\[\d+\]\.lane_products|sum_[iq])\["),
    },
    "prb_top": {},
}

# cells that the flow adds after synthesis, by the prefix that each step gives its cells
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clktrunk|delaybuf)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair and port buffers", re.compile(r"^(place|load_slew|wire|max_cap|max_length|rebuffer|split|input|output|fanout)\d")),
]

ORDER = ["flops", "clock gates", "input products", "accumulator adders", "interpolator multiply-add",
         "other logic", "tie cells", "clock tree", "hold buffers", "repair and port buffers", "taps", "macros", "fill"]


def is_flop(master):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", master) is not None


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ARITHMETIC:
        print("usage: openroad -python scripts/cell_census.py prb_channel|prb_top DATABASE", file=sys.stderr)
        return 2
    level, path = sys.argv[1:]
    if not os.path.isfile(path):
        print(f"cell_census: no database {path}", file=sys.stderr)
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    arithmetic = ARITHMETIC[level]
    micron = block.getDbUnitsPerMicron()

    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        if kind == "CORE_SPACER":
            kinds[inst.getName()] = "fill"
        elif kind == "CORE_WELLTAP":
            kinds[inst.getName()] = "taps"
        elif kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
            kinds[inst.getName()] = "tie cells"
        elif kind == "BLOCK":
            kinds[inst.getName()] = "macros"
        elif kind != "CORE":
            print(f"cell_census: {inst.getName()} has master type {kind}", file=sys.stderr)
            return 1
        elif is_flop(name):
            kinds[inst.getName()] = "flops"
        elif name.startswith("ICG"):
            kinds[inst.getName()] = "clock gates"
        elif any(iterm.isOutputSignal() and iterm.getNet() and iterm.getNet().getSigType() == "CLOCK"
                 for iterm in inst.getITerms()):
            kinds[inst.getName()] = "clock tree"
        else:
            added = [label for label, pattern in ADDED if pattern.match(inst.getName())]
            kinds[inst.getName()] = added[0] if added else "logic"

    # What each logic cell reaches, one bit for each unit's arithmetic registers
    # and the top bit for anything else. A cell counts to a unit's arithmetic
    # only if it reaches nothing else, so operand selects count with it.
    units = list(arithmetic)
    elsewhere = 1 << len(units)
    reach = {}

    def sink(inst):
        kind = kinds[inst.getName()]
        if kind == "flops":
            name = inst.getName().replace("\\", "")
            for bit, unit in enumerate(units):
                if arithmetic[unit].match(name):
                    return 1 << bit
            return elsewhere
        if kind in ("logic", "clock tree", "hold buffers", "repair and port buffers"):
            return None
        return elsewhere

    def fanout(inst):
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getBTerms():
                yield None, elsewhere
            for load in net.getITerms():
                if load.isInputSignal():
                    other = load.getInst()
                    yield other, sink(other)

    for inst in block.getInsts():
        if kinds[inst.getName()] != "logic" or inst.getName() in reach:
            continue
        stack = [(inst, iter(list(fanout(inst))))]
        reach[inst.getName()] = 0
        while stack:
            current, loads = stack[-1]
            step = next(loads, None)
            if step is None:
                stack.pop()
                if stack:
                    reach[stack[-1][0].getName()] |= reach[current.getName()]
                continue
            other, bits = step
            if bits is not None:
                reach[current.getName()] |= bits
            elif other.getName() in reach:
                reach[current.getName()] |= reach[other.getName()]
            else:
                reach[other.getName()] = 0
                stack.append((other, iter(list(fanout(other)))))

    counts = defaultdict(int)
    areas = defaultdict(float)
    for inst in block.getInsts():
        kind = kinds[inst.getName()]
        if kind == "logic":
            bits = reach[inst.getName()]
            kind = units[bits.bit_length() - 1] if bits and bits & (bits - 1) == 0 and bits != elsewhere else "other logic"
        master = inst.getMaster()
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / micron / micron

    print(f"{level} {path}")
    print(f"{'kind':<26} {'cells':>8} {'um2':>10}")
    for kind in ORDER:
        print(f"{kind:<26} {counts[kind]:>8} {areas[kind]:>10.1f}")
    placed = sum(counts[kind] for kind in ORDER if kind not in ("taps", "macros", "fill"))
    print(f"{'cells without taps, macros and fill':<36} {placed:>8}")
    return 0


sys.exit(main())
