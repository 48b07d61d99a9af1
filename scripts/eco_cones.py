#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists and a routed netlist."""

import argparse
import collections
import fnmatch
import random
import re
import sys
import threading

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONSTANT = re.compile(r"^\d*'[bB]([01]+)$")


class PlanError(Exception):
    pass


def log(message):
    print(f"eco_cones: {message}", flush=True)


def plain(name):
    """Give a name without its Verilog escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator):
    """Split a connection list at separators outside braces and escaped names."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


# Liberty pin directions and sequential cells
def read_liberty(paths):
    directions = collections.defaultdict(dict)
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            if cell is None:
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found:
                directions[cell].setdefault(pin, found.group(1))
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if found:
                functions[(cell, pin)] = found.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
    return directions, sequential, functions


def compile_function(text):
    """Turn a Liberty function into Python on bit vectors, with MASK for all ones."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = f"({left} ^ {both()})"
        return left

    def both():
        left = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise PlanError(f"unbalanced Liberty function {text}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    expression = either()
    if position[0] != len(tokens):
        raise PlanError(f"Liberty function not understood: {text}")
    return eval(f"lambda v, MASK: {expression}")


class Netlist:
    """One flat module: ports, instances with bit-level pins, drivers and loads."""

    def __init__(self, path, directions, sequential, functions):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.directions = directions
        self.sequential = sequential
        self.functions = functions
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in split_top(text, ";"):
            statement = re.sub(r"^\s*module\s+\w+\s*\(.*?\)\s*", "", statement, flags=re.S)
            statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, high, low, names = declared.groups()
                for name in split_top(names, ","):
                    name = plain(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        self.ports[name] = kind
                continue
            if ASSIGN.match(statement):
                raise PlanError(f"{path}: assign statements are not handled: {statement[:80]}")
            found = INSTANCE.match(statement)
            if not found:
                raise PlanError(f"{path}: statement not understood: {statement[:120]}")
            self.add_instance(found.group(1), plain(found.group(2)), found.group(3))
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", bit))
        log(f"read {path}: {len(self.cells)} instances, {len(self.ports)} ports")

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            return [bit for part in split_top(text[1:-1], ",") for bit in self.expression(part)]
        constant = CONSTANT.match(text)
        if constant:
            return [f"const{digit}" for digit in constant.group(1)]
        if text.startswith("\\"):
            return [plain(text)]
        indexed = re.match(r"^(\w+)\s*\[\s*(\d+)\s*\]$", text)
        if indexed:
            return [f"{indexed.group(1)}[{indexed.group(2)}]"]
        return self.bits(text)

    def add_instance(self, cell, name, body):
        pins = {}
        for connection in split_top(body, ","):
            found = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not found:
                raise PlanError(f"{self.path}: connection of {name} not understood: {connection[:80]}")
            pin, nets = found.group(1), self.expression(found.group(2))
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if net.startswith("const"):
                continue
            if self.direction(cell, pin) == "output":
                if net in self.drivers:
                    raise PlanError(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell not in self.directions or base not in self.directions[cell]:
            raise PlanError(f"no Liberty direction for {cell}/{base}")
        return self.directions[cell][base]

    def is_anchor(self, name):
        cell = self.cells[name]
        return cell in self.sequential or not cell.startswith("sg13g2_")

    def inputs(self, name):
        cell = self.cells[name]
        return sorted((pin, net) for pin, net in self.pins[name].items() if self.direction(cell, pin) != "output")

    def output(self, name):
        cell = self.cells[name]
        outputs = [(pin, net) for pin, net in self.pins[name].items() if self.direction(cell, pin) == "output"]
        return outputs


class Signatures:
    """Structural identity of nets down to registers, macros, ports and constants."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        if net.startswith("const"):
            result = self.intern(("const", net[-1]))
        else:
            driver = netlist.drivers.get(net)
            if driver is None:
                result = self.intern(("undriven", net))
            elif driver[0] == "port":
                result = self.intern(("port", net))
            else:
                name, pin = driver
                cell = netlist.cells[name]
                if cell in TIE:
                    result = self.intern(("const", TIE[cell]))
                elif netlist.is_anchor(name):
                    result = self.intern(("anchor", name, pin))
                elif BUFFER.match(cell):
                    result = self.of(netlist, netlist.pins[name]["A"], memo)
                else:
                    function = re.sub(r"_\d+$", "", cell)
                    key = (function, pin) + tuple((entry, self.of(netlist, source, memo))
                                                  for entry, source in netlist.inputs(name))
                    result = self.intern(key)
        memo[net] = result
        return result


