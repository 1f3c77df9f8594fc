#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracer and shift testbench writer
# ============================================================================

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        match = BRACE.search(text, index)
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return match.end()
        index = match.end()


class Expression:
    """Liberty boolean function, evaluated on a dict of 0/1 values."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'*&+|^()]|[01])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.names = {t for t in self.tokens if re.match(r"[A-Za-z_]", t)}

    def __call__(self, values):
        self.position = 0
        self.values = values
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("trailing tokens in function")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == "^":
            self.take()
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.parse_unary()
        return value

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            value = 1 - self.parse_unary()
        elif self.peek() == "(":
            self.take()
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis in function")
        else:
            token = self.take()
            value = int(token) if token in ("0", "1") else self.values[token]
        while self.peek() == "'":
            self.take()
            value = 1 - value
        return value


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.clock_gate = False

    def single_input_sense(self):
        """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop:
            return None
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        pin = self.inputs[0]
        low, high = function({pin: 0}), function({pin: 1})
        if (low, high) == (0, 1):
            return "buffer"
        if (low, high) == (1, 0):
            return "inverter"
        return None


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            cells[name] = parse_cell(name, body)
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    cell.clock_gate = "clock_gating_integrated_cell" in body

    for match in re.finditer(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body):
        group = body[match.end() - 1:block_end(body, match.end() - 1)]
        clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", group).group(1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group).group(1)
        cell.flop = {
            "state": match.group(1),
            "state_inverse": match.group(2),
            "clocked_on": Expression(clocked_on),
            "next_state": Expression(next_state),
        }

    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        group = body[match.end() - 1:block_end(body, match.end() - 1)]
        # Attributes of the pin itself come before its first inner group
        own = group[:group.find("{", 1)] if group.find("{", 1) > 0 else group
        direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", own)
        pin = match.group(1)
        if direction and direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction and direction.group(1) == "output":
            cell.outputs[pin] = Expression(function.group(1)) if function else None
    return cell


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [match.group(1) for match in TOKEN.finditer(text)]


