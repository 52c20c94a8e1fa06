#!/usr/bin/env python3
import re
from pathlib import Path

CASES = Path(__file__).resolve().parent
BUFFER = "BUFx2_ASAP7_75t_L"
OUTPUT_PINS = {"Y", "QN", "out"}


def chain(prefix, count, start, end):
    nets = [start] + [f"{prefix}_{index}" for index in range(1, count)] + [end]
    lines = [f"  {BUFFER} {prefix}_buffer{index} (.A({nets[index]}), .Y({nets[index + 1]}));" for index in range(count)]
    return lines, nets[1:-1]


def module(name, ports, wires, body):
    header = f"module {name} ({', '.join(name for _, name in ports)});\n"
    declarations = "".join(f"  {direction} {port};\n" for direction, port in ports)
    return header + declarations + "\n" + "".join(f"  wire {wire};\n" for wire in wires) + "\n" + "\n".join(body) + "\nendmodule\n"


# partition: in_reg -> mid_reg -> out_reg
def block(path=0, late_clock=0, hold=False, toggle=False):
    wires = ["clk_root", "in_q_n", "mid_d", "mid_q_n", "out_q_n"]
    body = ["  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));"]
    mid_clock = "clk_root"
    if late_clock:
        lines, extra = chain("late_clock", late_clock, "clk_root", "mid_clock")
        body += lines
        wires += extra + ["mid_clock"]
        mid_clock = "mid_clock"
    body.append("  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk_root), .D(in), .QN(in_q_n));")
    if path:
        lines, extra = chain("path", path, "in_q_n", "mid_d")
        body += lines
        wires += extra
    elif hold:
        body.append(f"  {BUFFER} pass (.A(in_q_n), .Y(mid_d));")
    elif toggle:
        body.append("  INVx1_ASAP7_75t_L invert (.A(mid_q_n), .Y(mid_d));")
    else:
        body.append("  INVx1_ASAP7_75t_L invert (.A(in_q_n), .Y(mid_d));")
    body += [
        f"  DFFHQNx1_ASAP7_75t_L mid_reg (.CLK({mid_clock}), .D(mid_d), .QN(mid_q_n));",
        "  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk_root), .D(mid_q_n), .QN(out_q_n));",
        f"  {BUFFER} out_buffer (.A(out_q_n), .Y(out));",
    ]
    return module("timing_block", [("input", "clk"), ("input", "in"), ("output", "out")], wires, body)


# top: send_reg -> u_block0 -> u_block1 -> receive_reg, and one reg_clk register
def top(trunk=0, late_block=0):
    wires = ["clk_root", "clk_tree", "top_clock", "send_q_n", "block0_out", "block1_out", "receive_q_n",
             "reg_clk_tree", "reg_q_n"]
    body = ["  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));"]
    if trunk:
        lines, extra = chain("trunk", trunk, "clk_root", "clk_tree")
        body += lines
        wires += extra
    else:
        body.append("  BUFx4_ASAP7_75t_L clock_trunk (.A(clk_root), .Y(clk_tree));")
    body.append("  BUFx4_ASAP7_75t_L top_clock_buffer (.A(clk_tree), .Y(top_clock));")
    block1_clock = "clk_tree"
    if late_block:
        lines, extra = chain("late_clock", late_block, "clk_tree", "block1_clock")
        body += lines
        wires += ["block1_clock"] + extra
        block1_clock = "block1_clock"
    body += [
        "  DFFHQNx1_ASAP7_75t_L send_reg (.CLK(top_clock), .D(in), .QN(send_q_n));",
        "  timing_block u_block0 (.clk(clk_tree), .in(send_q_n), .out(block0_out));",
        f"  timing_block u_block1 (.clk({block1_clock}), .in(block0_out), .out(block1_out));",
        "  DFFHQNx1_ASAP7_75t_L receive_reg (.CLK(top_clock), .D(block1_out), .QN(receive_q_n));",
        f"  {BUFFER} out_buffer (.A(receive_q_n), .Y(out));",
        f"  {BUFFER} reg_clock_root (.A(reg_clk), .Y(reg_clk_tree));",
        "  DFFHQNx1_ASAP7_75t_L reg_reg (.CLK(reg_clk_tree), .D(reg_in), .QN(reg_q_n));",
        f"  {BUFFER} reg_out_buffer (.A(reg_q_n), .Y(reg_out));",
    ]
    ports = [("input", "clk"), ("input", "reg_clk"), ("input", "in"), ("output", "out"),
             ("input", "reg_in"), ("output", "reg_out")]
    return module("timing_top", ports, wires, body)


# One capacitance node a net, joined to every pin by a small resistor. A net in
# wires gets that much more capacitance, in fF, as a long wire would.
def spef(netlist, dropped=(), wires=None):
    design = re.search(r"module (\w+)", netlist).group(1)
    ports = {name: "I" if direction == "input" else "O"
             for direction, name in re.findall(r"^\s*(input|output) (\w+);", netlist, re.M)}
    nets = {}
    for instance, connections in re.findall(r"^\s*\w+ (\w+) \((.*)\);", netlist, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", connections):
            nets.setdefault(net, []).append((instance, pin))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports.items()]
    lines.append("")
    for net, pins in nets.items():
        if net in dropped:
            continue
        connections = [f"*P {net} {ports[net]}"] if net in ports else []
        nodes = [net] if net in ports else []
        for instance, pin in pins:
            connections.append(f"*I {instance}:{pin} {'O' if pin in OUTPUT_PINS else 'I'}")
            nodes.append(f"{instance}:{pin}")
        capacitance = 1.0 + (wires or {}).get(net, 0.0)
        lines += [f"*D_NET {net} {capacitance}", "*CONN"] + connections + ["*CAP", f"1 {net}:1 {capacitance}", "*RES"]
        lines += [f"{index} {net}:1 {node} 0.05" for index, node in enumerate(nodes, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


cases = {
    "timing_block": block(),
    "timing_block_long_path": block(path=48),
    "timing_block_hold": block(late_clock=8, hold=True),
    "timing_block_skew": block(late_clock=5, toggle=True),
    "timing_top": top(),
    "timing_top_insertion": top(trunk=28),
    "timing_top_skew": top(late_block=8),
}
HEADER = "// generated by tests/cases/timing_generate.py, edit that script instead\n"
for name, netlist in cases.items():
    (CASES / f"{name}.v").write_text(HEADER + netlist)
    (CASES / f"{name}.spef").write_text(HEADER + spef(netlist))
(CASES / "timing_block_unannotated.spef").write_text(HEADER + spef(cases["timing_block"], dropped=("mid_d",)))
(CASES / "timing_block_clock_wire.spef").write_text(HEADER + spef(cases["timing_block"], wires={"clk_root": 60.0}))
