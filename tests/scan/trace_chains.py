#!/usr/bin/env python3
# Scan chain tracer

import argparse
import collections
import pathlib
import re
import sys

KIT_MODELS = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PASS_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERT_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")

# Flops and latches get this clock-to-output delay (ns) in simulation. The
# netlist's clock buffers and gates have none, so without it a flop behind
# a deeper clock branch would take the value that its neighbour has only
# just launched.
CLOCK_TO_OUTPUT = 0.02

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


def parse_range(tokens, index):
    if tokens[index][0] != "[":
        return 1, index
    high = int(tokens[index + 1][0])
    low = int(tokens[index + 3][0])
    return abs(high - low) + 1, index + 5


def parse_bits(tokens, index, module):
    """Return the bits of one connection, most significant first."""
    text = tokens[index][0]
    if text == ")":
        return [], index
    if text == "{":
        bits = []
        index += 1
        while tokens[index][0] != "}":
            part, index = parse_bits(tokens, index, module)
            bits.extend(part)
            if tokens[index][0] == ",":
                index += 1
        return bits, index + 1
    if "'" in text:
        size, value = text.split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(digits, base)
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))], index + 1
    if tokens[index + 1][0] == "[":
        return [f"{text}[{tokens[index + 2][0]}]"], index + 4
    if module is not None and module.width.get(text, 1) > 1:
        return [f"{text}[{bit}]" for bit in reversed(range(module.width[text]))], index + 1
    return [text], index + 1


def parse_netlist(path, modules):
    source = path.read_text()
    source = re.sub(r"//[^\n]*", "", source)
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(source)]
    index = 0
    module = None
    while index < len(tokens):
        text = tokens[index][0]

        # Module header and port declarations
        if text == "module":
            module = Module(tokens[index + 1][0])
            modules[module.name] = module
            while tokens[index][0] != ";":
                index += 1
            index += 1
        elif text == "endmodule":
            module = None
            index += 1
        elif text in ("input", "output", "inout", "wire"):
            width, index = parse_range(tokens, index + 1)
            while tokens[index][0] != ";":
                if tokens[index][0] != ",":
                    name = tokens[index][0]
                    if text != "wire":
                        module.ports.append(name)
                        module.direction[name] = text
                    module.width[name] = width
                index += 1
            index += 1

        # Continuous assignments, treated as wires joined by a buffer
        elif text == "assign":
            target, index = parse_bits(tokens, index + 1, module)
            source_bits, index = parse_bits(tokens, index + 1, module)
            module.assigns.extend(zip(target, source_bits))
            index += 1

        # Cell and block instances
        else:
            start = tokens[index][1]
            instance = Instance(text, tokens[index + 1][0].lstrip("\\"), start, 0)
            index += 3
            while tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1][0].lstrip("\\")
                bits, index = parse_bits(tokens, index + 3, module)
                instance.pins[pin] = bits
                index += 1
            instance.end = tokens[index + 1][1] + 1
            module.instances[instance.name] = instance
            index += 2
    return source


