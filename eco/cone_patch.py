#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist from a resynthesized one."""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 1024
ALL_ONES = np.uint64(0xFFFF_FFFF_FFFF_FFFF)
# Matches on nets that are nearly constant over the patterns are not trusted.
MIN_ONES = 64
WEIGHTS = (0.5, 1 / 16, 15 / 16, 1 / 32)
# A match also needs the same inputs in both netlists, up to this many.
MAX_SUPPORT = 5000


def fail(message):
    print(f"CANNOT RUN: {message}")
    sys.exit(2)


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|[{}();:,]|\\\n|[^\s]')


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt").read()
    return Path(path).read_text()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.kind = "comb"
        self.clocks = set()


def read_liberty(path, cells):
    text = open_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    types = {}
    stack = []
    # An attribute ends at its semicolon or, where a cell leaves that out, at the line's end.
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n{}]*);?|\}', text):
        if match.group(1):
            group, args = match.group(1), match.group(2).strip().strip('"')
            record = {"group": group, "name": args}
            if group == "cell":
                record["cell"] = Cell(args)
                cells[args] = record["cell"]
            elif group in ("ff", "latch"):
                record["vars"] = [name.strip() for name in args.split(",")]
            stack.append(record)
            continue
        if match.group(3):
            if stack:
                stack[-1][match.group(3)] = match.group(4).strip().strip('"')
            continue
        if not stack:
            continue
        record = stack.pop()
        group = record["group"]
        cell = record.get("cell") or next((item["cell"] for item in reversed(stack) if "cell" in item), None)
        if group == "type":
            types[record["name"]] = record
        elif group in ("ff", "latch") and cell is not None:
            cell.state = record
            cell.kind = group
        elif group == "bus" and cell is not None:
            bus_type = types.get(record.get("bus_type"), {})
            width = int(bus_type.get("bit_width", 1))
            start = int(bus_type.get("bit_from", width - 1))
            end = int(bus_type.get("bit_to", 0))
            step = -1 if start >= end else 1
            bits = [f"{record['name']}[{index}]" for index in range(start, end + step, step)]
            cell.buses[record["name"]] = {"bits": bits}
            for bit in bits:
                if record.get("direction") == "output":
                    cell.outputs[bit] = None
                elif record.get("direction") == "input":
                    cell.inputs.append(bit)
        elif group == "pin" and cell is not None and stack and stack[-1]["group"] == "cell":
            if record.get("clock") == "true":
                cell.clocks.add(record["name"])
            if record.get("direction") == "output":
                cell.outputs[record["name"]] = record.get("function")
            elif record.get("direction") == "input":
                cell.inputs.append(record["name"])
        elif group == "cell":
            if "clock_gating_integrated_cell" in record:
                cell.kind = "gate"
            elif cell.kind == "comb" and (not cell.outputs or any(function is None for function in cell.outputs.values())):
                cell.kind = "macro" if cell.outputs else "physical"