class Netlist:
    def __init__(self, tokens, start):
        self.name = tokens[start + 1]
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.inlined = {}
        self.parse(tokens, start)

    @classmethod
    def read(cls, path, top):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        for index, token in enumerate(tokens):
            if token == "module" and tokens[index + 1] == top:
                return cls(tokens, index)
        sys.exit(f"module {top} not found in {path}")

    @classmethod
    def read_all(cls, path):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        return [cls(tokens, index) for index, token in enumerate(tokens) if token == "module"]

    def parse(self, tokens, index):
        index = tokens.index(";", index) + 1

        while tokens[index] != "endmodule":
            end = tokens.index(";", index)
            statement = tokens[index:end]
            index = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                rest = statement[1:]
                if rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                if keyword != "wire":
                    for name in rest:
                        if name != ",":
                            self.ports[name] = (keyword, width)
            elif keyword == "assign":
                equal = statement.index("=")
                self.aliases.append((self.net(statement[1:equal]), self.net(statement[equal + 1:])))
            else:
                self.parse_instance(statement)

    @staticmethod
    def net(tokens):
        if len(tokens) == 4 and tokens[1] == "[":
            return f"{tokens[0]}[{tokens[2]}]"
        return tokens[0]

    @staticmethod
    def expression(tokens):
        """Nets of a pin's expression, most significant first."""
        if tokens and tokens[0] == "{":
            nets, current = [], []
            for token in tokens[1:-1]:
                if token == ",":
                    nets.append(Netlist.net(current))
                    current = []
                else:
                    current.append(token)
            nets.append(Netlist.net(current))
            return nets
        return [Netlist.net(tokens)] if tokens else []

    def parse_instance(self, statement):
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ".":
                pin = statement[index + 1]
                depth, start = 0, index + 2
                cursor = start
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                nets = self.expression(statement[start + 1:cursor])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                index = cursor + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]

    def inline(self, modules):
        """Replace instances of the given modules by their contents, named INSTANCE/NAME."""
        for name, (cell, pins) in list(self.instances.items()):
            module = modules.get(cell)
            if module is None:
                continue
            del self.instances[name]
            self.inlined[name] = cell

            outer = {}
            for port in module.ports:
                for bit in module.port_bits(port):
                    if bit in pins:
                        outer[bit] = pins[bit]
                    elif port in pins and bit != port:
                        outer[bit] = pins[port] + bit[len(port):]

            def local(net):
                return outer.get(net, f"{name}/{net}")

            for inner, (inner_cell, inner_pins) in module.instances.items():
                self.instances[f"{name}/{inner}"] = (inner_cell, {pin: local(net) for pin, net in inner_pins.items()})
            for net, other in module.aliases:
                self.aliases.append((local(net), local(other)))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.root = {}
        for net, other in netlist.aliases:
            self.union(net, other)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                net = self.find(net)
                if cell and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while self.root.get(net, net) != net:
            net = self.root[net]
        return net

    def union(self, first, second):
        self.root[self.find(first)] = self.find(second)

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return self.find(net) if net is not None else None

    def forward(self, net):
        """Loads reached from net through buffers and inverters, with their inversion."""
        reached = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversion = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            reached.append(("net", net, inversion))
            for instance, pin in self.loads[net]:
                cell = self.cell(instance)
                sense = cell.single_input_sense() if cell else None
                if sense:
                    output = next(iter(cell.outputs))
                    queue.append((self.pin_net(instance, output), inversion ^ (sense == "inverter")))
                else:
                    reached.append(("pin", (instance, pin), inversion))
        return reached

    def clock_source(self, instance, pin):
        """Port that clocks a pin through buffers, inverters and clock gates."""
        net = self.pin_net(instance, pin)
        inversion = 0
        for _ in range(1000):
            if net in self.port_nets:
                return self.port_nets[net], inversion
            if net not in self.driver:
                return None, inversion
            driver, _ = self.driver[net]
            cell = self.cell(driver)
            sense = cell.single_input_sense()
            if sense:
                inversion ^= sense == "inverter"
                net = self.pin_net(driver, cell.inputs[0])
            elif cell.clock_gate:
                clock_pins = [p for p in cell.inputs if p in ("CLK", "CK", "CLKIN")]
                if not clock_pins:
                    return None, inversion
                net = self.pin_net(driver, clock_pins[0])
            else:
                return None, inversion
        return None, inversion

    def build_port_nets(self):
        self.port_nets = {}
        for name, (direction, _) in self.netlist.ports.items():
            if direction == "input":
                for bit in self.netlist.port_bits(name):
                    self.port_nets[self.find(bit)] = bit


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def scan_behaviour(cell):
    """Inversion from SI to the output and active edge, with the enable at 1."""
    flop = cell.flop
    values = {name: 0 for name in flop["next_state"].names}
    values["SE"] = 1
    results = set()
    for data in (0, 1):
        values["D"] = data
        values["SI"] = 0
        state_low = flop["next_state"](values)
        values["SI"] = 1
        state_high = flop["next_state"](values)
        results.add((state_low, state_high))
    if len(results) != 1 or results.pop() not in ((0, 1), (1, 0)):
        raise ValueError(f"{cell.name} does not shift SI with SE high")
    state_inverts = flop["next_state"]({**values, "SI": 0}) == 1

    output, function = next((p, f) for p, f in cell.outputs.items() if f is not None)
    name = next(iter(function.names))
    output_inverts = name == flop["state_inverse"]
    edge = "negedge" if flop["clocked_on"]({n: 0 for n in flop["clocked_on"].names}) == 1 else "posedge"
    return output, state_inverts ^ output_inverts, edge