def read_kit(kit):
    """Return each kit cell's ports in order, with their directions."""
    cells = {}
    sequential = set()
    for path in sorted(kit.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
            name, ports, body = match.groups()
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            cells[name] = [(port.strip(), direction[port.strip()]) for port in ports.split(",")]
            if "_SEQ_" in path.name and not name.startswith("ICG"):
                sequential.add(name)
    return cells, sequential


def read_macro(path):
    """Return the port directions of a behavioural macro model."""
    macros = {}
    text = path.read_text()
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
        ports = re.findall(r"(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]+\]\s*)?(\w+)", match.group(2))
        macros[match.group(1)] = {name: direction for direction, name in ports}
    return macros


class Netlist:
    def __init__(self, module, modules, kit_cells, macros):
        self.module = module
        self.modules = modules
        self.kit_cells = kit_cells
        self.macros = macros
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, instance in module.instances.items():
            for pin, bits in instance.pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if self.is_output(instance.master, pin):
                        self.drivers[net].append((name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))
        for target, source in module.assigns:
            self.drivers[target].append(("assign", source))
            self.loads[source].append(("assign", target))
        for port in module.ports:
            for bit in self.port_bits(port):
                if module.direction[port] == "input":
                    self.drivers[bit].append(("port", bit))
                else:
                    self.loads[bit].append(("port", bit))

    def port_bits(self, port):
        width = self.module.width.get(port, 1)
        if width == 1:
            return [port]
        return [f"{port}[{bit}]" for bit in range(width)]

    def is_output(self, master, pin):
        pin = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].direction.get(pin) == "output"
        if master in self.macros:
            return self.macros[master].get(pin) == "output"
        match = FLAVOUR.match(master)
        if match is None:
            raise SystemExit(f"Scan trace: no model of {master}")
        ports = dict(self.kit_cells.get(match.group(1) + KIT_SUFFIX, []))
        return ports.get(pin) == "output"

    def pin_net(self, name, pin_bit):
        pins = self.module.instances[name].pins
        if pin_bit in pins:
            return pins[pin_bit][0]
        pin, bit = pin_bit.rstrip("]").split("[")
        return pins[pin][len(pins[pin]) - 1 - int(bit)]

    def output_net(self, name, pin):
        return self.module.instances[name].pins[pin][0]

    def scan_successors(self, net):
        """Follow a net through buffers and inverters to the scan inputs and
        ports that it reaches, with the number of inversions on the way."""
        found = []
        shorted = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, cells = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(self.drivers[current]) > 1:
                shorted.append(current)
            for name, pin in self.loads[current]:
                if name == "assign":
                    pending.append((pin, inversions, cells))
                    continue
                if name == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions, cells))
                    continue
                master = self.module.instances[name].master
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (name, pin), inversions, cells))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions, cells))
                elif PASS_CELL.match(master) and pin == "A":
                    pending.append((self.output_net(name, "Y"), inversions, cells + 1))
                elif INVERT_CELL.match(master) and pin == "A":
                    pending.append((self.output_net(name, "Y"), inversions + 1, cells + 1))
        return found, shorted

    def describe_drivers(self, net):
        return ", ".join(f"{name}/{pin}" for name, pin in self.drivers[net])

    def source_port(self, net):
        """Return the port behind a net through buffers, or None."""
        for _ in range(64):
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None
            name, pin = drivers[0]
            if name == "port":
                return pin
            if name == "assign":
                net = pin
                continue
            if not PASS_CELL.match(self.module.instances[name].master):
                return None
            net = self.module.instances[name].pins["A"][0]
        return None

    def trace(self, chain, block_maps):
        """Trace one chain from scan_in to scan_out and return its record."""
        record = {"flops": [], "order": [], "length": 0, "inversions": 0, "cells": 0,
                  "blocks": [], "faults": []}
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found, shorted = self.scan_successors(net)
            last = record["flops"][-1] if record["flops"] else f"scan_in[{chain}]"
            for short in shorted:
                record["faults"].append(f"chain {chain}: net {short} after {last} has several drivers ({self.describe_drivers(short)})")
            if len(found) == 0:
                record["faults"].append(f"chain {chain} breaks after {last}: net {net} reaches no scan input")
                return record
            if len(found) > 1:
                targets = ", ".join(str(target) for _, target, _, _ in found)
                record["faults"].append(f"chain {chain} forks after {last}: {targets}")
                return record
            kind, target, inversions, cells = found[0]
            record["inversions"] += inversions
            record["cells"] += cells
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    record["faults"].append(f"chain {chain} ends at {target}")
                return record
            if kind == "block":
                name, pin = target
                master = self.module.instances[name].master
                entry = block_maps[master][pin]
                if entry["faults"]:
                    record["faults"].append(f"chain {chain} passes {name}/{pin}, whose own chain has faults")
                record["blocks"].append(f"{name}/{pin}")
                record["order"].append(f"{name}/{pin} {entry['length']}")
                record["length"] += entry["length"]
                record["inversions"] += entry["inversions"]
                net = self.pin_net(name, entry["out"])
                continue
            if target in visited:
                record["faults"].append(f"chain {chain} loops back to {target}")
                return record
            visited.add(target)
            record["flops"].append(target)
            record["order"].append(target)
            record["length"] += 1
            record["inversions"] += 1
            net = self.output_net(target, "QN")


def trace_module(module, modules, kit_cells, macros, block_maps):
    netlist = Netlist(module, modules, kit_cells, macros)
    chains = module.width.get("scan_in", 1)
    records = [netlist.trace(chain, block_maps) for chain in range(chains)]

    # Check scan enables and flops left off the chains
    faults = []
    on_chain = {flop for record in records for flop in record["flops"]}
    scan_flops = [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)]
    stray = [name for name in scan_flops if name not in on_chain]
    if stray:
        faults.append(f"{len(stray)} scan flops are on no chain, first {stray[0]}")
    enables = collections.Counter()
    for name in on_chain:
        enables[netlist.source_port(module.instances[name].pins["SE"][0])] += 1
    for port, count in enables.items():
        if port != "scan_en":
            faults.append(f"{count} chain flops take SE from {port or 'logic'}")
    return netlist, records, faults, len(scan_flops)


def block_map(records):
    """Summarise a block's chains by their scan_in pin."""
    summary = {}
    for chain, record in enumerate(records):
        summary[f"scan_in[{chain}]"] = {"out": f"scan_out[{chain}]", "length": record["length"],
                                        "inversions": record["inversions"], "faults": record["faults"]}
    return summary