def compile_function(text):
    """A Liberty function as a Python expression over a dict of arrays."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
        else:
            token = take()
            if token == "1":
                value = "ONES"
            elif token == "0":
                value = "ZERO"
            else:
                value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        fail(f"unread Liberty function {text!r}")
    return expression


# netlists

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;:.=]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def net_name(token):
    return token


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def bits(index):
        """One connection expression as a list of bit nets, most significant first."""
        items = []
        token = tokens[index]
        if token == "{":
            index += 1
            while tokens[index] != "}":
                more, index = bits(index)
                items.extend(more)
                if tokens[index] == ",":
                    index += 1
            return items, index + 1
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            width = int(size)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [f"{name}[{high}]"], index + 3
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            if token == "module":
                while tokens[position] != ";":
                    position += 1
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if span:
                        netlist.widths[name] = span
                    if token != "wire":
                        netlist.ports[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = bits(position + 1)
            position += 1
            right, position = bits(position)
            netlist.assigns.extend(zip(left, right))
            position += 1
            continue
        master, name = token, tokens[position + 1]
        position += 2
        if tokens[position] != "(":
            fail(f"{path}: unread statement at {master} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: positional connection on {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = bits(position)
            position += 1
        position += 2
        netlist.instances[name] = (master, pins)
    return netlist


# simulation

def register_key(instance):
    return "reg:" + re.sub(r"\$_.*$", "", instance.lstrip("\\"))


def bus_of(key):
    match = re.match(r"^(.*)\[(\d+)\]$", key)
    return (match.group(1), int(match.group(2))) if match else (key, 0)


class Values:
    """Deterministic random words for each source key, with chosen buses drawn from value lists."""

    def __init__(self, seed, value_lists):
        self.seed = seed
        self.value_lists = value_lists
        self.bus_cache = {}

    def words(self, text):
        # A quarter of the patterns each at a chance of 1/2, 1/16, 15/16 and 1/32 for a one,
        # so that wide ANDs and ORs also change value.
        digest = hashlib.sha256(f"{self.seed}:{text}".encode()).digest()
        rng = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        quarter = WORDS * 16
        draws = rng.random(WORDS * 64)
        chance = np.repeat(np.array(WEIGHTS), quarter)
        column = (draws < chance).astype(np.uint8)
        return np.packbits(column.reshape(WORDS, 64), axis=1, bitorder="little").view(np.uint64).reshape(WORDS)

    def source(self, key):
        bus, bit = bus_of(key.split(":", 1)[1])
        for pattern, values in self.value_lists:
            if pattern.fullmatch(bus):
                if bus not in self.bus_cache:
                    digest = hashlib.sha256(f"{self.seed}:bus:{bus}".encode()).digest()
                    rng = np.random.default_rng(int.from_bytes(digest[:8], "little"))
                    patterns = WORDS * 64
                    chosen = rng.choice(np.array(values, dtype=np.int64), size=patterns)
                    free = rng.integers(0, 2**31, size=patterns, dtype=np.int64)
                    use_free = rng.random(patterns) < 0.25
                    self.bus_cache[bus] = np.where(use_free, free, chosen)
                column = (self.bus_cache[bus] >> bit) & 1
                return np.packbits(column.astype(np.uint8).reshape(WORDS, 64), axis=1, bitorder="little").view(np.uint64).reshape(WORDS)
        return self.words(key)


class Design:
    """A netlist's drivers, loads, sources and endpoints, with a value for each net."""

    def __init__(self, netlist, cells, values, holds, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.endpoints = {}
        self.flops = {}
        self.keys = {}
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    unknown.add(master)
                continue
            for pin, nets in pins.items():
                pin_bits = self.pin_bits(cell, pin, len(nets))
                for pin_bit, net in zip(pin_bits, nets):
                    if pin_bit in cell.outputs:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        if unknown:
            fail(f"{label}: no Liberty for {', '.join(sorted(unknown))}")
        for left, right in netlist.assigns:
            self.driver[left] = ("=assign", right)
            self.loads[right].append(("=assign", left))

        self.value = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ALL_ONES)}
        for port, direction in netlist.ports.items():
            for net in self.port_bits(port):
                if direction == "input":
                    key = "port:" + net
                    self.value[net] = np.zeros(WORDS, np.uint64) if bus_of(net)[0] in holds else values.source(key)
                    self.sources[key] = net
                    self.keys[net] = (key,)
                elif direction == "output":
                    self.endpoints["port:" + net] = ("=port", net, net)
        order = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            if cell.kind == "comb":
                order.append(name)
                continue
            self.source_outputs(name, cell, pins, values)
        self.simulate(order)

    def pin_bits(self, cell, pin, count):
        if pin in cell.buses:
            return cell.buses[pin]["bits"][-count:] if count else []
        return [pin]

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def connections(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        found = {}
        for pin, nets in pins.items():
            for pin_bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                found[pin_bit] = net
        return found

    def source_outputs(self, name, cell, pins, values):
        connections = self.connections(name)
        short = name.lstrip("\\")
        if cell.kind == "physical":
            return
        if cell.kind == "gate":
            # The gated clock feeds only clock pins, and the enable is an endpoint.
            for pin in cell.outputs:
                if pin in connections:
                    self.value[connections[pin]] = values.source(f"gate:{short}:{pin}")
                    self.keys[connections[pin]] = (f"gate:{short}:{pin}",)
            self.endpoints[f"gate:{short}"] = (name, "ENA", connections.get("ENA", "1'b0"))
            return
        if cell.kind in ("ff", "latch"):
            key = register_key(name)
            data = "D"
            if data not in cell.inputs:
                fail(f"{self.label}: {cell.name} has no D pin")
            self.flops[key] = name
            self.endpoints[key] = (name, data, connections.get(data, "1'b0"))
            rule = cell.state.get("next_state") or cell.state.get("data_in")
            env = {pin: np.zeros(WORDS, np.uint64) for pin in cell.inputs}
            env[data] = values.source(key)
            constants = {"ONES": ALL_ONES, "ZERO": np.uint64(0)}
            first = eval(compile_function(rule), constants, {"v": env})
            env[cell.state["vars"][0]] = first
            env[cell.state["vars"][1]] = ~first
            for pin, function in cell.outputs.items():
                if pin in connections and function:
                    self.value[connections[pin]] = eval(compile_function(function), constants, {"v": env})
                    self.keys[connections[pin]] = (key,)
            return
        # macros: outputs are sources, inputs are endpoints
        for pin, net in connections.items():
            key = f"macro:{short}:{pin}"
            if pin in cell.outputs:
                self.value[net] = values.source(key)
                self.keys[net] = (key,)
            elif pin not in cell.clocks:
                self.endpoints[key] = (name, pin, net)

    def simulate(self, order):
        functions = {}
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in order:
            inputs = [net for pin, net in self.connections(name).items()
                      if pin not in self.cells[self.netlist.instances[name][0]].outputs]
            missing = {net for net in inputs if net not in self.value and net in self.driver}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        assign_users = defaultdict(list)
        for left, right in self.netlist.assigns:
            assign_users[right].append(left)
        zero = np.zeros(WORDS, np.uint64)

        def settle(net):
            stack = [net]
            while stack:
                current = stack.pop()
                for left in assign_users.get(current, []):
                    self.value[left] = self.value[current]
                    stack.append(left)
                    for user in users.get(left, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)

        for net in list(self.value):
            settle(net)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master = self.netlist.instances[name][0]
            cell = self.cells[master]
            connections = self.connections(name)
            env = {pin: self.value.get(net, zero) for pin, net in connections.items() if pin not in cell.outputs}
            for pin in cell.inputs:
                env.setdefault(pin, zero)
            for pin, function in cell.outputs.items():
                if pin not in connections:
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile(compile_function(function), master, "eval")
                net = connections[pin]
                self.value[net] = eval(functions[key], {"ONES": ALL_ONES, "ZERO": np.uint64(0)}, {"v": env})
                settle(net)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(order):
            stuck = [name for name in order if waiting.get(name, 0) > 0][:5]
            fail(f"{self.label}: a combinational loop or an undriven cone holds {len(order) - done} cells, e.g. {stuck}")

    def support(self, net, memo, holds):
        """Source keys in a net's fan-in, or None past MAX_SUPPORT."""
        if net in memo:
            return memo[net]
        order = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in memo:
                continue
            inputs = self.fanin(current)
            missing = [item for item in inputs if item not in memo]
            if missing:
                if current in order:
                    memo[current] = frozenset()
                    continue
                order.add(current)
                stack.append(current)
                stack.extend(missing)
                continue
            found = set(self.keys.get(current, ()))
            for item in inputs:
                part = memo[item]
                if part is None:
                    found = None
                    break
                found |= part
            if found is not None and len(found) > MAX_SUPPORT:
                found = None
            memo[current] = None if found is None else frozenset(found - holds)
        return memo[net]

    def fanin(self, net):
        if net not in self.driver:
            return []
        instance, pin = self.driver[net]
        if instance == "=assign":
            return [pin]
        cell = self.cells[self.netlist.instances[instance][0]]
        if cell.kind != "comb":
            return []
        return [other for name, other in self.connections(instance).items()
                if name not in cell.outputs and other not in ("1'b0", "1'b1")]

    def signature(self, net):
        return self.value.get(net, np.zeros(WORDS, np.uint64)).tobytes()


# patch

def ones(signature):
    return int(np.unpackbits(np.frombuffer(signature, dtype=np.uint8)).sum())


def tcl(name):
    """A netlist name as the database keeps it, with brackets escaped, braced for Tcl."""
    if name.startswith("\\"):
        name = name[1:].replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--values", action="append", default=[], help="BUS_REGEX=V1,V2,... for address buses")
    parser.add_argument("--hold", action="append", default=[], help="input ports held at 0")
    parser.add_argument("--inserted", action="append", default=[], help="outputs that scan rewired, left out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", help="patch as odb commands")
    parser.add_argument("--report", required=True)
    parser.add_argument("--compare-only", action="store_true", help="fail on any endpoint that differs")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        read_liberty(path, cells)
    value_lists = []
    for item in args.values:
        pattern, numbers = item.split("=", 1)
        value_lists.append((re.compile(pattern), [int(number, 0) for number in numbers.split(",")]))
    values = Values(args.seed, value_lists)
    for path in (args.base, args.new):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    base = Design(read_verilog(args.base), cells, values, set(args.hold), "base")
    new = Design(read_verilog(args.new), cells, values, set(args.hold), "new")
    for design in (base, new):
        for key in list(design.endpoints):
            if key.startswith("port:") and bus_of(key[5:])[0] in args.inserted:
                del design.endpoints[key]

    # endpoints whose function differs
    changed = []
    added = []
    for key, (instance, pin, net) in sorted(new.endpoints.items()):
        if key not in base.endpoints:
            added.append(key)
        elif new.signature(net) != base.signature(base.endpoints[key][2]):
            changed.append(key)
    removed_endpoints = sorted(key for key in base.endpoints if key not in new.endpoints)
    lines = [f"endpoints: {len(new.endpoints)} in the new netlist, {len(base.endpoints)} in the base",
             f"changed: {len(changed)}", f"added: {len(added)}", f"gone: {len(removed_endpoints)}"]
    lines += [f"  changed {key}" for key in changed] + [f"  added {key}" for key in added]
    lines += [f"  gone {key}" for key in removed_endpoints]
    if args.compare_only:
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines[:4]))
        sys.exit(1 if changed or added or removed_endpoints else 0)
    if removed_endpoints:
        Path(args.report).write_text("\n".join(lines) + "\n")
        fail(f"{len(removed_endpoints)} endpoints of the base are gone in the new netlist; a removal is not patched")

    # nets of the base, by function
    index = defaultdict(list)
    for net, (instance, pin) in base.driver.items():
        signature = base.signature(net)
        if MIN_ONES <= ones(signature) <= WORDS * 64 - MIN_ONES:
            index[signature].append(net)
    for net in base.sources.values():
        index[base.signature(net)].append(net)
    held = frozenset(f"port:{bit}" for port in args.hold for bit in base.port_bits(port))
    base_memo = {}
    new_memo = {}
    rejected = [0]

    def match(net):
        """A base net with the same values and the same inputs, or None."""
        signature = new.signature(net)
        if signature not in index:
            return None
        wanted = new.support(net, new_memo, held)
        if wanted is None:
            rejected[0] += 1
            return None
        for candidate in index[signature]:
            if base.support(candidate, base_memo, held) == wanted:
                return candidate
        rejected[0] += 1
        return None

    commands = []
    new_cells = []
    new_flops = []
    resolved = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    ties = {}

    def constant(bit):
        if bit not in ties:
            tie = fresh("tie")
            net = fresh("net")
            master = "TIEHIx1_ASAP7_75t_R" if bit == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if bit == "1" else "L"
            commands.append(f"eco_cell {master} {tcl(tie)}")
            commands.append(f"eco_net {tcl(net)}")
            commands.append(f"eco_connect {tcl(tie)} {pin} {tcl(net)}")
            new_cells.append(tie)
            ties[bit] = net
        return ties[bit]

    for key in added:
        instance, pin, net = new.endpoints[key]
        if not key.startswith("reg:"):
            fail(f"a new endpoint {key} is not a register")
        master = new.netlist.instances[instance][0]
        commands.append(f"eco_cell {master} {tcl(instance)}")
        new_flops.append(instance)
        connections = new.connections(instance)
        for output in new.cells[master].outputs:
            if output in connections:
                created = fresh("net")
                commands.append(f"eco_net {tcl(created)}")
                commands.append(f"eco_connect {tcl(instance)} {output} {tcl(created)}")
                resolved[connections[output]] = created

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net in ("1'b0", "1'b1"):
            return constant(net[-1])
        found = match(net)
        if found is not None:
            resolved[net] = found
            return resolved[net]
        signature = new.signature(net)
        if signature == new.value["1'b0"].tobytes():
            resolved[net] = constant("0")
            return resolved[net]
        if signature == new.value["1'b1"].tobytes():
            resolved[net] = constant("1")
            return resolved[net]
        if net not in new.driver:
            fail(f"net {net} of the new netlist has no driver and no match in the base")
        instance, pin = new.driver[net]
        if instance == "=assign":
            resolved[net] = resolve(pin)
            return resolved[net]
        master = new.netlist.instances[instance][0]
        cell = new.cells[master]
        if cell.kind != "comb":
            fail(f"net {net} comes from {instance} ({master}), which has no match in the base")
        name = fresh("cell")
        commands.append(f"eco_cell {master} {tcl(name)}")
        new_cells.append(name)
        connections = new.connections(instance)
        for output in cell.outputs:
            if output in connections:
                created = fresh("net")
                commands.append(f"eco_net {tcl(created)}")
                commands.append(f"eco_connect {tcl(name)} {output} {tcl(created)}")
                resolved[connections[output]] = created
        for input_pin in cell.inputs:
            if input_pin in connections:
                commands.append(f"eco_connect {tcl(name)} {input_pin} {tcl(resolve(connections[input_pin]))}")
        return resolved[net]

    sys.setrecursionlimit(100000)
    reconnected = []
    for key in added:
        instance, pin, net = new.endpoints[key]
        commands.append(f"eco_connect {tcl(instance)} {pin} {tcl(resolve(net))}")
    for key in changed:
        instance, pin, net = new.endpoints[key]
        base_instance, base_pin, base_net = base.endpoints[key]
        target = resolve(net)
        if instance == "=port":
            commands.append(f"eco_port {tcl(base_net)} {tcl(target)}")
        else:
            commands.append(f"eco_connect {tcl(base_instance)} {base_pin} {tcl(target)}")
        reconnected.append((key, base_net, target))

    # cells of the base that drive nothing once the endpoints have moved
    loads = {net: len(users) for net, users in base.loads.items()}
    removed = []
    dead_nets = []
    stack = [base_net for key, base_net, target in reconnected]
    for net in stack:
        loads[net] = loads.get(net, 0) - 1
    used = set(resolved.values())
    while stack:
        net = stack.pop()
        if loads.get(net, 0) > 0 or net in used or net not in base.driver:
            continue
        instance, pin = base.driver[net]
        if instance == "=assign" or instance in removed:
            continue
        cell = base.cells[base.netlist.instances[instance][0]]
        if cell.kind != "comb":
            continue
        connections = base.connections(instance)
        if any(loads.get(connections[output], 0) > 0 or connections[output] in used
               for output in cell.outputs if output in connections):
            continue
        removed.append(instance)
        for output in cell.outputs:
            if output in connections:
                dead_nets.append(connections[output])
        for input_pin in cell.inputs:
            if input_pin in connections:
                source = connections[input_pin]
                loads[source] = loads.get(source, 0) - 1
                stack.append(source)
    for instance in removed:
        commands.append(f"eco_remove {tcl(instance)}")
    for net in dead_nets:
        commands.append(f"eco_drop_net {tcl(net)}")

    lines[4:4] = [f"new cells: {len(new_cells)}", f"new flip-flops: {len(new_flops)}",
                  f"removed cells: {len(removed)}", f"reconnected endpoints: {len(reconnected)}",
                  f"base nets reused: {len(set(resolved.values()) & (set(base.driver) | set(base.sources.values())))}",
                  f"matches refused for other inputs: {rejected[0]}"]
    lines += [f"  new flip-flop {name.lstrip(chr(92))}" for name in new_flops]
    lines += [f"  removed {name.lstrip(chr(92))}" for name in removed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    if args.tcl:
        header = [f"# generated by eco/cone_patch.py from {args.base} and {args.new}",
                  f"set eco_new_flops {{{' '.join(tcl(name) for name in new_flops)}}}",
                  f"set eco_new_cells {{{' '.join(tcl(name) for name in new_cells)}}}",
                  f"set eco_removed_cells {{{' '.join(tcl(name) for name in removed)}}}"]
        Path(args.tcl).write_text("\n".join(header + commands) + "\n")


if __name__ == "__main__":
    main()