class Simulation:
    """Values of nets under random words that registers, macros and ports share by name."""

    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1

    def source(self, name):
        return random.Random(name).getrandbits(self.width)

    def of(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        if net.startswith("const"):
            result = self.mask if net[-1] == "1" else 0
        else:
            driver = netlist.drivers.get(net)
            if driver is None:
                result = self.source(("undriven", netlist.path, net).__repr__())
            elif driver[0] == "port":
                result = self.source(("port", net).__repr__())
            else:
                name, pin = driver
                cell = netlist.cells[name]
                if netlist.is_anchor(name):
                    result = self.source(("anchor", name, pin).__repr__())
                else:
                    values = {entry: self.of(netlist, source, memo) for entry, source in netlist.inputs(name)}
                    result = compile_cached(netlist.functions, cell, pin)(values, self.mask)
        memo[net] = result
        return result

    def plain(self, value):
        """Tell a value that is too rarely or too often 1 to trust a match on."""
        ones = bin(value).count("1")
        return min(ones, self.width - ones) < self.width // 64


class Budget(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams over the anchors, with a bound on their size."""

    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.variables = {}
        self.cache = {}
        self.memo = collections.defaultdict(dict)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise Budget()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.node(len(self.variables), 0, 1)
        return self.variables[key]

    def apply(self, operation, left, right):
        if operation == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        found = self.cache.get(key)
        if found is not None:
            return found
        left_level, left_low, left_high = self.nodes[left]
        right_level, right_low, right_high = self.nodes[right]
        level = min(left_level, right_level)
        if left_level != level:
            left_low = left_high = left
        if right_level != level:
            right_low = right_high = right
        result = self.node(level, self.apply(operation, left_low, right_low),
                           self.apply(operation, left_high, right_high))
        self.cache[key] = result
        return result

    def of(self, netlist, net):
        memo = self.memo[netlist.path]
        if net in memo:
            return memo[net]
        if net.startswith("const"):
            result = 1 if net[-1] == "1" else 0
        else:
            driver = netlist.drivers.get(net)
            if driver is None:
                result = self.variable(("undriven", netlist.path, net))
            elif driver[0] == "port":
                result = self.variable(("port", net))
            else:
                name, pin = driver
                cell = netlist.cells[name]
                if cell in TIE:
                    result = 1 if TIE[cell] == "1" else 0
                elif netlist.is_anchor(name):
                    result = self.variable(("anchor", name, pin))
                else:
                    values = {entry: Edge(self, self.of(netlist, source)) for entry, source in netlist.inputs(name)}
                    result = compile_cached(netlist.functions, cell, pin)(values, Edge(self, 1)).index
        memo[net] = result
        return result


def anchor_key(netlist, net):
    """Give the variable that a net stands for, or None for a gate's output."""
    if net.startswith("const"):
        return ("const",)
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("undriven", netlist.path, net)
    if driver[0] == "port":
        return ("port", net)
    name, pin = driver
    if netlist.cells[name] in TIE:
        return ("const",)
    if netlist.is_anchor(name):
        return ("anchor", name, pin)
    return None


def prove(first, first_net, second, second_net, limit):
    """Tell whether two nets compute the same function, or None past the bound.

    The variables go in order of how many nets of the two cones they reach, so that
    selects come ahead of the data that they select."""
    supports = {}
    reach = collections.Counter()
    order = []

    def support(netlist, net):
        key = (netlist.path, net)
        if key in supports:
            return supports[key]
        anchor = anchor_key(netlist, net)
        if anchor is not None:
            result = frozenset() if anchor == ("const",) else frozenset([anchor])
        else:
            result = frozenset()
            for _, source in netlist.inputs(netlist.drivers[net][0]):
                result |= support(netlist, source)
        supports[key] = result
        reach.update(result)
        return result

    support(first, first_net)
    support(second, second_net)
    diagrams = Diagrams(limit)
    try:
        for key, _ in sorted(reach.items(), key=lambda item: (-item[1], repr(item[0]))):
            diagrams.variable(key)
        return diagrams.of(first, first_net) == diagrams.of(second, second_net)
    except Budget:
        return None


class Edge:
    """A diagram under Python's bit operators, so that compiled Liberty functions apply."""

    def __init__(self, diagrams, index):
        self.diagrams = diagrams
        self.index = index

    def __and__(self, other):
        return Edge(self.diagrams, self.diagrams.apply("and", self.index, other.index))

    def __or__(self, other):
        return Edge(self.diagrams, self.diagrams.apply("or", self.index, other.index))

    def __xor__(self, other):
        return Edge(self.diagrams, self.diagrams.apply("xor", self.index, other.index))


COMPILED = {}


def compile_cached(functions, cell, pin):
    key = (cell, pin)
    if key not in COMPILED:
        if key not in functions:
            raise PlanError(f"no Liberty function for {cell}/{pin}")
        COMPILED[key] = compile_function(functions[key])
    return COMPILED[key]


def endpoints(netlist):
    """Give every anchor input pin and output port bit with its net."""
    found = {}
    for name in netlist.cells:
        if netlist.is_anchor(name):
            for pin, net in netlist.inputs(name):
                found[(name, pin)] = net
    for name, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(name):
                found[("port", bit)] = bit
    return found


# Placed locations of the routed database
def read_def_locations(path):
    locations = {}
    units = 1000
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = pattern.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    locations[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
    log(f"read {len(locations)} placed components from {path}")
    return locations


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for locations")
    parser.add_argument("--chains", required=True, help="scan chain order of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scan-map", default="", help="pairs of plain and scan flop cells")
    parser.add_argument("--scan-chains", default="", help="chains that take new flops, by clock port, 'clk_core:12-18'")
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--isolation-buffer", default="sg13g2_buf_1")
    parser.add_argument("--isolation-distance", type=float, default=40.0, help="microns")
    parser.add_argument("--chain-avoid", default="",
                        help="flops, as glob patterns, after which no new flop joins a chain")
    parser.add_argument("--width", type=int, default=1024, help="random patterns for each net")
    parser.add_argument("--diagram-limit", type=int, default=200000, help="decision diagram nodes")
    parser.add_argument("--reuse-limit", type=int, default=50000, help="diagram nodes to prove a reused net")
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout script")
    parser.add_argument("--chains-out", required=True, help="scan chain order after the ECO")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    directions, sequential, functions = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, directions, sequential, functions)
    new = Netlist(arguments.new, directions, sequential, functions)
    routed = Netlist(arguments.routed, directions, sequential, functions)
    locations = read_def_locations(arguments.routed_def)
    prefix = arguments.prefix

    # Sign every endpoint of both synthesized netlists
    signatures = Signatures()
    old_memo, new_memo = {}, {}
    old_ends, new_ends = endpoints(old), endpoints(new)
    old_sign = {key: signatures.of(old, net, old_memo) for key, net in old_ends.items()}
    new_sign = {key: signatures.of(new, net, new_memo) for key, net in new_ends.items()}
    for net in old.drivers:
        signatures.of(old, net, old_memo)

    old_registers = {name for name in old.cells if old.is_anchor(name)}
    new_registers = {name for name in new.cells if new.is_anchor(name)}
    added_registers = sorted(new_registers - old_registers)
    dropped_registers = sorted(old_registers - new_registers)
    if dropped_registers:
        raise PlanError(f"{len(dropped_registers)} registers of the old netlist are gone, first "
                        f"{dropped_registers[0]}: the plan handles added registers only")
    for name in added_registers:
        if new.cells[name] not in sequential:
            raise PlanError(f"new anchor {name} is a {new.cells[name]}, not a flop")
    # Judge a structural change by random simulation, then by decision diagrams
    # A cone that outgrows the diagrams' bound counts as changed, which is safe.
    simulation = Simulation(arguments.width)
    unproved = []

    # Tell whether a net of the new netlist reads a new register
    added_set = set(added_registers)
    reaching = {}

    def reaches_added(net):
        if net not in reaching:
            anchor = anchor_key(new, net)
            if anchor is not None:
                reaching[net] = anchor[0] == "anchor" and anchor[1] in added_set
            else:
                reaching[net] = any(reaches_added(source) for _, source in new.inputs(new.drivers[net][0]))
        return reaching[net]

    def same_function(old_net, new_net, limit=None):
        return prove(old, old_net, new, new_net, limit or arguments.diagram_limit)

    old_values, new_values = {}, {}
    changed = []
    for key in sorted(new_sign):
        if key[0] in added_registers or old_sign.get(key) == new_sign[key]:
            continue
        before = simulation.of(old, old_ends[key], old_values)
        after = simulation.of(new, new_ends[key], new_values)
        if before != after or reaches_added(new_ends[key]):
            changed.append(key)
            continue
        proof = same_function(old_ends[key], new_ends[key])
        if proof is False:
            changed.append(key)
        elif proof is None:
            unproved.append(key)
    missing = sorted(key for key in old_sign if key not in new_sign)
    if missing:
        raise PlanError(f"{len(missing)} endpoints of the old netlist are gone, first {missing[0]}")
    log(f"{len(added_registers)} new registers, {len(changed)} changed endpoints")
    # An endpoint whose cone outgrows the diagrams, reads no new register and agrees in every
    # random pattern stays as it is. The equivalence check of the result must then show it.
    log(f"{len(unproved)} endpoints differ in structure only and outgrow the diagrams: left as they are")
    for key in changed:
        if key[1] in ("CLK", "RESET_B") or key[0] == "port":
            log(f"changed endpoint {key[0]}/{key[1]}")

    # Old nets by signature, a driving gate ahead of a buffer
    by_signature = {}
    for net, sign in old_memo.items():
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "port":
            rank = 0
        elif BUFFER.match(old.cells[driver[0]]):
            rank = 2
        else:
            rank = 1
        if sign not in by_signature or rank < by_signature[sign][0]:
            by_signature[sign] = (rank, net)

    for net in old.drivers:
        simulation.of(old, net, old_values)
    by_value = {}
    for net, value in old_values.items():
        if simulation.plain(value):
            continue
        rank = by_signature[old_memo[net]][0] if old_memo.get(net) in by_signature else 3
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # Find the routed net of an old net
    # Find the routed net of an old net, checked by simulation of the routed netlist
    # The layout's repairs keep gate names but can move an inverter, so a gate of the same name
    # may drive the complement. Such a net is replaced by a proved one of equal value, if any.
    routed_values = {}
    routed_by_value = {}
    for net in routed.drivers:
        value = simulation.of(routed, net, routed_values)
        if not simulation.plain(value):
            routed_by_value.setdefault(value, []).append(net)
    renamed = set()

    def routed_net(net):
        found = named_net(net)
        value = simulation.of(old, net, old_values)
        if found is not None and simulation.of(routed, found, routed_values) == value:
            return found
        if found is not None:
            renamed.add(net)
        for candidate in routed_by_value.get(value, [])[:4]:
            if prove(old, net, routed, candidate, arguments.reuse_limit):
                return candidate
        return None

    def named_net(net):
        driver = old.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return port_inner(net)
        name, pin = driver
        if name in routed.cells and pin in routed.pins[name]:
            return routed.pins[name][pin]
        if BUFFER.match(old.cells[name]):
            return named_net(old.pins[name]["A"])
        return None

    # Step past the buffer that the layout put on an input port
    def port_inner(net):
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "port" and BUFFER.match(routed.cells[loads[0][0]]):
            return routed.pins[loads[0][0]]["X"]
        return net

    # Copy the cone of each changed endpoint
    instances = []
    new_nets = {}
    mapping = {}
    reused = set()
    ties = []

    def map_net(net):
        if net in mapping:
            return mapping[net]
        sign = signatures.of(new, net, new_memo)
        driver = new.drivers.get(net)
        result = None
        constant = net[-1] if net.startswith("const") else None
        if driver and driver[0] != "port" and new.cells[driver[0]] in TIE:
            constant = TIE[new.cells[driver[0]]]
        if constant is not None:
            result = ("const", constant)
        elif driver and driver[0] != "port" and driver[0] in added_registers:
            result = ("net", re.sub(r"\W", "_", f"{prefix}{driver[0]}_{driver[1]}"))
            new_nets[result[1]] = (driver[0], driver[1])
        else:
            value = simulation.of(new, net, new_values)
            candidates = []
            if sign in by_signature:
                candidates.append(by_signature[sign][1])
            if not simulation.plain(value) and value in by_value and \
                    by_value[value][1] not in candidates and \
                    same_function(by_value[value][1], net, arguments.reuse_limit):
                candidates.append(by_value[value][1])
            for candidate in candidates:
                found = routed_net(candidate)
                if found is not None:
                    result = ("net", found)
                    reused.add(found)
                    break
        if result is None and driver and driver[0] == "port":
            result = ("net", port_inner(net))
            reused.add(result[1])
        if result is None:
            if driver is None:
                raise PlanError(f"net {net} of the new netlist has no driver")
            name, pin = driver
            if new.is_anchor(name):
                raise PlanError(f"anchor {name} of the new netlist has no counterpart")
            index = len(instances)
            instance = f"{prefix}{index}"
            output = f"{prefix}net{index}"
            mapping[net] = ("net", output)
            new_nets[output] = (instance, pin)
            connections = {pin: ("net", output)}
            instances.append({"name": instance, "cell": new.cells[name], "pins": connections})
            for entry, source in new.inputs(name):
                connections[entry] = map_net(source)
            return mapping[net]
        mapping[net] = result
        return result

    reconnect = []
    for key in changed:
        name, pin = key
        target = map_net(new_ends[key])
        if name == "port":
            raise PlanError(f"output port {pin} changed: port buffers are not handled")
        if name not in routed.cells:
            raise PlanError(f"endpoint {name} is not in the routed netlist")
        reconnect.append((name, pin, target))

    flops = []
    for name in added_registers:
        connections = {}
        for pin, net in new.inputs(name):
            if pin == "CLK":
                continue
            if pin == "RESET_B" and not net.startswith("const") and \
                    signatures.table.get(("const", "1")) != signatures.of(new, net, new_memo):
                continue
            connections[pin] = map_net(net)
        flops.append({"name": name, "cell": new.cells[name], "pins": connections,
                      "q": re.sub(r"\W", "_", f"{prefix}{name}_Q")})
        new_nets.setdefault(flops[-1]["q"], (name, "Q"))

    # Sweep what the reconnection leaves dead in the routed netlist
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for name, pin, target in reconnect:
        net = routed.pins[name][pin]
        loads[net] = [entry for entry in loads[net] if entry != (name, pin)]
    added_loads = collections.Counter()
    for item in instances + flops:
        for pin, target in item["pins"].items():
            if target[0] == "net" and target[1] in routed.drivers:
                added_loads[target[1]] += 1
    for name, pin, target in reconnect:
        if target[0] == "net" and target[1] in routed.drivers:
            added_loads[target[1]] += 1
    removed = []
    queue = [routed.pins[name][pin] for name, pin, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or added_loads[net] or net not in routed.drivers:
            continue
        driver = routed.drivers[net]
        if driver[0] == "port":
            continue
        name = driver[0]
        cell = routed.cells[name]
        if routed.is_anchor(name) or name in removed:
            continue
        outputs = [out for _, out in routed.output(name)]
        if any(loads.get(out) or added_loads[out] for out in outputs):
            continue
        removed.append(name)
        for pin, source in routed.inputs(name):
            if source.startswith("const"):
                continue
            loads[source] = [entry for entry in loads[source] if entry != (name, pin)]
            queue.append(source)
    removed_cells = collections.Counter(routed.cells[name] for name in removed)

    # Place each new cell at the mean of the placed cells it joins
    def place_of(instance_pins, positions):
        points = []
        for pin, target in instance_pins.items():
            if target[0] != "net":
                continue
            net = target[1]
            for entry in [routed.drivers.get(net)] + loads.get(net, []):
                if entry and entry[0] != "port" and entry[0] in locations:
                    points.append(locations[entry[0]])
            if net in new_nets and new_nets[net][0] in positions:
                points.append(positions[new_nets[net][0]])
        return points

    users = collections.defaultdict(list)
    for item in instances + flops:
        for pin, target in item["pins"].items():
            if target[0] == "net" and target[1] in new_nets:
                users[target[1]].append(item["name"])
    for name, pin, target in reconnect:
        if target[0] == "net" and target[1] in new_nets:
            users[target[1]].append(name)
    output_net = {creator: net for net, (creator, _) in new_nets.items()}
    positions = {}
    items = instances + flops
    for _ in range(30):
        moved = 0.0
        for item in items:
            points = place_of(item["pins"], positions)
            for user in users.get(output_net.get(item["name"]), []):
                if user in locations:
                    points.append(locations[user])
                elif user in positions:
                    points.append(positions[user])
            if not points:
                continue
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            previous = positions.get(item["name"], (x, y))
            moved = max(moved, abs(previous[0] - x) + abs(previous[1] - y))
            positions[item["name"]] = (x, y)
        if moved < 0.5 and len(positions) == len(items):
            break
    for item in items:
        if item["name"] not in positions:
            raise PlanError(f"no placed neighbour for {item['name']}")

    # List the loads that the patch puts on register outputs
    # The layout script gives them a buffer beside the register where its paths are short of slack.
    register_loads = collections.defaultdict(list)
    for item in list(instances) + flops:
        x, y = positions[item["name"]]
        for pin, target in item["pins"].items():
            if target[0] != "net" or pin in ("CLK", "RESET_B", "SCD", "SCE"):
                continue
            driver = routed.drivers.get(target[1])
            if driver is None or driver[0] == "port" or routed.cells[driver[0]] not in sequential:
                continue
            if driver[0] in locations:
                sx, sy = locations[driver[0]]
                if abs(sx - x) + abs(sy - y) > arguments.isolation_distance:
                    register_loads[(driver[0], target[1])].extend([item["name"], pin])
    log(f"{len(register_loads)} register outputs get patch loads over {arguments.isolation_distance} um away")

    # Take clock and reset from the nearest sibling whose nets have room
    # Flops with a reset need room on two nets, so they choose first.
    fanout = collections.Counter({net: len(entries) for net, entries in routed.loads.items()})
    fanout.update(added_loads)
    for flop in sorted(flops, key=lambda flop: "RESET_B" in flop["pins"]):
        clock_sign = signatures.of(new, new.pins[flop["name"]]["CLK"], new_memo)
        reset_net = new.pins[flop["name"]].get("RESET_B")
        reset_sign = signatures.of(new, reset_net, new_memo) if reset_net else None
        tied = "RESET_B" in flop["pins"]
        x, y = positions[flop["name"]]
        best = None
        for name in new_registers & old_registers:
            if name not in routed.cells or name not in locations or "CLK" not in new.pins[name]:
                continue
            if new.cells[name] not in sequential or "RESET_B" not in new.pins[name]:
                continue
            if signatures.of(new, new.pins[name]["CLK"], new_memo) != clock_sign:
                continue
            if not tied and signatures.of(new, new.pins[name]["RESET_B"], new_memo) != reset_sign:
                continue
            clock = routed.pins[name]["CLK"]
            reset = routed.pins[name]["RESET_B"]
            if fanout[clock] >= arguments.fanout_limit:
                continue
            if not tied and fanout[reset] >= arguments.fanout_limit:
                continue
            sx, sy = locations[name]
            distance = abs(sx - x) + abs(sy - y)
            if best is None or distance < best[0]:
                best = (distance, name, clock, reset)
        if best is None:
            raise PlanError(f"no sibling with room on its clock and reset nets for {flop['name']}")
        distance, sibling, clock, reset = best
        flop["sibling"] = sibling
        # The flop stands beside its sibling, so that its clock and reset wires stay short; its
        # data wires may be long, as the new registers' paths have most of a cycle to spare.
        positions[flop["name"]] = locations[sibling]
        flop["pins"]["CLK"] = ("net", clock)
        fanout[clock] += 1
        if not tied:
            flop["pins"]["RESET_B"] = ("net", reset)
            fanout[reset] += 1
        log(f"{flop['name']}: clock {clock} and {'reset ' + reset if not tied else 'reset tied high'} "
            f"from {sibling}, {distance:.0f} um away")

    # Stitch the new flops into the nearest links of their clock's chains
    chain_order = collections.defaultdict(list)
    for line in open(arguments.chains):
        if line.strip():
            number, name = line.split()
            chain_order[int(number)].append(name.replace("\\", ""))
    scan_map = dict(zip(arguments.scan_map.split()[0::2], arguments.scan_map.split()[1::2]))
    stitches = []
    if arguments.scan_chains:
        port, span = arguments.scan_chains.split(":")
        first, last = (int(value) for value in span.split("-"))
        taken = set()
        for flop in flops:
            if flop["cell"] not in scan_map:
                raise PlanError(f"{flop['cell']} has no scan flop in the map")
            flop["cell"] = scan_map[flop["cell"]]
            x, y = positions[flop["name"]]
            best = None
            for chain in range(first, last + 1):
                members = chain_order[chain]
                for place, name in enumerate(members[:-1]):
                    following = members[place + 1]
                    if name in taken or name not in locations:
                        continue
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.chain_avoid.split()):
                        continue
                    enable = routed.pins[name]["SCE"]
                    if fanout[enable] >= arguments.fanout_limit:
                        continue
                    sx, sy = locations[name]
                    distance = abs(sx - x) + abs(sy - y)
                    if best is None or distance < best[0]:
                        best = (distance, chain, place, name, following, enable)
            if best is None:
                raise PlanError(f"no chain link with room for {flop['name']}")
            distance, chain, place, after, following, enable = best
            taken.add(after)
            fanout[enable] += 1
            scan_input = routed.pins[following]["SCD"]
            flop["pins"]["SCD"] = ("net", scan_input)
            flop["pins"]["SCE"] = ("net", enable)
            stitches.append({"flop": flop["name"], "chain": chain, "after": after, "following": following,
                             "q": flop["q"]})
            chain_order[chain].insert(place + 1, flop["name"])
            log(f"{flop['name']}: scan chain {chain} after {after}, {distance:.0f} um away")

    else:
        for flop in flops:
            flop["cell"] = scan_map.get(flop["cell"], flop["cell"])
            if "SCD" in directions[flop["cell"]]:
                flop["pins"]["SCD"] = ("const", "0")
                flop["pins"]["SCE"] = ("const", "0")

    # Count what the plan adds and removes
    tie_pins = sum(1 for item in instances + flops for target in item["pins"].values() if target[0] == "const")
    resets_tied = 0
    added_cells = collections.Counter(item["cell"] for item in instances + flops)
    log(f"{len(renamed)} old nets have a routed namesake of another value")
    log(f"plan: {len(flops)} flops, {len(instances)} gates, {tie_pins + resets_tied} tie cells added; "
        f"{len(removed)} cells removed; {len(reconnect)} endpoints reconnected; "
        f"{len(reused)} routed nets gain loads")

    # Write the plan
    with open(arguments.plan, "w") as plan:
        plan.write("# ECO plan, written by scripts/eco_cones.py\n")
        def target_text(target):
            return f"const {target[1]}" if target[0] == "const" else f"net {tcl_word(target[1])}"
        for item in flops:
            x, y = positions[item["name"]]
            pins = " ".join(f"{pin} {{{target_text(target)}}}" for pin, target in sorted(item["pins"].items()))
            plan.write(f"lappend eco_flops [list {tcl_word(item['name'])} {item['cell']} {x:.3f} {y:.3f} "
                       f"{tcl_word(item['q'])} {{{pins}}}]\n")
        for item in instances:
            x, y = positions[item["name"]]
            output = [pin for pin, target in item["pins"].items()
                      if target[0] == "net" and target[1] == output_net[item["name"]]][0]
            pins = " ".join(f"{pin} {{{target_text(target)}}}" for pin, target in sorted(item["pins"].items())
                            if pin != output)
            plan.write(f"lappend eco_gates [list {item['name']} {item['cell']} {x:.3f} {y:.3f} "
                       f"{output} {tcl_word(output_net[item['name']])} {{{pins}}}]\n")
        for name, pin, target in reconnect:
            plan.write(f"lappend eco_reconnect [list {tcl_word(name)} {tcl_word(pin)} {{{target_text(target)}}}]\n")
        for stitch in stitches:
            plan.write(f"lappend eco_stitches [list {tcl_word(stitch['flop'])} {tcl_word(stitch['following'])}]\n")
        for name in removed:
            plan.write(f"lappend eco_dead {tcl_word(name)}\n")
        for (driver, net), loads in sorted(register_loads.items()):
            x, y = locations[driver]
            plan.write(f"lappend eco_register_loads [list {tcl_word(driver)} {tcl_word(net)} {x:.3f} {y:.3f} "
                       f"{{{' '.join(tcl_word(word) for word in loads)}}}]\n")

    with open(arguments.chains_out, "w") as order:
        for chain in sorted(chain_order):
            for name in chain_order[chain]:
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                order.write(f"{chain} {escaped}\n")

    # Count the routed nets whose pins change, dead ones apart
    dead_nets = {out for name in removed for _, out in routed.output(name)}
    touched = set(new_nets) | set(added_loads)
    touched |= {routed.pins[name][pin] for name, pin, _ in reconnect} - dead_nets
    touched |= {routed.pins[stitch["following"]]["SCD"] for stitch in stitches}
    for item in instances + flops:
        touched |= {target[1] for target in item["pins"].values() if target[0] == "net"}
    touched |= {f"tie{index}" for index in range(tie_pins + resets_tied)}

    with open(arguments.summary, "w") as summary:
        summary.write(f"nets with changed pins\t{len(touched)}\n")
        summary.write(f"new registers\t{len(added_registers)}\n")
        summary.write(f"changed endpoints\t{len(changed)}\n")
        summary.write(f"gates copied\t{len(instances)}\n")
        summary.write(f"tie cells\t{tie_pins + resets_tied}\n")
        summary.write(f"cells added\t{len(instances) + len(flops) + tie_pins + resets_tied}\n")
        summary.write(f"cells removed\t{len(removed)}\n")
        summary.write(f"routed nets gaining loads\t{len(reused)}\n")
        summary.write(f"endpoints reconnected\t{len(reconnect)}\n")
        summary.write(f"flops stitched\t{len(stitches)}\n")
        for cell, count in sorted(added_cells.items()):
            summary.write(f"added {cell}\t{count}\n")
        for cell, count in sorted(removed_cells.items()):
            summary.write(f"removed {cell}\t{count}\n")
        for key in changed:
            summary.write(f"changed\t{key[0]}/{key[1]}\n")
        for name in added_registers:
            summary.write(f"register\t{name}\n")
        for key in unproved:
            summary.write(f"unproved\t{key[0]}/{key[1]}\n")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            outcome.append(main())
        except PlanError as error:
            print(f"eco_cones: FAIL: {error}", flush=True)
            outcome.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