def write_cells(path, masters, kit_cells, sequential, delayed):
    """Write a model for each master, mapped onto the kit's RVT model."""
    lines = ["// Generated by tests/scan/trace_chains.py from the kit's cell models", "`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        base = FLAVOUR.match(master).group(1)
        kit_name = base + KIT_SUFFIX
        # An RVT flop is the kit's own model, which takes no delay here.
        # Verilator, which times no delay, reads the Liberty models instead.
        if master == kit_name:
            if kit_name in sequential and delayed:
                raise SystemExit(f"Scan trace: {master} cannot take a clock-to-output delay")
            continue
        ports = kit_cells.get(kit_name)
        if ports is None:
            lines += [f"module {master};", "endmodule", ""]
            continue
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {master} ({names});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        if kit_name in sequential:
            outputs = [port for port, direction in ports if direction == "output"]
            lines.append("  wire " + ", ".join(f"{port}_cell" for port in outputs) + ";")
            connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port, _ in ports)
            lines.append(f"  {kit_name} u_cell ({connections});")
            for port in outputs:
                lines.append(f"  assign #{CLOCK_TO_OUTPUT} {port} = {port}_cell;")
        else:
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"  {kit_name} u_cell ({connections});")
        lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def write_wrapper(path, module, chains):
    """Write the bench's view of the design: one clock, shift mode held."""
    lines = ["// Generated by tests/scan/trace_chains.py", "`timescale 1ns/1ps", "",
             f"module scan_dut (input clock, input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);",
             f"  {module.name} u_design ("]
    connections = []
    for port in module.ports:
        width = module.width.get(port, 1)
        if port in ("scan_in", "scan_out"):
            value = port
        elif module.direction[port] != "input":
            value = ""
        elif port.endswith("clk"):
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = f"{width}'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def command_trace(arguments):
    kit_cells, sequential = read_kit(arguments.kit)
    macros = {}
    for path in arguments.macro:
        macros.update(read_macro(pathlib.Path(path)))
    modules = {}
    for path in arguments.netlist:
        parse_netlist(pathlib.Path(path), modules)
    if arguments.top not in modules:
        raise SystemExit(f"Scan trace: no module {arguments.top} in the netlists")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Trace the blocks first, then the level itself
    block_maps = {}
    failed = False
    levels = [name for name in modules if name != arguments.top] + [arguments.top]
    for name in levels:
        module = modules[name]
        print(f"Scan trace: {name}, {len(module.instances)} instances")
        netlist, records, faults, flop_count = trace_module(module, modules, kit_cells, macros, block_maps)
        block_maps[name] = block_map(records)
        print(f"Scan trace: {name}, {flop_count} scan flops, {len(records)} chains")
        for chain, record in enumerate(records):
            polarity = "inverted" if record["inversions"] % 2 else "true"
            blocks = f", {len(record['blocks'])} block segments" if record["blocks"] else ""
            print(f"  chain {chain}: {record['length']} flops{blocks}, {record['cells']} buffers and inverters, output {polarity}")
            for fault in record["faults"]:
                print(f"  FAULT {fault}")
                failed = True
        for fault in faults:
            print(f"  FAULT {fault}")
            failed = True

    # Write the chain table, the flop order and the simulation views
    with open(work / "chains.txt", "w") as table:
        for chain, record in enumerate(records):
            table.write(f"{chain} {record['length']} {record['inversions'] % 2}\n")
            (work / f"chain_{chain}.txt").write_text("\n".join(record["order"]) + "\n")
    masters = {instance.master for module in modules.values() for instance in module.instances.values()
               if instance.master not in modules and FLAVOUR.match(instance.master)}
    write_cells(work / "cells.v", masters, kit_cells, sequential, arguments.simulator == "icarus")
    write_wrapper(work / "scan_dut.v", modules[arguments.top], len(records))
    print(f"Scan trace: wrote {work / 'chains.txt'}")
    return 1 if failed else 0


def command_cut(arguments):
    """Copy a netlist with one chain cut at the scan input of one flop."""
    modules = {}
    source = parse_netlist(pathlib.Path(arguments.netlist), modules)
    flops = [line for line in pathlib.Path(arguments.order).read_text().splitlines() if " " not in line]
    victim = flops[len(flops) // 2]
    instance = next(instance for module in modules.values() for name, instance in module.instances.items()
                    if name == victim)
    statement = source[instance.start:instance.end]
    cut = re.sub(r"\.SI\s*\([^()]*\)", ".SI()", statement)
    if cut == statement:
        raise SystemExit(f"Scan cut: no SI connection on {victim}")
    pathlib.Path(arguments.out).write_text(source[:instance.start] + cut + source[instance.end:])
    print(f"Scan cut: scan input of {victim} left open in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--work", required=True)
    trace.add_argument("--macro", action="append", default=[])
    trace.add_argument("--kit", type=pathlib.Path, default=KIT_MODELS)
    trace.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    cut = commands.add_parser("cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--order", required=True)
    cut.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_cut(arguments)


if __name__ == "__main__":
    sys.exit(main())
