#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist of smu_engine or smu_top."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_MODELS = ROOT / "rtl" / "macros"
ENGINE = "smu_engine"
TOP = "smu_top"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")

# 0 every chain passes, 1 a chain or the flop coverage fails, 2 the check
# could not run
CHAIN_FAILURE = 1
SETUP_FAILURE = 2

# Bits compared after the chain has filled. A false match of a wrong
# length has odds of 2^-WINDOW.
WINDOW = 128


class SetupError(Exception):
    pass


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise SetupError(f"unbalanced Liberty function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise SetupError(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if position != len(tokens):
        raise SetupError(f"cannot read Liberty function '{text}'")
    return node


def verilog_of(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_of(node[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_of(term) for term in node[1]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.gate_type = None

    def single_input_path(self, pin):
        """(input pin, inverts) when the output follows a single input."""
        node = self.outputs.get(pin)
        if self.flop or self.gate_type or node is None or len(self.inputs) != 1:
            return None
        source = self.inputs[0]
        if variables(node) != {source}:
            return None
        low = evaluate(node, {source: 0})
        high = evaluate(node, {source: 1})
        if low == high:
            return None
        return source, low == 1

    def scan_path(self, pin):
        """Inversion from SI to the output pin with SE high, or None."""
        if not self.flop or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        node = self.outputs.get(pin)
        if node is None:
            return None
        state, other = self.flop["state"]
        following = set()
        for data in (0, 1):
            for shift_in in (0, 1):
                values = {name: 0 for name in self.inputs}
                values.update(SE=1, SI=shift_in)
                values.update({name: data for name in self.inputs if name not in ("SE", "SI", self.flop["clock"])})
                following.add((shift_in, evaluate(self.flop["next"], values)))
        if len(following) != 2 or len({value for _, value in following}) != 2:
            return None
        state_inverts = dict(following)[0] == 1
        low = evaluate(node, {state: 0, other: 1})
        high = evaluate(node, {state: 1, other: 0})
        if low == high:
            return None
        return state_inverts != (low == 1)


def liberty_files(vt_suffixes):
    files = []
    for suffix in sorted(vt_suffixes):
        vt = VT_NAMES.get(suffix)
        if vt is None:
            raise SetupError(f"no Liberty for the Vt suffix _{suffix}")
        for group in LIBRARY_GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise SetupError(f"no {group} {vt} TT Liberty in {PLATFORM / 'lib' / 'NLDM'}")
            files.append(found[-1])
    return files


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[match.end():end])
    return cells


def group_end(text, start):
    """End of the group whose opening brace lies just before start."""
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.start()
    raise SetupError("unbalanced braces in Liberty")


def read_cell(name, body):
    cell = Cell(name)
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if gate:
        cell.gate_type = gate.group(1)
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, flags=re.M):
        pin = match.group(1)
        group = body[match.end():group_end(body, match.end())]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", group, flags=re.M)
        if direction is None:
            continue
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"^\s*(?:state_)?function\s*:\s*\"([^\"]*)\"", group, flags=re.M)
            if function is None:
                raise SetupError(f"{name}: output {pin} has no function")
            cell.outputs[pin] = parse_function(function.group(1))
    flop = re.search(r"^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body, flags=re.M)
    if flop:
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", flop.group(3)))
        clock = parse_function(attributes["clocked_on"])
        if clock[0] == "var":
            edge, clock_pin = "posedge", clock[1]
        elif clock[0] == "not" and clock[1][0] == "var":
            edge, clock_pin = "negedge", clock[1][1]
        else:
            raise SetupError(f"{name}: clocked_on '{attributes['clocked_on']}' is not a pin")
        cell.flop = {
            "state": (flop.group(1), flop.group(2)),
            "edge": edge,
            "clock": clock_pin,
            "next": parse_function(attributes["next_state"]),
            "clear": parse_function(attributes["clear"]) if "clear" in attributes else None,
            "preset": parse_function(attributes["preset"]) if "preset" in attributes else None,
            "both": attributes.get("clear_preset_var1", "L"),
        }
    if re.search(r"^\s*latch\s*\(", body, flags=re.M):
        raise SetupError(f"{name}: latches are not modelled")
    return cell


def cell_model(cell):
    inputs = list(cell.inputs)
    outputs = sorted(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    if cell.gate_type:
        # The latch follows ENA or SE while CLK is low.
        if cell.gate_type != "latch_posedge_precontrol" or {"CLK", "ENA", "SE"} - set(inputs):
            raise SetupError(f"{cell.name}: clock gate type {cell.gate_type} is not modelled")
        lines += [
            "  reg IQ;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      IQ <= ENA | SE;",
        ]
    elif cell.flop:
        state, other = cell.flop["state"]
        edge = cell.flop["edge"]
        clock = cell.flop["clock"]
        following = verilog_of(cell.flop["next"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {other} = ~{state};")
        if cell.flop["clear"] or cell.flop["preset"]:
            clear = verilog_of(cell.flop["clear"]) if cell.flop["clear"] else "1'b0"
            preset = verilog_of(cell.flop["preset"]) if cell.flop["preset"] else "1'b0"
            both = "1'b1" if cell.flop["both"] == "H" else "1'b0"
            lines += [
                f"  wire clear = {clear};",
                f"  wire preset = {preset};",
                f"  always @({edge} {clock} or posedge clear or posedge preset)",
                "    if (clear && preset)",
                f"      {state} <= {both};",
                "    else if (clear)",
                f"      {state} <= 1'b0;",
                "    else if (preset)",
                f"      {state} <= 1'b1;",
                "    else",
                f"      {state} <= {following};",
            ]
        else:
            lines += [
                f"  always @({edge} {clock})",
                f"    {state} <= {following};",
            ]
    lines += [f"  assign {pin} = {verilog_of(cell.outputs[pin])};" for pin in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlists

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if PLAIN.match(name) else token
    return token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        value = int(token)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base == 10:
        value = int(digits)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [f"1'b{'x' if digit == 'x' else 'z'}"] * per_digit
        else:
            bits += list(format(int(digit, base), f"0{per_digit}b"))
    bits = [bit if bit.startswith("1'b") else f"1'b{bit}" for bit in bits]
    bits = bits[-width:] if len(bits) >= width else ["1'b0"] * (width - len(bits)) + bits
    return bits


class Instance:
    def __init__(self, cell, name, raw_name):
        self.cell = cell
        self.name = name
        self.raw_name = raw_name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise SetupError(f"{path}: expected '{token}' and read '{tokens[position]}' at token {position}")
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if re.match(r"\d", token) or token.startswith("'"):
            position += 1
            return constant_bits(token)
        name = identifier(token)
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            raise SetupError(f"{path}: expected 'module' and read '{tokens[position]}'")
        module = Module(identifier(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(identifier(tokens[position]))
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = identifier(tokens[position])
                    position += 1
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if span:
                        module.ranges[name] = span
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise SetupError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = identifier(keyword)
                position += 1
                if tokens[position] == "#":
                    raise SetupError(f"{path}: parameters on {cell} are not expected in a netlist")
                raw_name = tokens[position]
                instance = Instance(cell, identifier(raw_name), raw_name)
                position += 1
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = identifier(tokens[position])
                    position += 1
                    expect("(")
                    instance.pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append(instance)
        position += 1
        modules[module.name] = module
    return modules


def macro_ports():
    """Pin directions and widths of the behavioural macro models."""
    ports = {}
    for path in sorted(MACRO_MODELS.glob("*.v")):
        text = path.read_text()
        for name, body in re.findall(r"module\s+(\w+)\s*\((.*?)\);", text, flags=re.S):
            pins = {}
            for direction, high, low, pin in re.findall(r"(input|output)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", body):
                pins[pin] = (direction, (int(high), int(low)) if high else None)
            ports[name] = pins
    return ports


# Chain tracing

class Design:
    """One module with its drivers, ready for tracing."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.inputs = set(module.port_bits("input"))
        self.drivers = {}
        self.instance_by_name = {}
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))
        for instance in module.instances:
            self.instance_by_name[instance.name] = instance
            for pin, bits in instance.pins.items():
                if self.is_output(instance.cell, pin):
                    for position, bit in enumerate(bits):
                        self.add_driver(bit, ("pin", instance, pin, len(bits) - 1 - position))
        self.clock_memo = {}

    def add_driver(self, bit, driver):
        if bit in self.drivers:
            raise SetupError(f"{self.module.name}: net {bit} has two drivers")
        self.drivers[bit] = driver

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell].outputs
        if cell in self.blocks:
            return self.blocks[cell].get(pin, ("input",))[0] == "output"
        return False

    def pin_bit(self, instance, pin, index):
        """Bit of a bus pin, counted from the pin's least significant end."""
        bits = instance.pins.get(pin)
        if not bits or index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]

    def scan_flops(self):
        return [instance.name for instance in self.module.instances
                if instance.cell in self.cells and self.cells[instance.cell].flop
                and "SI" in self.cells[instance.cell].inputs]

    def trace(self, chain, sub_chains):
        """Walk from scan_out[chain] back to its scan_in."""
        bit = f"scan_out[{chain}]"
        result = {"length": 0, "inverts": False, "flops": [], "clock_pins": [], "through": [], "error": None}
        seen = set()
        while True:
            if bit in seen:
                result["error"] = f"loop at net {bit}"
                return result
            seen.add(bit)
            if bit in self.inputs:
                if bit != f"scan_in[{chain}]":
                    result["error"] = f"reaches {bit}"
                return result
            driver = self.drivers.get(bit)
            if driver is None:
                result["error"] = f"net {bit} has no driver"
                return result
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            cell = self.cells.get(instance.cell)
            if instance.cell in sub_chains:
                match = re.match(r"scan_out$", pin)
                sub = sub_chains[instance.cell].get(index) if match else None
                if sub is None or sub["error"]:
                    result["error"] = f"through {instance.name}/{pin}[{index}], which has no good chain"
                    return result
                result["length"] += sub["length"]
                result["inverts"] ^= sub["inverts"]
                result["clock_pins"] += [(instance, clock) for clock in sub["clocks"]]
                result["through"].append((instance, index))
                bit = self.pin_bit(instance, "scan_in", index)
                if bit is None:
                    result["error"] = f"{instance.name} has no scan_in[{index}]"
                    return result
                continue
            if cell is None:
                result["error"] = f"scan path through {instance.cell} {instance.name}"
                return result
            inverts = cell.scan_path(pin)
            if inverts is not None:
                result["length"] += 1
                result["inverts"] ^= inverts
                result["flops"].append(instance.name)
                result["clock_pins"].append((instance, cell.flop["clock"]))
                bit = (instance.pins.get("SI") or [None])[0]
                if bit is None:
                    result["error"] = f"{instance.name} has SI open"
                    return result
                continue
            path = cell.single_input_path(pin)
            if path is None:
                result["error"] = f"scan path through {instance.cell} {instance.name}"
                return result
            source, inverts = path
            result["inverts"] ^= inverts
            bit = (instance.pins.get(source) or [None])[0]
            if bit is None:
                result["error"] = f"{instance.name} has {source} open"
                return result

    def clock_root(self, bit):
        """Input port that clocks a net, through buffers, inverters and clock gates."""
        start = bit
        seen = set()
        while True:
            if bit in self.clock_memo:
                root = self.clock_memo[bit]
                break
            if bit in seen or bit is None:
                root = None
                break
            seen.add(bit)
            if bit in self.inputs:
                root = bit
                break
            driver = self.drivers.get(bit)
            if driver is None:
                root = None
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, _ = driver
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.gate_type:
                bit = (instance.pins.get("CLK") or [None])[0]
                continue
            path = cell.single_input_path(pin) if cell else None
            if path is None:
                root = None
                break
            bit = (instance.pins.get(path[0]) or [None])[0]
        for visited in seen:
            self.clock_memo[visited] = root
        self.clock_memo[start] = root
        return root

    def chain_clocks(self, result):
        roots = set()
        for instance, pin in result["clock_pins"]:
            bits = instance.pins.get(pin)
            roots.add(self.clock_root(bits[0]) if bits else None)
        return roots


def scan_plan(level):
    text = (ROOT / "flow" / level / "layout.mk").read_text()
    match = re.search(r"^export\s+SMU_SCAN_PLAN\s*[:?]?=\s*(.*)$", text, flags=re.M)
    if not match:
        raise SetupError(f"no SMU_SCAN_PLAN in flow/{level}/layout.mk")
    plan = {}
    for clock, chains in re.findall(r"(\w+)\s*\{([^}]*)\}", match.group(1)):
        for chain in chains.split():
            plan[int(chain)] = clock
    if not plan:
        raise SetupError(f"cannot read SMU_SCAN_PLAN '{match.group(1)}'")
    return plan


def trace_design(design, plan, sub_chains, sub_plan):
    """Trace every chain of a design and check that each scan flop is on one."""
    module = design.module
    chain_count = len(module.bits("scan_out"))
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if module.ranges.get(port) != (chain_count - 1, 0) or module.directions.get(port) != direction:
            raise SetupError(f"{module.name} has no {port}[{chain_count - 1}:0]")
    if module.directions.get("scan_en") != "input":
        raise SetupError(f"{module.name} has no input scan_en")
    outside = sorted(chain for chain in plan if chain >= chain_count)
    if outside:
        raise SetupError(f"SMU_SCAN_PLAN names chains {outside} beyond scan_out[{chain_count - 1}:0]")
    chains = {}
    for chain in range(chain_count):
        result = design.trace(chain, sub_chains)
        result["complete"] = not result["error"]
        roots = design.chain_clocks(result)
        result["clocks"] = sorted(root or "?" for root in roots)
        if not result["error"]:
            # A chain through the engines takes the clock that drives the
            # engines' own chain.
            if chain in plan:
                expected = {plan[chain]}
            else:
                expected = {design.clock_root((instance.pins.get(sub_plan.get(index, "")) or [None])[0])
                            for instance, index in result["through"]}
            if not expected:
                result["error"] = "not in SMU_SCAN_PLAN"
            elif result["clocks"] != sorted(str(clock) for clock in expected):
                result["error"] = f"clocked by {', '.join(result['clocks'])}, the plan says " + \
                    ", ".join(sorted(str(clock) for clock in expected))
        chains[chain] = result

    on_chains = {}
    for result in chains.values():
        for name in result["flops"]:
            on_chains[name] = on_chains.get(name, 0) + 1
    flops = design.scan_flops()
    missing = [name for name in flops if on_chains.get(name, 0) == 0]
    repeated = [name for name in flops if on_chains.get(name, 0) > 1]
    return chains, flops, missing, repeated


# Simulation

def write_cells(path, cells, empty):
    with open(path, "w") as stream:
        for name in sorted(cells):
            stream.write(cell_model(cells[name]))
        for name in sorted(empty):
            stream.write(f"module {name} ();\nendmodule\n")


def write_bench(path, module, clocks, chain_count, cycles, pattern_file, output_file):
    lines = ["module scan_shift_tb;"]
    lines += [f"  reg {clock} = 1'b0;" for clock in clocks]
    lines += [
        "  reg scan_en = 1'b1;",
        f"  reg [{chain_count - 1}:0] scan_in;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port in clocks or port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({{{width}{{1'bx}}}})")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    log = $fopen(\"{output_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        "      #3 $fwrite(log, \"%b\\n\", scan_out);",
        "      #1 " + " ".join(f"{clock} = 1'b1;" for clock in clocks),
        "      #5 " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, limit, expected):
    """Run a tool and accept only the log lines that match expected."""
    started = time.time()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        raise SetupError(f"{command[0]} timed out after {limit} s, see {log}")
    except FileNotFoundError:
        raise SetupError(f"{command[0]} not found")
    if status != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        raise SetupError(f"{command[0]} exited with {status}, see {log}:\n  " + "\n  ".join(tail))
    others = [line for line in Path(log).read_text().splitlines() if not re.search(expected, line)]
    if others:
        raise SetupError(f"{command[0]} wrote {len(others)} unexpected lines, see {log}:\n  " + "\n  ".join(others[:10]))
    return time.time() - started


def measure(pattern, observed):
    """Every (lag, inverts) for which scan_out repeats scan_in after the lag."""
    cycles = len(pattern)
    found = []
    for lag in range(0, cycles - WINDOW + 1):
        window = observed[lag:]
        if window.min() < 0:
            continue
        difference = window ^ pattern[:cycles - lag]
        if difference.min() == difference.max():
            found.append((lag, bool(difference[0])))
    return found


# Check

def polarity(inverts):
    return "inverting" if inverts else "non-inverting"


def load(level, netlist, engine_netlist):
    """Modules of the netlists, their cells from Liberty and the macros' pins."""
    for path in [netlist] + ([engine_netlist] if level == TOP else []):
        if not path or not Path(path).is_file():
            raise SetupError(f"no netlist {path}")
    modules = read_netlist(netlist)
    if level not in modules:
        raise SetupError(f"{netlist} has no module {level}")
    sources = [Path(netlist)]
    if level == TOP:
        engine_modules = read_netlist(engine_netlist)
        if ENGINE not in engine_modules:
            raise SetupError(f"{engine_netlist} has no module {ENGINE}")
        if ENGINE in modules:
            raise SetupError(f"{netlist} defines {ENGINE} itself")
        modules.update(engine_modules)
        sources.append(Path(engine_netlist))

    blocks = macro_ports()
    for name, module in modules.items():
        blocks[name] = {port: (module.directions.get(port, "wire"), module.ranges.get(port)) for port in module.ports}

    used = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in blocks:
                used.setdefault(instance.cell, []).append(instance)
    suffixes = set()
    for name in used:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if not match:
            raise SetupError(f"cell {name} is not an ASAP7 cell and has no model")
        suffixes.add(match.group(1))
    cells = read_liberty(liberty_files(suffixes), set(used))

    # Taps, fillers and decaps have no Liberty and no pins.
    empty = set()
    for name, instances in used.items():
        if name in cells:
            continue
        if any(instance.pins for instance in instances):
            raise SetupError(f"cell {name} is in no Liberty file and has connections")
        empty.add(name)
    for name, cell in cells.items():
        for instance in used[name]:
            unknown = set(instance.pins) - set(cell.inputs) - set(cell.outputs)
            if unknown:
                raise SetupError(f"{instance.name}: {name} has no pin {', '.join(sorted(unknown))}")
    return modules, cells, empty, blocks, sources


def check(level, netlist, engine_netlist, work, build_limit, run_limit, seed):
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    modules, cells, empty, blocks, sources = load(level, netlist, engine_netlist)

    # Trace
    plans = {level: scan_plan(level)}
    sub_chains = {}
    coverage = []
    if level == TOP:
        plans[ENGINE] = scan_plan(ENGINE)
        engine = Design(modules[ENGINE], cells, blocks)
        engine_chains, *engine_coverage = trace_design(engine, plans[ENGINE], {}, {})
        sub_chains[ENGINE] = engine_chains
        coverage.append((ENGINE, *engine_coverage))
    design = Design(modules[level], cells, blocks)
    chains, *level_coverage = trace_design(design, plans[level], sub_chains, plans.get(ENGINE, {}) if level == TOP else {})
    coverage.append((level, *level_coverage))
    total = len(level_coverage[0])
    if level == TOP:
        engines = sum(1 for instance in modules[level].instances if instance.cell == ENGINE)
        total += engines * len(coverage[0][1])
    trace_time = time.time() - started

    # Simulate
    chain_count = len(chains)
    traced = [result["length"] for result in chains.values() if result["complete"]]
    longest = max(traced) if traced else total
    cycles = longest + 2 * WINDOW
    generator = np.random.default_rng(seed)
    pattern = generator.integers(0, 2, size=(cycles, chain_count), dtype=np.int8)
    pattern_file = work / "pattern.txt"
    output_file = work / "scan_out.txt"
    with open(pattern_file, "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in row[::-1]) + "\n")
    if output_file.exists():
        output_file.unlink()
    clocks = sorted(set(plans[level].values()))
    write_cells(work / "cells.v", cells, empty)
    write_bench(work / "scan_shift_tb.v", modules[level], clocks, chain_count, cycles, pattern_file, output_file)
    macros = sorted(MACRO_MODELS.glob("*.v"))
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"),
               str(work / "scan_shift_tb.v"), str(work / "cells.v")] + [str(path) for path in macros + sources]
    build_time = run(command, work / "build.log", build_limit, r"^$")
    run_time = run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "run.log", run_limit,
                   r"scan_shift_tb\.v:\d+: \$finish called at")

    if not output_file.exists():
        raise SetupError(f"the simulation wrote no {output_file}")
    rows = output_file.read_text().split()
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        raise SetupError(f"{output_file} has {len(rows)} lines for {cycles} cycles")
    observed = np.array([[{"0": 0, "1": 1}.get(char, -1) for char in row[::-1]] for row in rows], dtype=np.int8)

    # Report
    print(f"scan shift {level}: {netlist}" + (f" with {engine_netlist}" if level == TOP else ""))
    clocking = clocks[0] if len(clocks) == 1 else " and ".join(clocks) + " on the same edges"
    print(f"Icarus, zero delay, scan_en 1, every other input unknown, clocked by {clocking}")
    failed = 0
    for chain in range(chain_count):
        result = chains[chain]
        found = measure(pattern[:, chain], observed[:, chain])
        result["simulated"] = found
        if result["error"]:
            expected = "netlist -"
        else:
            expected = f"netlist {result['length']:5d} {polarity(result['inverts'])}"
        if len(found) == 1:
            simulated = f"simulation {found[0][0]:5d} {polarity(found[0][1])}"
        elif not found:
            simulated = "simulation none"
        else:
            simulated = f"simulation {len(found)} lengths"
        problems = []
        if result["error"]:
            problems.append(result["error"])
        if not found:
            known = int((observed[:, chain] >= 0).sum())
            problems.append(f"no length up to {cycles - WINDOW} fits, scan_out known in {known} of {cycles} cycles")
        elif len(found) > 1:
            problems.append("more than one length fits")
        elif not result["error"] and found[0] != (result["length"], result["inverts"]):
            problems.append("the simulation differs from the netlist")
        verdict = "FAIL, " + "; ".join(problems) if problems else "pass"
        failed += bool(problems)
        clock = ",".join(result["clocks"])
        print(f"chain {chain:2d}  {clock:8s} {expected:28s} {simulated:31s} {verdict}")

    covered = True
    for name, flops, missing, repeated in coverage:
        if missing or repeated:
            covered = False
            sample = ", ".join((missing + repeated)[:3])
            print(f"FAIL {name}: {len(missing)} of {len(flops)} scan flops on no chain, "
                  f"{len(repeated)} on more than one ({sample})")
    verdict = "pass" if not failed and covered else "FAIL"
    print(f"{level}: {chain_count - failed} of {chain_count} chains pass, {total} scan flops, "
          f"{cycles} shift cycles, trace {trace_time:.0f} s, build {build_time:.0f} s, run {run_time:.0f} s: {verdict}")
    return {"verdict": verdict, "chains": chains}


# Damaged copy for the selftest

def damage(netlist, output, first, second):
    """Swap the scan inputs of the middle flops of two chains."""
    modules, cells, _, blocks, _ = load(ENGINE, netlist, None)
    design = Design(modules[ENGINE], cells, blocks)
    middle = []
    for chain in (first, second):
        flops = design.trace(chain, {})["flops"]
        if len(flops) < 4:
            raise SetupError(f"chain {chain} of {netlist} has {len(flops)} flops, too few to damage")
        middle.append(design.instance_by_name[flops[len(flops) // 2]])

    text = Path(netlist).read_text()
    spans = []
    for instance in middle:
        place = re.search(re.escape(instance.cell) + r"\s+" + re.escape(instance.raw_name) + r"\s*\(", text)
        match = re.compile(r"\.SI\(([^()]*)\)").search(text, place.end()) if place else None
        if match is None:
            raise SetupError(f"cannot find the SI pin of {instance.name} in {netlist}")
        spans.append(match)
    one, two = sorted(spans, key=lambda match: match.start())
    text = text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)] + one.group(1) + text[two.end(1):]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)
    print(f"damaged copy {output}: SI of {middle[0].name} (chain {first}) and {middle[1].name} (chain {second}) swapped")


def selftest(netlist, work, build_limit, run_limit, seed):
    damaged = work / "smu_engine_swapped.v"
    damage(netlist, damaged, 0, 1)
    result = check(ENGINE, damaged, None, work / "run", build_limit, run_limit, seed)
    problems = []
    if result["verdict"] == "pass":
        problems.append("the damaged copy passed")
    for chain in (0, 1):
        if not result["chains"][chain]["error"]:
            problems.append(f"the netlist trace of chain {chain} passed")
        if len(result["chains"][chain]["simulated"]) == 1:
            problems.append(f"the simulation of chain {chain} found a length")
    if problems:
        print("selftest: FAIL, " + "; ".join(problems))
        return CHAIN_FAILURE
    print("selftest: the damaged copy failed as it should")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("check", "selftest"))
    parser.add_argument("--level", choices=(ENGINE, TOP), default=ENGINE)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--engine-netlist", help="engine netlist for the top's black boxes")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--build-limit", type=int, default=3600, help="seconds for the build")
    parser.add_argument("--run-limit", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.command == "selftest":
            return selftest(arguments.netlist, arguments.work, arguments.build_limit, arguments.run_limit, arguments.seed)
        if arguments.level == TOP and not arguments.engine_netlist:
            raise SetupError("the top needs --engine-netlist")
        result = check(arguments.level, arguments.netlist, arguments.engine_netlist, arguments.work,
                       arguments.build_limit, arguments.run_limit, arguments.seed)
        return 0 if result["verdict"] == "pass" else CHAIN_FAILURE
    except SetupError as error:
        print(f"scan shift {arguments.level}: FAIL, {error}")
        return SETUP_FAILURE


if __name__ == "__main__":
    sys.exit(main())
