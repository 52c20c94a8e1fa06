#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.dont_write_bytecode = True

sys.path.insert(0, str(Path(__file__).resolve().parent))
import asap7_models
from netlist import NetlistError, read_netlist

PROJECT_DIR = Path(__file__).resolve().parents[2]
CASES = PROJECT_DIR / "tests/cases"
CHAIN_LIMIT = 500
COMPARED_BITS = 64
WALK_LIMIT = 20000

# self-test: arguments and the text that the failure must contain
SELF_TESTS = [
    ("good chains", ["--netlist", "scan_good.v", "--chains", "scan_good_chains.txt"], None),
    ("broken chain", ["--netlist", "scan_broken.v", "--chains", "scan_good_chains.txt"], "scan_out[1]: broken"),
    ("reordered list", ["--netlist", "scan_good.v", "--chains", "scan_reordered_chains.txt"], "chain 2 differs from the list at flop 2"),
    ("over-long chain", ["--netlist", "scan_good.v", "--chains", "scan_good_chains.txt", "--limit", "4"], "scan_out[2]: 5 flops, over the limit of 4"),
    ("clock gate off in shift", ["--netlist", "scan_clock_gate.v", "--chains", "scan_good_chains.txt"], "scan_out[0]: no shifted pattern"),
]


class ChainError(Exception):
    pass


@dataclass
class Chain:
    scan_out: tuple
    scan_in: tuple = None
    flops: list = field(default_factory=list)
    inversions: int = 0
    clocks: set = field(default_factory=set)
    error: str = ""


def bit_name(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}
        self.chains = {}

    def outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name for name, direction in module.directions.items() if direction == "output"}
        if cell in self.library:
            return self.library[cell]["outputs"]
        raise ChainError(f"cell {cell} has no model")

    def kind(self, cell):
        if cell in self.modules:
            return "module"
        return self.library[cell]["kind"]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                drivers[target_bit] = ("assign", source_bit)
        for instance in module.instances:
            for pin in self.outputs(instance.cell):
                bits = instance.pins.get(pin, [])
                for position, bit in enumerate(reversed(bits)):
                    if bit in drivers and bit != drivers[bit]:
                        raise ChainError(f"{module.name}: net {bit_name(bit)} has more than one driver")
                    drivers[bit] = ("pin", instance, pin, position)
        self.drivers[module.name] = drivers
        return drivers

    def pin_bit(self, instance, pin, position=0):
        bits = instance.pins.get(pin, [])
        if position >= len(bits):
            raise ChainError(f"pin {pin} of {instance.name} ({instance.cell}) is not connected")
        return bits[len(bits) - 1 - position]

    def clock_port(self, module, bit):
        drivers = self.driver_map(module)
        for _ in range(64):
            driver = drivers.get(bit)
            if driver is None:
                raise ChainError(f"clock net {bit_name(bit)} is undriven")
            if driver[0] == "port":
                return bit_name(bit)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, _ = driver
            kind = self.kind(instance.cell)
            if kind in ("buffer", "inverter"):
                bit = self.pin_bit(instance, "A")
            elif kind == "clock_gate":
                bit = self.pin_bit(instance, "CLK")
            else:
                raise ChainError(f"clock net {bit_name(bit)} is driven by {instance.name} ({instance.cell})")
        raise ChainError(f"clock net {bit_name(bit)} does not reach a port")

    def module_chains(self, module_name):
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        chains = {}
        for bit in module.bits("scan_out"):
            chains[bit] = self.walk(module, bit)
        self.chains[module_name] = chains
        return chains

    def walk(self, module, start):
        drivers = self.driver_map(module)
        chain = Chain(start)
        clock_of = {}
        bit = start
        place = bit_name(start)
        try:
            for _ in range(WALK_LIMIT):
                driver = drivers.get(bit)
                if driver is None:
                    raise ChainError(f"net {bit_name(bit)} is undriven")
                if driver[0] == "port":
                    if not (isinstance(bit, tuple) and bit[0] == "scan_in"):
                        raise ChainError(f"reaches input port {bit_name(bit)}")
                    chain.scan_in = bit
                    chain.flops.reverse()
                    if not chain.flops:
                        raise ChainError("holds no flop")
                    return chain
                if driver[0] == "assign":
                    bit = driver[1]
                    if isinstance(bit, str) and bit.startswith("1'b"):
                        raise ChainError(f"tied to {bit}")
                    continue
                _, instance, pin, position = driver
                kind = self.kind(instance.cell)
                if kind == "buffer":
                    bit = self.pin_bit(instance, "A")
                elif kind == "inverter":
                    chain.inversions += 1
                    bit = self.pin_bit(instance, "A")
                elif kind == "scan_flop":
                    chain.flops.append(instance.name)
                    chain.inversions += 1
                    place = f"{instance.name}/SI"
                    clock = self.pin_bit(instance, "CLK")
                    if clock not in clock_of:
                        clock_of[clock] = self.clock_port(module, clock)
                    chain.clocks.add(clock_of[clock])
                    bit = self.pin_bit(instance, "SI")
                elif kind == "module" and pin == "scan_out":
                    inner = self.module_chains(instance.cell)[("scan_out", position)]
                    if inner.error:
                        raise ChainError(f"runs into {instance.name} scan_out[{position}], which is broken")
                    chain.flops += [f"{instance.name}/{name}" for name in reversed(inner.flops)]
                    chain.inversions += inner.inversions
                    for clock in inner.clocks:
                        chain.clocks.add(self.clock_port(module, self.pin_bit(instance, clock)))
                    bit = self.pin_bit(instance, "scan_in", inner.scan_in[1])
                    place = f"{instance.name}/scan_in[{inner.scan_in[1]}]"
                else:
                    raise ChainError(f"driven by {instance.name} ({instance.cell}) pin {pin}")
                if isinstance(bit, str) and bit.startswith("1'b"):
                    raise ChainError(f"tied to {bit}")
            raise ChainError(f"no scan_in port within {WALK_LIMIT} steps, the chain may loop")
        except ChainError as error:
            chain.error = f"broken at {place}, {error}"
            return chain