def trace_chain(graph, scan_in, scan_out, enable_pins):
    chain = []
    inversions = 0
    errors = []
    net = graph.find(scan_in)
    out_net = graph.find(scan_out)
    visited = set()

    while True:
        reached = graph.forward(net)
        flops = []
        ends = []
        for kind, item, inversion in reached:
            if kind == "net" and item == out_net:
                ends.append(inversion)
            if kind == "pin":
                instance, pin = item
                cell = graph.cell(instance)
                if cell and cell.flop and pin == "SI":
                    flops.append((instance, inversion))
        last = chain[-1]["name"] if chain else scan_in
        if len(flops) > 1:
            errors.append(f"{last} feeds {len(flops)} scan inputs: " + ", ".join(f for f, _ in flops[:4]))
            break
        if not flops:
            if ends:
                inversions ^= ends[0]
            else:
                errors.append(f"chain breaks after {last}: neither a scan input nor {scan_out} is reached")
            break
        instance, inversion = flops[0]
        if instance in visited:
            errors.append(f"chain loops back to {instance}")
            break
        visited.add(instance)
        cell = graph.cell(instance)
        output, flop_inverts, edge = scan_behaviour(cell)
        clock, clock_inverts = graph.clock_source(instance, "CLK")
        if clock is None:
            errors.append(f"{instance} has no clock from a port")
        if clock_inverts:
            edge = "negedge" if edge == "posedge" else "posedge"
        if (instance, "SE") not in enable_pins:
            errors.append(f"{instance} has SE not driven high by the scan enable")
        inversions ^= inversion ^ flop_inverts
        chain.append({"name": instance, "cell": cell.name, "edge": edge, "clock": clock})
        net = graph.pin_net(instance, output)
        if net is None:
            errors.append(f"{instance} drives nothing on {output}")
            break
    return chain, inversions, errors