def read_chain_list(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\S+) (\d+)", line)
        if header:
            chains.append({
                "number": int(header.group(1)),
                "scan_in": header.group(2),
                "scan_out": header.group(3),
                "clock": header.group(4),
                "length": int(header.group(5)),
                "flops": [],
                "line": number,
            })
        elif chains and " " not in line:
            chains[-1]["flops"].append(line.replace("\\", ""))
        else:
            raise ChainError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise ChainError(f"{path}: no chain found")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ChainError(f"{path}:{chain['line']}: chain {chain['number']} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


def compare_list(listed, traced, label):
    errors = []
    by_port = {bit_name(chain.scan_out): chain for chain in traced.values()}
    seen = {}
    for entry in listed:
        chain = by_port.get(entry["scan_out"])
        name = f"{label}chain {entry['number']}"
        if chain is None:
            errors.append(f"{name}: {entry['scan_out']} is not a port of the netlist")
            continue
        if chain.error:
            continue
        if bit_name(chain.scan_in) != entry["scan_in"]:
            errors.append(f"{name}: starts at {bit_name(chain.scan_in)}, the list says {entry['scan_in']}")
        if chain.clocks != {entry["clock"]}:
            errors.append(f"{name}: runs on {' '.join(sorted(chain.clocks))}, the list says {entry['clock']}")
        for position, (found, expected) in enumerate(zip(chain.flops, entry["flops"]), 1):
            if found != expected:
                errors.append(f"{name} differs from the list at flop {position}: {found} in the netlist, {expected} in the list")
                break
        else:
            if len(chain.flops) != len(entry["flops"]):
                errors.append(f"{name}: {len(chain.flops)} flops in the netlist, {len(entry['flops'])} in the list")
        for flop in entry["flops"]:
            if flop in seen:
                errors.append(f"{name}: {flop} is listed in chain {seen[flop]} too")
            seen[flop] = entry["number"]
    listed_ports = {entry["scan_out"] for entry in listed}
    for port, chain in by_port.items():
        own = [flop for flop in chain.flops if "/" not in flop]
        if own and port not in listed_ports:
            errors.append(f"{label}{port}: a chain of {len(chain.flops)} flops that the list does not hold")
    return errors


def unchained_flops(design, module_name):
    module = design.modules[module_name]
    chained = {flop for chain in design.module_chains(module_name).values() for flop in chain.flops if "/" not in flop}
    scan = []
    plain = []
    for instance in module.instances:
        kind = design.kind(instance.cell)
        if kind == "scan_flop" and instance.name not in chained:
            scan.append(instance.name)
        elif kind in ("flop", "latch"):
            plain.append(f"{instance.name} ({instance.cell})")
    return scan, plain


def shift_pattern(width, cycles, seed):
    # Random runs of 1 to 16 equal bits rather than random bits, because the
    # functional logic behind every flop toggles with the chains and random bits
    # make the simulation twice as slow. The window of at least 64 compared bits
    # still holds several runs, so no other delay fits.
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        bits = []
        value = generator.choice("01")
        while len(bits) < cycles:
            bits += [value] * generator.randint(1, 16)
            value = "1" if value == "0" else "0"
        columns.append(bits[:cycles])
    return ["".join(columns[width - 1 - port][cycle] for port in range(width)) for cycle in range(cycles)]


def write_testbench(path, module, clocks, cycles):
    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        size = len(module.bits(port))
        declared = f"[{size - 1}:0] " if port in module.ranges else ""
        if port == "scan_in":
            lines.append(f"  reg {declared}scan_in;")
        elif port == "scan_en":
            lines.append("  reg scan_en = 1'b1;")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif direction == "input":
            value = "1" if port.endswith("rst_n") else "0"
            lines.append(f"  reg {declared}{port} = {{{size}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles}];",
        "  integer file;",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    file = $fopen("scan_out.txt", "w");',
        "    scan_in = pattern[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5;",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        "      #5;",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        '      $fwrite(file, "%b\\n", scan_out);',
        "      scan_in = pattern[cycle + 1];",
        "    end",
        "    $fclose(file);",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def measure(inputs, outputs, port):
    cycles = len(outputs)
    seen = [line[-1 - port] for line in outputs]
    shifted = [line[-1 - port] for line in inputs]
    for delay in range(cycles - COMPARED_BITS + 1):
        for polarity in "01":
            flip = {"0": "0", "1": "1"} if polarity == "0" else {"0": "1", "1": "0"}
            if all(seen[cycle] == flip[shifted[cycle - delay]] for cycle in range(delay, cycles)):
                return delay + 1, int(polarity)
    return None, None


def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    return ""


def check(arguments):
    started = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            return [f"{tool} is not installed"], []

    # netlists
    try:
        library = asap7_models.cell_library()
        if arguments.odb:
            arguments.netlist = str(asap7_models.netlist_from_database(arguments.odb, work))
        if arguments.channel_odb:
            arguments.channel_netlist = str(asap7_models.netlist_from_database(arguments.channel_odb, work))
    except asap7_models.ModelError as error:
        return [str(error)], []
    if not arguments.netlist:
        return ["no netlist given"], []
    modules = {}
    first = None
    for path in [arguments.netlist] + ([arguments.channel_netlist] if arguments.channel_netlist else []):
        if not Path(path).is_file():
            return [f"netlist {path} not found"], []
        try:
            found = read_netlist(path)
        except NetlistError as error:
            return [f"netlist unreadable: {error}"], []
        first = first or next(iter(found))
        modules.update(found)
    top = arguments.top or first
    if top not in modules:
        return [f"module {top} not found in {arguments.netlist}"], []
    module = modules[top]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.directions:
            return [f"{top} has no {port} port"], []
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        return [f"scan_in and scan_out of {top} must be vectors"], []
    missing = {instance.cell for instance in module.instances if instance.cell not in modules and instance.cell not in library}
    for name in modules:
        missing |= {instance.cell for instance in modules[name].instances if instance.cell not in modules and instance.cell not in library}
    if missing:
        return [f"no model for {' '.join(sorted(missing))}"], []

    # structure
    design = Design(modules, library)
    errors = []
    try:
        chains = design.module_chains(top)
    except ChainError as error:
        return [str(error)], []
    print(f"{top}: {len(chains)} chains traced in {time.time() - started:.0f} s")
    errors += [f"{bit_name(bit)}: {chain.error}" for bit, chain in sorted(chains.items(), key=lambda item: item[0][1]) if chain.error]
    for label, path, name in (("", arguments.chains, top), ("partition ", arguments.channel_chains, "prb_channel")):
        if not path:
            continue
        if not Path(path).is_file():
            errors.append(f"chain list {path} not found")
            continue
        if name not in modules:
            errors.append(f"{path} is for {name}, which is not in the netlists")
            continue
        try:
            errors += compare_list(read_chain_list(path), design.module_chains(name), label)
        except ChainError as error:
            errors.append(str(error))
    for name in [top] + [cell for cell in modules if cell != top]:
        scan, plain = unchained_flops(design, name)
        if scan:
            errors.append(f"{name}: {len(scan)} scan flops on no chain, first {scan[0]}")
        if plain:
            print(f"note: {name} holds {len(plain)} flops or latches without scan, first {plain[0]}")

    # shift simulation
    clocks = sorted({clock for chain in chains.values() for clock in chain.clocks})
    if not clocks:
        return errors + ["no chain has a clock"], []
    longest = max([len(chain.flops) for chain in chains.values() if not chain.error] + [arguments.limit])
    cycles = longest + COMPARED_BITS + 36
    width = len(module.bits("scan_in"))
    pattern = shift_pattern(width, cycles + 1, arguments.seed)
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")
    write_testbench(work / "scan_shift_tb.v", module, clocks, cycles)
    try:
        models = asap7_models.write_cell_models(work)
    except asap7_models.ModelError as error:
        return errors + [str(error)], []
    sources = [str(work / "scan_shift_tb.v"), str(Path(arguments.netlist).resolve())]
    if arguments.channel_netlist:
        sources.append(str(Path(arguments.channel_netlist).resolve()))
    sources += [str(model) for model in models]
    failure = run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                  work / "compile.log", arguments.timeout, work)
    if failure:
        return errors + [f"iverilog {failure}, see {work / 'compile.log'}"], []
    print(f"compiled in {time.time() - started:.0f} s")
    (work / "scan_out.txt").unlink(missing_ok=True)
    failure = run(["vvp", "-n", "scan_shift.vvp"], work / "simulation.log", arguments.timeout, work)
    if failure:
        return errors + [f"vvp {failure}, see {work / 'simulation.log'}"], []
    outputs = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").is_file() else []
    if len(outputs) != cycles or any(len(line) != width for line in outputs):
        return errors + [f"simulation wrote {len(outputs)} of {cycles} cycles, see {work / 'simulation.log'}"], []
    print(f"simulated {cycles} shift cycles in {time.time() - started:.0f} s")

    # lengths
    results = []
    for bit in sorted(chains, key=lambda bit: bit[1]):
        chain = chains[bit]
        port = bit_name(bit)
        if chain.error:
            results.append(f"{port:14s} FAIL {chain.error}")
            continue
        length, polarity = measure(pattern[:cycles], outputs, bit[1])
        expected = len(chain.flops)
        clock = " ".join(sorted(chain.clocks))
        problem = ""
        if expected > arguments.limit:
            problem = f"{expected} flops, over the limit of {arguments.limit}"
        elif chain.scan_in[1] != bit[1]:
            problem = f"starts at {bit_name(chain.scan_in)}, not at scan_in[{bit[1]}]"
        elif length is None:
            shown = "".join(line[-1 - bit[1]] for line in outputs[-16:])
            problem = f"no shifted pattern within {cycles} cycles (last outputs {shown})"
        elif length != expected:
            problem = f"shifts in {length} cycles, but {expected} flops lie on the path"
        elif polarity != chain.inversions % 2:
            problem = f"shows the pattern {'inverted' if polarity else 'as shifted in'}, but {chain.inversions} inversions lie on the path"
        elif len(chain.clocks) != 1:
            problem = f"runs on more than one clock ({clock})"
        if problem:
            errors.append(f"{port}: {problem}")
        results.append(f"{port:14s} {'FAIL' if problem else 'PASS'} from {bit_name(chain.scan_in)} on {clock}, "
                       f"{expected} flops{', ' + problem if problem else ''}")
    return errors, results


def self_test(arguments):
    failures = 0
    for number, (name, options, expected) in enumerate(SELF_TESTS):
        case_arguments = parser().parse_args(
            [option if not option.endswith((".v", ".txt")) else str(CASES / option) for option in options]
            + ["--work", str(Path(arguments.work) / f"self_test_{number}"), "--timeout", str(arguments.timeout)])
        errors, _ = check(case_arguments)
        if expected is None:
            passed = not errors
            detail = "passes" if passed else f"fails: {errors[0]}"
        else:
            passed = any(expected in error for error in errors)
            detail = f"fails as expected: {expected}" if passed else f"does not fail with '{expected}': {errors or 'no error'}"
        print(f"self-test {'PASS' if passed else 'FAIL'} {name} {detail}")
        failures += not passed
    print(f"SCAN SHIFT SELF-TEST {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def parser():
    options = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    options.add_argument("--netlist", help="stitched netlist (Verilog)")
    options.add_argument("--odb", help="stitched OpenROAD database, instead of --netlist")
    options.add_argument("--top", help="top module, by default the first in the netlist")
    options.add_argument("--chains", help="chain list written by the flow")
    options.add_argument("--channel-netlist", help="prb_channel netlist, for a prb_top netlist")
    options.add_argument("--channel-odb", help="prb_channel database, instead of --channel-netlist")
    options.add_argument("--channel-chains", help="prb_channel chain list, for a prb_top netlist")
    options.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    options.add_argument("--seed", type=int, default=1)
    options.add_argument("--work", default=str(PROJECT_DIR / "build/checks/scan_shift"))
    options.add_argument("--timeout", type=int, default=3600)
    options.add_argument("--self-test", action="store_true")
    return options


def main():
    arguments = parser().parse_args()
    if arguments.self_test:
        return self_test(arguments)
    started = time.time()
    errors, results = check(arguments)
    for line in results:
        print(line)
    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"SCAN SHIFT FAIL: {errors[0]} ({len(errors)} errors, {time.time() - started:.0f} s)")
        return 1
    lengths = [int(re.search(r"(\d+) flops", line).group(1)) for line in results]
    print(f"SCAN SHIFT PASS: {len(results)} chains, {min(lengths)} to {max(lengths)} flops, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