def shift_latency(chain):
    """Shift cycles from scan_in to scan_out, in quarters of the period.

    A bit is driven a quarter period into its cycle, rising edges fall at two
    quarters and falling edges at four, and scan_out is sampled when the next
    bit is driven.
    """
    time = 1
    for flop in chain:
        phase = 2 if flop["edge"] == "posedge" else 0
        time += 1
        while time % 4 != phase:
            time += 1
    cycles = 0
    while 4 * cycles + 1 <= time:
        cycles += 1
    return cycles


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, netlist, top, chains, args):
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    for name, (direction, width) in netlist.ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        add(f"  {kind} {declared}{name};")
    add("")
    add(f"  {top} dut (")
    add(",\n".join(f"    .{name}({name})" for name in netlist.ports))
    add("  );")
    add("")

    margin = args.margin
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int MARGIN = {margin};")
    add(f"  localparam realtime PERIOD = {args.period_ns};")
    add("  int latency [CHAINS] = '{" + ", ".join(str(c["latency"]) for c in chains) + "};")
    add("  bit invert [CHAINS] = '{" + ", ".join(str(c["inversions"]) for c in chains) + "};")
    cycles = max(c["latency"] for c in chains) + margin
    add(f"  localparam int CYCLES = {cycles};")
    add("  bit pattern [CHAINS][CYCLES];")
    add("  int mismatches [CHAINS];")
    add("  int checked [CHAINS];")
    add("  int failed;")
    add("")

    add("  // Pseudo-random bits, one stream a chain")
    add("  initial begin")
    for index, chain in enumerate(chains):
        seed = random.Random(args.seed * 1000 + index).getrandbits(31) | 1
        add(f"    begin : fill_{index}")
        add("      bit [31:0] state;")
        add(f"      state = 32'd{seed};")
        add("      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin")
        add("        state ^= state << 13;")
        add("        state ^= state >> 17;")
        add("        state ^= state << 5;")
        add(f"        pattern[{index}][bit_index] = state[0];")
        add("      end")
        add("    end")
    add("  end")
    add("")

    add("  // Shift")
    add("  initial begin")
    for name, (direction, width) in netlist.ports.items():
        if direction != "input":
            continue
        value = "'0"
        if name in args.clock:
            value = "'0"
        elif name in args.high:
            value = "'1"
        add(f"    {name} = {value};")
    add("")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      #(PERIOD / 4);")
    for index, chain in enumerate(chains):
        add(f"      if (cycle >= latency[{index}]) begin")
        add(f"        checked[{index}]++;")
        add(f"        if ({chain['scan_out']} !== (pattern[{index}][cycle - latency[{index}]] ^ invert[{index}])) begin")
        add(f"          if (mismatches[{index}] < 5)")
        add(f"            $display(\"chain {index}: cycle %0d, {chain['scan_out']} is %b, %b expected\", cycle, {chain['scan_out']},")
        add(f"                     pattern[{index}][cycle - latency[{index}]] ^ invert[{index}]);")
        add(f"          mismatches[{index}]++;")
        add("        end")
        add("      end")
        add(f"      {chain['scan_in']} = pattern[{index}][cycle];")
    add("      #(PERIOD / 4);")
    for name in args.clock:
        add(f"      {name} = 1'b1;")
    add("      #(PERIOD / 2);")
    for name in args.clock:
        add(f"      {name} = 1'b0;")
    add("    end")
    add("")
    add("    // Every chain sees at least MARGIN bits, the shorter ones more")
    for index, chain in enumerate(chains):
        add(f"    if (mismatches[{index}] != 0 || checked[{index}] != CYCLES - latency[{index}]) failed++;")
        add(f"    $display(\"chain {index}: {chain['scan_in']} to {chain['scan_out']}, {len(chain['flops'])} flops, "
            f"latency %0d, %0d bits checked, %0d wrong, %s\", latency[{index}], checked[{index}], mismatches[{index}],")
        add(f"             mismatches[{index}] == 0 && checked[{index}] == CYCLES - latency[{index}] ? \"pass\" : \"FAIL\");")
    add("    if (failed == 0)")
    add("      $display(\"scan shift done\");")
    add("    else")
    add("      $error(\"%0d of %0d chains do not shift\", failed, CHAINS);")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chain", nargs=2, action="append", metavar=("SCAN_IN", "SCAN_OUT"), required=True,
                        help="port bits at the ends of one chain")
    parser.add_argument("--chain-clock", nargs="+", default=[], metavar="CLOCK",
                        help="clock port of every flop of each chain, in the order of --chain")
    parser.add_argument("--modules", nargs="+", default=[],
                        help="netlists whose modules are traced through where the top instantiates them")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1 during the shift")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--testbench", required=True)
    args = parser.parse_args()

    netlist = Netlist.read(args.netlist, args.top)
    modules = {module.name: module for path in args.modules for module in Netlist.read_all(path)}
    while any(cell in modules for cell, _ in netlist.instances.values()):
        netlist.inline(modules)
    if args.chain_clock and len(args.chain_clock) != len(args.chain):
        sys.exit(f"{len(args.chain_clock)} chain clocks given for {len(args.chain)} chains")

    used = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, used)
    graph = Graph(netlist, cells)
    graph.build_port_nets()

    enable_pins = {item for kind, item, inversion in graph.forward(args.enable) if kind == "pin" and not inversion}

    chains = []
    errors = []
    for index, (scan_in, scan_out) in enumerate(args.chain):
        flops, inversions, chain_errors = trace_chain(graph, scan_in, scan_out, enable_pins)
        if args.chain_clock:
            foreign = [f for f in flops if f["clock"] != args.chain_clock[index]]
            if foreign:
                chain_errors.append(f"{len(foreign)} flops not clocked by {args.chain_clock[index]}, "
                                    f"such as {foreign[0]['name']} on {foreign[0]['clock']}")
        errors += [f"{scan_in}: {error}" for error in chain_errors]
        chains.append({
            "scan_in": scan_in,
            "scan_out": scan_out,
            "flops": flops,
            "inversions": inversions,
            "latency": shift_latency(flops),
        })

    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if cells.get(cell) and cells[cell].flop and "SI" in cells[cell].inputs}
    chained = {flop["name"] for chain in chains for flop in chain["flops"]}
    unchained = sorted(scan_flops - chained)
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, such as " + ", ".join(unchained[:4]))

    report = {
        "netlist": args.netlist,
        "modules": args.modules,
        "inlined": netlist.inlined,
        "scan_flops": len(scan_flops),
        "chains": [{
            "scan_in": c["scan_in"],
            "scan_out": c["scan_out"],
            "length": len(c["flops"]),
            "negedge_flops": sum(f["edge"] == "negedge" for f in c["flops"]),
            "clocks": sorted({str(f["clock"]) for f in c["flops"]}),
            "inversions_odd": bool(c["inversions"]),
            "latency_cycles": c["latency"],
            "first": c["flops"][0]["name"] if c["flops"] else None,
            "last": c["flops"][-1]["name"] if c["flops"] else None,
            "order": [f["name"] for f in c["flops"]],
        } for c in chains],
        "errors": errors,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
    for chain in report["chains"]:
        print(f"chain {chain['scan_in']} to {chain['scan_out']}: {chain['length']} flops, "
              f"clock {' '.join(chain['clocks'])}, latency {chain['latency_cycles']} cycles, "
              f"output {'inverted' if chain['inversions_odd'] else 'true'}")
    for error in errors:
        print(f"error: {error}")

    if any(c["flops"] for c in chains):
        write_testbench(args.testbench, netlist, args.top, chains, args)
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
