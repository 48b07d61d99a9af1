#!/usr/bin/env python3
# Power by group, unit and clock domain

import argparse
import collections
import fnmatch
import json
import os
import re
import sys
import time
import tomllib


# Unit of a named instance, from the first part of its name
ALIASES = [
    (re.compile(r"u_rst_rx(\d+)$"), r"u_rx\1"),
    (re.compile(r"u_rst_rdr(\d+)$"), r"u_reader\1"),
]
KINDS = [
    (re.compile(r"u_rx\d+$"), "lane receivers"),
    (re.compile(r"u_buf\d+$"), "elastic buffers"),
    (re.compile(r"u_reader\d+$"), "lane readers"),
    (re.compile(r"u_deskew$"), "deskew"),
    (re.compile(r"u_cal\d+$"), "calibration"),
    (re.compile(r"u_adder\d+$"), "tower adders"),
    (re.compile(r"u_transpose$"), "transpose"),
    (re.compile(r"u_stream\d+$"), "output streams"),
    (re.compile(r"u_(ahb|bridge|regs|rst_host_core)$"), "host"),
    (re.compile(r"u_rst_core$"), "core reset synchronizer"),
    (re.compile(r"clock tree "), "clock trees"),
    (re.compile(r"ports: "), "ports"),
]
PORT_GROUPS = [
    (re.compile(r"lane\d+_|rx_clk\d+$|rst_rx\d+_n$"), "ports: lanes"),
    (re.compile(r"out\d+_"), "ports: streams"),
    (re.compile(r"ahb_|hclk$|hresetn$"), "ports: host"),
    (re.compile(r"scan_|test_mode$"), "ports: test"),
    (re.compile(r"clk_core$|rst_core_n$|bx_zero$"), "ports: timing"),
]

# Hold-mux search bounds
CONE_DEPTH = 4
CONE_LEAVES = 12
EVERY_CYCLE = 0.99
SRAM_DEPTH = 8
SRAM_LEAVES = 16

SRAM_NEEDS = [
    (re.compile(r"RM_IHPSG13_1P_512x32"), "1 read a cycle (3 reads an event)"),
    (re.compile(r"RM_IHPSG13_1P_64x64"), "1 write and 1 read a cycle across both banks"),
]

started = time.time()


def log(message):
    print(f"power_report: {time.time() - started:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"FAIL: power_report: {message}", flush=True)
    sys.exit(1)


def open_input(path, mode="r"):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty input {path}")
    return open(path, mode)


def unit_of_name(name):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    for pattern, target in ALIASES:
        head = pattern.sub(target, head)
    return head


def kind_of_unit(unit):
    for pattern, kind in KINDS:
        if pattern.match(unit):
            return kind
    return unit


def port_group(port):
    base = port.split("[")[0]
    for pattern, group in PORT_GROUPS:
        if pattern.match(base):
            return group
    return "ports: other"


# Liberty functions as Python expressions over bit masks
def compile_function(text):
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
        if token == "!":
            result = f"(m ^ {primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            result = "m"
        elif token == "0":
            result = "0"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"p[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(m ^ {result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&", "^") or (peek() not in (None, ")", "+", "|")):
            if peek() == "^":
                take()
                result = f"({result} ^ {primary()})"
            else:
                if peek() in ("*", "&"):
                    take()
                result = f"({result} & {primary()})"
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda p, m: {code}"), sorted(set(t for t in tokens if re.match(r"[A-Za-z_]", t)))


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.clock_pins = set()
        self.gate_output = None
        self.pin_power = collections.defaultdict(list)
        self.macro = False

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, cells, macro):
    group_open = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\",)]*)[^{]*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    stack = []
    cell = when = None
    tables = {}
    table_text = ""
    with open_input(path) as stream:
        for line in stream:
            line = re.sub(r"/\*.*?\*/", "", line)
            found = group_open.match(line)
            if found:
                stack.append(found.groups())
                if found.group(1) == "cell":
                    cell = cells.setdefault(found.group(2), Cell(found.group(2)))
                    cell.macro = macro
                elif found.group(1) == "internal_power":
                    when, tables = None, {}
                elif found.group(1) in ("rise_power", "fall_power"):
                    table_text = ""
            kinds = [entry[0] for entry in stack]
            own_pin = len(kinds) >= 3 and kinds[2] in ("pin", "bus") and kinds[1] == "cell"
            pin = stack[2][1] if own_pin else None
            if len(kinds) >= 4 and kinds[3] == "pin" and kinds[2] == "bus":
                pin = stack[2][1]
            found = attribute.match(line)
            if "cell" in kinds and found:
                key, value = found.groups()
                if own_pin and kinds[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions.setdefault(pin, value)
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_output = pin
                elif kinds[-1] in ("ff", "latch") and key == "clocked_on":
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                elif kinds[-1] == "cell" and key == "clock_gating_integrated_cell":
                    cell.gate = True
                elif kinds[-1] == "internal_power" and key == "when":
                    when = value
            if kinds and kinds[-1] in ("rise_power", "fall_power"):
                table_text += line
            if kinds and kinds[-1] in ("ff", "latch", "statetable"):
                cell.sequential = True

            # Keep the internal energy tables of each input pin
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()[0]
                if kind in ("rise_power", "fall_power"):
                    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_text)
                    values = re.search(r"values\s*\(([^;]*)\)\s*;", table_text)
                    numbers = [float(x) for x in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values.group(1))] if values else []
                    tables[kind] = ([float(x) for x in index.group(1).split(",")] if index else None, numbers)
                elif kind == "internal_power" and pin and len(stack) == 3:
                    cell.pin_power[pin].append((when, tables.get("rise_power"), tables.get("fall_power")))


def table_energy(table, slew):
    if table is None or not table[1]:
        return 0.0
    index, values = table
    if not index or len(values) == 1:
        return values[0] * 1e-12
    if slew <= index[0]:
        return values[0] * 1e-12
    for left in range(len(index) - 1):
        if slew <= index[left + 1]:
            share = (slew - index[left]) / (index[left + 1] - index[left])
            return (values[left] + share * (values[left + 1] - values[left])) * 1e-12
    return values[-1] * 1e-12


def probability(when, duties):
    function, names = compile_function(when)
    total = 0.0
    for state in range(1 << len(names)):
        bits = {name: (state >> index) & 1 for index, name in enumerate(names)}
        if function(bits, 1):
            weight = 1.0
            for name, bit in bits.items():
                duty = duties.get(name, 0.0)
                weight *= duty if bit else 1 - duty
            total += weight
    return total


# Energy of one rise and one fall at a pin, as the power tool weighs it: a group with
# no condition always counts, the others by the chance of their condition.
def cycle_energy(cell, pin, duties, slew):
    energy = 0.0
    for when, rise, fall in cell.pin_power.get(pin, []):
        weight = probability(when, duties) if when else 1.0
        energy += weight * (table_energy(rise, slew) + table_energy(fall, slew))
    return energy


# Structural Verilog of one flat module
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))", re.S)


def read_netlist(path):
    with open_input(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        elif other:
            tokens.append(("sym", other))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected and token[1] != expected:
            fail(f"{path}: expected '{expected}' near token {position}, found '{token[1]}'")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    ranges = {}

    def constant_bits(value):
        width, digits = value.lower().split("'")
        digits = digits.lstrip("s")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0]]
        digits = digits[1:].replace("_", "")
        if re.search(r"[xz?]", digits):
            return [None] * int(width)
        number = int(digits, base)
        return [f"<{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]

    def expression():
        kind, value = take()
        if value == "{":
            result = []
            while True:
                if peek() == "{":
                    fail(f"{path}: replication is not supported near token {position}")
                result.extend(expression())
                if take()[1] == "}":
                    return result
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            fail(f"{path}: cannot parse connection '{value}' near token {position}")
        if peek() == "[":
            take()
            high = int(take()[1])
            if peek() == ":":
                fail(f"{path}: part-select of {value} is not supported")
            take("]")
            return [f"{value}[{high}]"]
        if value in ranges:
            msb, lsb = ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    take("module")
    take()
    take("(")
    while take()[1] != ")":
        pass
    take(";")
    instances = {}
    ports = {}
    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value == "module":
            fail(f"{path}: more than one module; a flat netlist is needed")
        if value in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take()
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
                span = (msb, lsb)
            while True:
                name = take()[1]
                if span:
                    ranges[name] = span
                if value != "wire":
                    ports[name] = value
                if take()[1] == ";":
                    break
            continue
        if value == "assign":
            fail(f"{path}: assign statements are not supported")
        if kind != "id":
            fail(f"{path}: cannot parse statement at '{value}' near token {position}")
        cell = value
        name = take()[1]
        if peek() == "#":
            fail(f"{path}: parameter overrides are not supported ({name})")
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()[1]
            take("(")
            nets = [] if peek() == ")" else expression()
            take(")")
            connections[pin] = nets
            if peek() == ",":
                take()
        take(")")
        take(";")
        if name in instances:
            fail(f"{path}: instance {name} is declared twice")
        instances[name] = (cell, connections)
    port_bits = {}
    for name, direction in ports.items():
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                port_bits[f"{name}[{index}]"] = direction
        else:
            port_bits[name] = direction
    return instances, port_bits


class Instance:
    __slots__ = ("name", "cell", "pins", "kind", "unit", "domain", "gate", "rule", "power", "clock_domains")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.kind = None
        self.unit = None
        self.domain = None
        self.gate = None
        self.rule = None
        self.power = None
        self.clock_domains = set()

    def outputs(self):
        return [pin for pin in self.pins if self.cell.direction(pin) == "output"]


def read_instances(path):
    rows = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open_input(path) as stream:
        first = stream.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header is {first}, expected {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse row '{line.rstrip()[:120]}'")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def read_activity(path):
    activity = {}
    row = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = 0
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                found = row.match(line)
                if not found or trailer:
                    fail(f"{path}:{number}: cannot parse row '{line[:120]}'")
                try:
                    values = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse row '{line[:120]}'")
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = values
            elif line.strip():
                trailer += 1
    if not activity:
        fail(f"{path}: no activity rows")
    if not trailer:
        fail(f"{path}: the closing loop is missing, so the file may be cut short")
    return activity


def read_report(path):
    with open_input(path) as stream:
        try:
            figures = json.load(stream)["figures"]
        except (ValueError, KeyError) as error:
            fail(f"{path}: cannot read figures ({error})")
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{path}: figure {key} is missing")
    periods = {key[len("period_"):-len("_ns")]: value for key, value in figures.items()
               if re.match(r"period_\w+_ns$", key) and key != "period_ns"}
    return figures, periods


def read_limit_periods(path, ports):
    # Take the func periods of the limits for a run that reports none, such as a power run alone
    with open_input(path, "rb") as stream:
        try:
            clocks = tomllib.load(stream)["timing"]["clock"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            fail(f"{path}: cannot read the clocks ({error})")
    periods = {}
    for clock in clocks:
        if "func" not in clock.get("modes", []) or "period_ns" not in clock:
            continue
        matches = [port for port in ports if fnmatch.fnmatchcase(port, clock["name"])]
        if not matches:
            fail(f"{path}: clock {clock['name']} matches no port of the netlist")
        for port in matches:
            periods[port] = float(clock["period_ns"])
    if not periods:
        fail(f"{path}: no func clock periods")
    return periods


def majority(votes):
    if not votes:
        return None
    counts = collections.Counter(votes)
    best = max(counts.values())
    return next(vote for vote in votes if counts[vote] == best)


def mw(watts):
    return f"{watts * 1e3:.3f}".replace("-0.000", "0.000")


def list_table(title, header, rows, note=None, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value if str(value) != '' else ' '}")
    lines.append("")
    if note:
        lines.extend([note, ""])
    return "\n".join(lines)


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


def signoff_libraries(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as stream:
        found = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if not found:
        fail(f"{path} names no Liberty files")
    paths = re.findall(r'"([^"]+)"', found.group(1))
    if not paths:
        fail(f"{path} names no Liberty files")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit and clock domain from a sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--rst", required=True, help="reStructuredText tables to write")
    parser.add_argument("--out", required=True, help="folder for the TSV files")
    parser.add_argument("--limits", help="limits file whose func clock periods serve a run that reports none")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the run
    figures, periods = read_report(os.path.join(args.signoff, "report.json"))
    log(f"report: {figures['power_mw']:.3f} mW over {figures['workload_ns']:.0f} ns, clocks {', '.join(periods) or 'none'}")
    power_rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    log(f"instances.tsv: {len(power_rows)} instances")
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    log(f"activity.tcl: {len(activity)} pins and ports")
    netlist, ports = read_netlist(args.netlist)
    if not periods:
        if not args.limits:
            fail("report.json has no clock periods among its figures, and no --limits is given")
        periods = read_limit_periods(args.limits, ports)
        log(f"clock periods from {args.limits}: {', '.join(f'{clock} {period}' for clock, period in periods.items())}")
    log(f"netlist: {len(netlist)} instances, {len(ports)} port bits")

    # Read the libraries that sign-off computed the power with
    cells = {}
    for path in signoff_libraries(os.path.join(args.signoff, "power", "power.tcl")):
        read_liberty(path, cells, "sg13g2_stdcell" not in os.path.basename(path))
    missing = sorted(set(cell for cell, _ in netlist.values()) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    functions = {}
    for cell in cells.values():
        if cell.sequential or cell.gate or cell.macro:
            continue
        for pin, text in cell.functions.items():
            try:
                functions[(cell.name, pin)] = compile_function(text)
            except (ValueError, SyntaxError, IndexError):
                fail(f"cannot read the function '{text}' of {cell.name} {pin}")
    log(f"liberty: {len(cells)} cells")

    # Join the power table and the netlist
    instances = {}
    for name, (master, connections) in netlist.items():
        if master not in cells:
            fail(f"cell {master} of {name} is in no Liberty file")
        if name not in power_rows:
            fail(f"instance {name} of the netlist is missing from instances.tsv")
        cell = cells[master]
        instance = Instance(name, cell)
        for pin, nets in connections.items():
            if len(nets) == 1 and "[" not in pin and pin in cell.directions:
                instance.pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    instance.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        instance.power = power_rows[name][1]
        instances[name] = instance
    physical = []
    for name, (master, values) in power_rows.items():
        if name in instances:
            continue
        if master not in cells:
            fail(f"instance {name} of instances.tsv is not in the netlist, and its cell {master} is in no Liberty file")
        if cells[master].outputs():
            fail(f"instance {name} ({master}) of instances.tsv is not in the netlist")
        physical.append((name, master, values))
    log(f"{len(physical)} physical cells (fill, antenna diodes) are in instances.tsv only")

    # Connect
    driver = {}
    loads = collections.defaultdict(list)
    port_loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            port_loads[port].append(port)
    for instance in instances.values():
        cell = instance.cell
        for pin, net in instance.pins.items():
            if net is None or net.startswith("<"):
                continue
            direction = cell.direction(pin)
            if direction is None:
                fail(f"pin {pin} of {instance.name} is not a pin of {cell.name}")
            if direction == "output":
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net]} and {instance.name}")
                driver[net] = (instance.name, pin)
            else:
                loads[net].append((instance.name, pin))
        if cell.macro:
            instance.kind = "macro"
        elif cell.gate:
            instance.kind = "gate"
        elif cell.sequential:
            instance.kind = "flop"
        else:
            instance.kind = "logic"

    def net_activity(net):
        source = driver.get(net)
        if source is None:
            return None
        name = source[1] if source[0] == "port" else f"{source[0]}.{source[1]}"
        return activity.get(name)

    # Check the activity covers the netlist
    pins_total = pins_missing = 0
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if net is None or net.startswith("<"):
                continue
            pins_total += 1
            if f"{instance.name}.{pin}" not in activity:
                pins_missing += 1
    if pins_missing > 0.05 * pins_total:
        fail(f"activity.tcl lacks {pins_missing} of {pins_total} connected pins")
    log(f"activity of {pins_total - pins_missing} of {pins_total} connected pins")

    # Trace the clock trees from the clock ports
    clock_ports = [clock for clock in periods if clock in ports]
    if len(clock_ports) != len(periods):
        fail(f"clock ports missing from the netlist: {sorted(set(periods) - set(clock_ports))}")
    net_gate = {}
    clock_data_pins = 0
    for clock in clock_ports:
        queue = collections.deque([clock])
        seen = {clock}
        while queue:
            net = queue.popleft()
            for name, pin in loads.get(net, []):
                instance = instances[name]
                cell = instance.cell
                if instance.kind in ("flop", "macro"):
                    if pin in cell.clock_pins:
                        instance.clock_domains.add(clock)
                        instance.gate = net_gate.get(net)
                    else:
                        clock_data_pins += 1
                    continue
                if instance.kind == "gate" and pin not in cell.clock_pins:
                    continue
                instance.clock_domains.add(clock)
                instance.rule = "clock"
                for out in instance.outputs():
                    out_net = instance.pins.get(out)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        net_gate[out_net] = name if instance.kind == "gate" else net_gate.get(net)
                        queue.append(out_net)
    for instance in instances.values():
        if instance.clock_domains:
            instance.domain = "/".join(sorted(instance.clock_domains))
    clock_cells = [instance for instance in instances.values() if instance.rule == "clock"]
    log(f"clock network: {len(clock_cells)} cells; {clock_data_pins} clock arrivals at data pins")

    # Units by name
    for instance in instances.values():
        instance.unit = unit_of_name(instance.name)
        if instance.unit:
            instance.rule = instance.rule or "name"
        elif instance.rule == "clock":
            instance.unit = f"clock tree {instance.domain}"

    # Order the data logic from the loads back
    logic = {name for name, instance in instances.items() if instance.kind == "logic" and instance.rule != "clock"}
    pending = {}
    for name in logic:
        count = 0
        for out in instances[name].outputs():
            for load, _ in loads.get(instances[name].pins.get(out), []):
                count += load in logic
        pending[name] = count
    ready = collections.deque(sorted(name for name, count in pending.items() if count == 0))
    backward_order = []
    while ready:
        name = ready.popleft()
        backward_order.append(name)
        instance = instances[name]
        for pin, net in instance.pins.items():
            if net is None or instance.cell.direction(pin) == "output":
                continue
            source = driver.get(net)
            if source and source[0] in logic:
                pending[source[0]] -= 1
                if pending[source[0]] == 0:
                    ready.append(source[0])
    looped = sorted(logic - set(backward_order))

    # Attribute the unnamed logic to the loads that its output reaches first
    for name in backward_order:
        instance = instances[name]
        units, domains = [], []
        for out in instance.outputs():
            net = instance.pins.get(out)
            for load, _ in loads.get(net, []):
                target = instances[load]
                if target.unit:
                    units.append(target.unit)
                if target.domain:
                    domains.append(target.domain)
            for port in port_loads.get(net, []):
                units.append(port_group(port))
        instance.domain = majority(domains)
        if not instance.unit:
            instance.unit = majority(units)
            instance.rule = "loads" if instance.unit else None

    # Charge the logic that reads clock-gated storage to the storage
    storage_nets = collections.defaultdict(list)
    for instance in instances.values():
        if instance.kind == "flop" and instance.gate:
            storage_nets[instance.unit].extend(instance.pins.get(out) for out in instance.outputs())
    storage_reach = collections.defaultdict(set)
    for unit, nets in storage_nets.items():
        queue = collections.deque(nets)
        while queue:
            net = queue.popleft()
            for load, _ in loads.get(net, []):
                if load in logic and unit not in storage_reach[load]:
                    storage_reach[load].add(unit)
                    queue.extend(instances[load].pins.get(out) for out in instances[load].outputs())
    moved = collections.Counter()
    for name, units in storage_reach.items():
        instance = instances[name]
        if len(units) == 1 and instance.rule == "loads" and not instance.unit.startswith("ports: "):
            unit = next(iter(units))
            if instance.unit != unit:
                moved[(instance.unit, unit)] += 1
                instance.unit = unit
            instance.rule = "storage read"
    for (source, target), count in sorted(moved.items(), key=lambda item: -item[1]):
        log(f"storage read rule: {count} cells from {source} to {target}")

    # Domain from the drivers where no register is reached
    for name in reversed(backward_order):
        instance = instances[name]
        if instance.domain:
            continue
        domains = []
        for pin, net in instance.pins.items():
            if net is None or instance.cell.direction(pin) == "output":
                continue
            source = driver.get(net)
            if source and source[0] != "port" and instances[source[0]].domain:
                domains.append(instances[source[0]].domain)
        instance.domain = majority(domains)

    unattributed = [instance for instance in instances.values() if not instance.unit]
    log(f"unattributed: {len(unattributed)} cells, {len(looped)} in combinational loops")

    # Power groups
    def total(items):
        sums = [0.0, 0.0, 0.0, 0.0]
        for values in items:
            for index in range(4):
                sums[index] += values[index]
        return sums

    def is_clock_buffer(instance):
        return instance.rule == "clock" and instance.kind == "logic"

    # Clock-pin power of the flops from the Liberty tables, at the clock slew that fits the quiet flops
    flops = [instance for instance in instances.values() if instance.kind == "flop"]

    def clock_weights(instance):
        pin = next(iter(instance.cell.clock_pins), None)
        duties = {p: activity.get(f"{instance.name}.{p}", (0, 0))[1] for p in instance.pins}
        weights = [(probability(when, duties) if when else 1.0, rise, fall)
                   for when, rise, fall in instance.cell.pin_power.get(pin, [])]
        rate = activity.get(f"{instance.name}.{pin}", (0, 0))[0]
        return weights, rate / 2

    def clock_part(weights, cycles, slew):
        return cycles * sum(weight * (table_energy(rise, slew) + table_energy(fall, slew)) for weight, rise, fall in weights)

    flop_weights = {instance.name: clock_weights(instance) for instance in flops}
    quiet = []
    for instance in flops:
        weights, cycles = flop_weights[instance.name]
        others = [activity.get(f"{instance.name}.{pin}", (cycles, 0))[0] for pin in instance.pins
                  if pin not in instance.cell.clock_pins]
        if weights and cycles and max(others, default=0) < 0.001 * cycles:
            quiet.append((instance, weights, cycles))
    slew = None
    if len(quiet) >= 10:
        grid = [0.01 + 0.005 * step for step in range(120)]
        slew = min(grid, key=lambda s: sum(abs(clock_part(w, c, s) - i.power[0]) for i, w, c in quiet))
        errors = sorted(clock_part(w, c, slew) / i.power[0] - 1 for i, w, c in quiet)
        log(f"clock pins: slew {slew:.3f} ns fits {len(quiet)} nearly still flops within {100 * errors[0]:+.1f}% to "
            f"{100 * errors[-1]:+.1f}%")
    else:
        log(f"clock pins: {len(quiet)} nearly still flops, too few to fit the clock slew")

    def clock_pin_power(instance):
        weights, cycles = flop_weights.get(instance.name, ([], 0))
        if slew is None or not weights:
            return None
        return clock_part(weights, cycles, slew)

    flop_clock = [clock_pin_power(instance) for instance in flops]
    unseparated = [instance.name for instance, value in zip(flops, flop_clock) if value is None]
    flop_clock_sum = sum(value for value in flop_clock if value is not None)

    groups = [
        ("clock buffers and inverters", [i for i in instances.values() if is_clock_buffer(i)], "clock"),
        ("clock gates", [i for i in instances.values() if i.kind == "gate"], "clock"),
        ("flops", flops, "sequential"),
        ("combinational logic", [i for i in instances.values() if i.kind == "logic" and i.rule != "clock"], "combinational"),
        ("SRAMs", [i for i in instances.values() if i.kind == "macro"], "macro"),
    ]
    group_rows = []
    grand = total(values for _, values in power_rows.values())
    for label, members, figure in groups:
        sums = total(instance.power for instance in members)
        group_rows.append([label, len(members)] + [mw(value) for value in sums])
    physical_sums = total(values for _, _, values in physical)
    if slew is not None:
        group_rows.insert(3, ["flops' clock pins, part of the row above", len(flops) - len(unseparated),
                              mw(flop_clock_sum), "", "", mw(flop_clock_sum)])
    group_rows.append(["physical cells, not in the netlist", len(physical)] + [mw(value) for value in physical_sums])
    group_rows.append(["total", len(power_rows)] + [mw(value) for value in grand])
    figure_sums = collections.Counter()
    for label, members, figure in groups:
        figure_sums[figure] += total(instance.power for instance in members)[3]
    figure_sums["combinational"] += physical_sums[3]
    difference = grand[3] * 1e3 - figures["power_mw"]
    log(f"power sum {grand[3] * 1e3:.4f} mW, sign-off {figures['power_mw']:.4f} mW")
    if abs(difference) > max(0.001, 1e-4 * figures["power_mw"]):
        fail(f"the instances sum to {grand[3] * 1e3:.4f} mW, sign-off reports power_mw {figures['power_mw']:.4f}")
    for figure in ("clock", "sequential", "combinational", "macro"):
        key = f"{figure}_power_mw"
        if key in figures:
            log(f"group {figure}: {figure_sums[figure] * 1e3:.4f} mW, sign-off {key} {figures[key]:.4f}")

    # Units
    unit_members = collections.defaultdict(list)
    for instance in instances.values():
        unit_members[instance.unit or "unattributed"].append(instance)
    unit_rows = []
    for unit, members in unit_members.items():
        sums = total(instance.power for instance in members)
        sram = sum(instance.power[3] for instance in members if instance.kind == "macro")
        unit_flops = sum(instance.kind == "flop" for instance in members)
        rules = collections.Counter(instance.rule for instance in members)
        unit_rows.append([unit, kind_of_unit(unit) if unit != "unattributed" else unit, len(members), unit_flops,
                          rules["name"], rules["loads"], rules["storage read"], rules["clock"]]
                         + [f"{value:.6e}" for value in sums] + [f"{sram:.6e}"])
    unit_rows.sort(key=lambda row: row[0])
    write_tsv(os.path.join(args.out, "units.tsv"),
              ["unit", "kind", "cells", "flops", "by_name", "by_loads", "by_storage_read", "clock_network",
               "internal_w", "switching_w", "leakage_w", "total_w", "sram_w"], unit_rows)

    kind_order = ["lane receivers", "elastic buffers", "lane readers", "deskew", "calibration", "tower adders",
                  "transpose", "output streams", "host"]
    kinds = collections.defaultdict(list)
    for row in unit_rows:
        kinds[row[1]].append(row)
    ordered = kind_order + sorted(k for k in kinds if k not in kind_order + ["clock trees", "ports", "unattributed"])
    ordered += ["clock trees", "ports", "unattributed"]
    kind_table = []
    for kind in ordered:
        rows = kinds.get(kind)
        if not rows:
            continue
        totals = [sum(float(row[index]) for row in rows) for index in (8, 9, 10, 11, 12)]
        each = sorted(float(row[11]) for row in rows)
        spread = f"{each[0] * 1e3:.3f} to {each[-1] * 1e3:.3f}" if len(rows) > 1 else ""
        kind_table.append([kind, len(rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                           mw(totals[0]), mw(totals[1]), mw(totals[2]), mw(totals[4]), mw(totals[3]),
                           f"{100 * totals[3] / grand[3]:.1f}", spread])
    kind_table.append(["physical cells, not in the netlist", "", len(physical), 0] +
                      [mw(physical_sums[0]), mw(physical_sums[1]), mw(physical_sums[2]), mw(0), mw(physical_sums[3]),
                       f"{100 * physical_sums[3] / grand[3]:.1f}", ""])

    # Elastic-buffer parts
    def buffer_part(instance):
        if instance.kind == "gate":
            return "entry clock gates"
        if instance.kind == "flop":
            return "storage flops" if instance.gate else "pointers, synchronizers and flags"
        if instance.rule == "storage read":
            return "read mux"
        return "write data and control"

    part_order = ["storage flops", "entry clock gates", "write data and control", "read mux",
                  "pointers, synchronizers and flags"]
    buffer_units = sorted(u for u in unit_members if kind_of_unit(u) == "elastic buffers")
    parts = collections.defaultdict(lambda: collections.defaultdict(list))
    for unit in buffer_units:
        for instance in unit_members[unit]:
            parts[buffer_part(instance)][unit].append(instance)
    buffer_table = []
    for part in part_order:
        per_unit = [total(i.power for i in parts[part][unit])[3] for unit in buffer_units]
        count = sum(len(parts[part][unit]) for unit in buffer_units)
        buffer_table.append([part, count] + [mw(value) for value in per_unit] + [mw(sum(per_unit))])

    # Clock domains
    domain_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    domain_counts = collections.defaultdict(collections.Counter)
    for instance in instances.values():
        domain = instance.domain or "none"
        if is_clock_buffer(instance):
            part = "clock tree"
        elif instance.kind == "gate":
            part = "clock gates"
        elif instance.kind == "flop":
            part = "flops"
            domain_counts[domain]["gated" if instance.gate else "flops"] += 1
        elif instance.kind == "macro":
            part = "SRAMs"
        else:
            part = "logic"
        domain_rows[domain][part] += instance.power[3]
        domain_counts[domain]["cells"] += 1
    domain_parts = ["clock tree", "clock gates", "flops", "logic", "SRAMs"]
    domain_table = []
    for domain in sorted(domain_rows, key=lambda d: (d == "none", d)):
        row = domain_rows[domain]
        flop_count = domain_counts[domain]["flops"] + domain_counts[domain]["gated"]
        domain_table.append([domain, periods.get(domain, ""), domain_counts[domain]["cells"],
                             f"{flop_count} ({domain_counts[domain]['gated']})"]
                            + [mw(row[part]) for part in domain_parts] + [mw(sum(row.values()))])
    write_tsv(os.path.join(args.out, "domains.tsv"),
              ["domain", "period_ns", "cells", "flops", "gated_flops"] + [p.replace(" ", "_") + "_w" for p in domain_parts],
              [[d, periods.get(d, ""), domain_counts[d]["cells"], domain_counts[d]["flops"], domain_counts[d]["gated"]]
               + [f"{domain_rows[d][p]:.6e}" for p in domain_parts] for d in sorted(domain_rows)])

    # Hold muxes in front of the flops
    def buffer_like(cell, pin):
        entry = functions.get((cell.name, pin))
        return entry is not None and len(entry[1]) == 1 and re.fullmatch(r"!?\(?\w+\)?", cell.functions[pin].strip())

    def cone(start, stop, most_depth=CONE_DEPTH, most_leaves=CONE_LEAVES):
        depth = {start: 0}
        order = [start]
        expanded = {}
        leaf_count = 1
        for net in order:
            source = driver.get(net)
            if net == stop or net.startswith("<") or source is None or source[0] == "port":
                continue
            instance = instances[source[0]]
            if instance.kind != "logic" or instance.rule == "clock" or (instance.cell.name, source[1]) not in functions:
                continue
            inputs = [n for p, n in instance.pins.items() if instance.cell.direction(p) != "output"]
            level = depth[net] + (0 if buffer_like(instance.cell, source[1]) else 1)
            fresh = [n for n in inputs if n is not None and n not in depth]
            if level > most_depth or leaf_count - 1 + len(fresh) > most_leaves:
                continue
            expanded[net] = (instance, source[1])
            leaf_count += len(fresh) - 1
            for n in fresh:
                depth[n] = level
                order.append(n)
        return order, expanded

    patterns = {}

    def leaf_pattern(index, count):
        key = (index, count)
        if key not in patterns:
            rows = 1 << count
            patterns[key] = int("".join("1" if (row >> index) & 1 else "0" for row in reversed(range(rows))), 2)
        return patterns[key]

    # Truth tables of every net of a cone, one bit a row
    def evaluate(order, expanded):
        leaves = [net for net in order if net not in expanded and not net.startswith("<")]
        full = (1 << (1 << len(leaves))) - 1
        values = {net: leaf_pattern(index, len(leaves)) for index, net in enumerate(leaves)}
        values["<0>"], values["<1>"] = 0, full

        def value(net):
            if net not in values:
                instance, pin = expanded[net]
                function, inputs = functions[(instance.cell.name, pin)]
                values[net] = function({p: value(instance.pins[p]) if instance.pins.get(p) else 0 for p in inputs}, full)
            return values[net]

        for net in expanded:
            value(net)
        return leaves, values, full

    hold_rows = []
    feedback = []
    excluded = collections.Counter()
    for instance in flops:
        d_net = instance.pins.get("D")
        q_net = next((instance.pins.get(out) for out in instance.outputs()), None)
        if d_net is None or q_net is None:
            continue
        order, expanded = cone(d_net, q_net)
        if q_net not in order:
            continue
        leaves, values, full = evaluate(order, expanded)
        shift = 1 << leaves.index(q_net)
        q_mask = values[q_net]
        zero = full & ~q_mask
        d_values = values[d_net]
        low = d_values & zero
        high = (d_values & q_mask) >> shift
        hold = ~low & high & zero
        independent = ~(low ^ high) & zero
        if not hold:
            continue
        if hold | independent != zero:
            feedback.append(instance.name)
            continue
        select, polarity = None, None
        for net, pattern in values.items():
            if net == q_net or net.startswith("<"):
                continue
            if (pattern & zero) != (pattern & q_mask) >> shift:
                continue
            if pattern & zero == hold:
                select, polarity = net, 0
            elif pattern & zero == independent:
                select, polarity = net, 1
            if select:
                break
        period = periods.get(instance.domain)
        q_rate = activity.get(f"{instance.name}.{next(iter(instance.outputs()))}")
        q_per_cycle = q_rate[0] * period * 1e-9 if q_rate and period else None
        load, basis = None, "Q toggles (lower bound)"
        if select is not None and net_activity(select) is not None:
            duty = net_activity(select)[1]
            load = duty if polarity else 1 - duty
            basis = "select net"
        elif q_per_cycle is not None:
            load = q_per_cycle
        if instance.gate:
            excluded["sit behind a clock gate"] += 1
            continue
        if load is not None and basis == "select net" and load >= EVERY_CYCLE:
            excluded["load in every cycle"] += 1
            continue
        if q_per_cycle is not None and q_per_cycle >= EVERY_CYCLE:
            excluded["toggle in every cycle"] += 1
            continue
        hold_rows.append((instance, select, polarity, load, basis, q_per_cycle))
    named_enable = sum("$_DFFE" in i.name or "$_SDFFE" in i.name or "$_DFFSRE" in i.name for i in flops)
    found_named = sum("$_DFFE" in r[0].name or "$_SDFFE" in r[0].name or "$_DFFSRE" in r[0].name for r in hold_rows)
    log(f"hold muxes: {len(hold_rows)} flops ({found_named} of the {named_enable} that synthesis named as enable flops), "
        f"{sum(r[4] == 'select net' for r in hold_rows)} with a select net, {len(feedback)} with other feedback"
        + "".join(f", {count} that {reason}" for reason, count in excluded.items()))

    write_tsv(os.path.join(args.out, "hold_flops.tsv"),
              ["flop", "cell", "unit", "domain", "select_net", "load_when_select", "load_per_cycle", "basis",
               "q_toggles_per_cycle", "total_w", "clock_pin_w"],
              [[i.name, i.cell.name, i.unit, i.domain, select or "", "" if polarity is None else polarity,
                "" if load is None else f"{load:.6f}", basis, "" if q is None else f"{q:.6f}",
                f"{i.power[3]:.6e}", "" if clock_pin_power(i) is None else f"{clock_pin_power(i):.6e}"]
               for i, select, polarity, load, basis, q in hold_rows])

    write_tsv(os.path.join(args.out, "feedback_flops.tsv"), ["flop", "unit", "domain", "total_w"],
              [[name, instances[name].unit, instances[name].domain, f"{instances[name].power[3]:.6e}"] for name in feedback])

    def hold_line(label, rows):
        known = [row[3] for row in rows if row[3] is not None]
        return [label, len({row[0].unit for row in rows}), len(rows), sum(row[4] == "select net" for row in rows),
                f"{sum(known) / len(known):.3f}" if known else "", sum(1 for value in known if value < 0.1),
                mw(sum(row[0].power[3] for row in rows)), mw(sum(clock_pin_power(row[0]) or 0 for row in rows))]

    hold_kinds = collections.defaultdict(list)
    for row in hold_rows:
        hold_kinds[kind_of_unit(row[0].unit)].append(row)
    hold_table = [hold_line(kind, hold_kinds[kind]) for kind in ordered if kind in hold_kinds]
    hold_table.append(hold_line("total", hold_rows))

    gated = [i for i in flops if i.gate]
    gated_units = collections.defaultdict(list)
    for instance in gated:
        gated_units[instance.unit].append(instance)
    gated_table = []
    for unit in sorted(gated_units):
        members = gated_units[unit]
        period = periods.get(members[0].domain)
        enabled = []
        for instance in members:
            rate = activity.get(f"{instance.name}.{next(iter(instance.cell.clock_pins))}")
            if rate and period:
                enabled.append(rate[0] / 2 * period * 1e-9)
        gated_table.append([unit, len(members), len({i.gate for i in members}),
                            f"{sum(enabled) / len(enabled):.4f}" if enabled else "",
                            mw(sum(i.power[3] for i in members)),
                            mw(sum(clock_pin_power(i) or 0 for i in members))])

    # Nets by switching power
    net_rows = []
    for net, source in driver.items():
        if source[0] == "port":
            continue
        instance = instances[source[0]]
        outputs = [instance.pins.get(out) for out in instance.outputs() if instance.pins.get(out)]
        share = instance.power[1]
        if len(outputs) > 1:
            rates = {n: (net_activity(n) or (0, 0))[0] for n in outputs}
            whole = sum(rates.values())
            share = instance.power[1] * rates[net] / whole if whole else 0
        fanout = len(loads.get(net, [])) + len(port_loads.get(net, []))
        net_rows.append((share, net, instance, fanout, len(outputs) > 1))
    net_rows.sort(key=lambda row: -row[0])
    write_tsv(os.path.join(args.out, "nets.tsv"),
              ["net", "driver", "cell", "fanout", "unit", "domain", "clock_net", "switching_w", "split"],
              [[net, i.name, i.cell.name, fanout, i.unit or "unattributed", i.domain or "", int(i.rule == "clock"),
                f"{share:.6e}", int(split)] for share, net, i, fanout, split in net_rows])
    def on_clock(instance):
        return instance.rule == "clock" or instance.kind == "gate"

    net_table = [[f"``{net}``", f"``{i.name}``", i.cell.name, fanout, i.unit or "unattributed",
                  "clock" if on_clock(i) else "data", f"{share * 1e6:.1f}"]
                 for share, net, i, fanout, split in net_rows[:25]]
    data_table = [[f"``{net}``", f"``{i.name}``", i.cell.name, fanout, i.unit or "unattributed", f"{share * 1e6:.1f}"]
                  for share, net, i, fanout, split in [row for row in net_rows if not on_clock(row[2])][:25]]
    clock_switching = sum(row[0] for row in net_rows if on_clock(row[2]))
    log(f"nets: {len(net_rows)} driven by cells, top switching {net_rows[0][0] * 1e6:.1f} uW")

    # SRAM accesses
    sram_table = []
    sram_tsv = []
    for instance in sorted((i for i in instances.values() if i.kind == "macro"), key=lambda i: i.name):
        pins = {}
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            value = activity.get(f"{instance.name}.{pin}")
            if value is None:
                fail(f"no activity for {instance.name}.{pin}")
            pins[pin] = value[1]
        nets = [instance.pins.get(pin) for pin in ("A_MEN", "A_WEN", "A_REN")]
        order, expanded = [], {}
        for net in nets:
            more_order, more_expanded = cone(net, None, SRAM_DEPTH, SRAM_LEAVES)
            order += [n for n in more_order if n not in order]
            expanded.update(more_expanded)
        proven = False
        if sum(n not in expanded and not n.startswith("<") for n in order) <= SRAM_LEAVES:
            leaves, values, full = evaluate(order, expanded)
            men, wen, ren = (values[n] for n in nets)
            proven = ren == full ^ wen and wen & ~men == 0
        if proven:
            writes = pins["A_WEN"]
            reads = pins["A_MEN"] - pins["A_WEN"]
            basis = "exact: REN = !WEN and WEN implies MEN"
        else:
            writes = min(pins["A_MEN"], pins["A_WEN"])
            reads = min(pins["A_MEN"], pins["A_REN"])
            basis = "upper bounds: pin relation not proven"
        period = periods.get(instance.domain)
        clock_pin = next((pin for pin in instance.cell.clock_pins
                          if activity.get(f"{instance.name}.{pin}", (0, 0))[0]), None)
        energy = {
            "write": cycle_energy(instance.cell, clock_pin, {"A_MEN": 1, "A_WEN": 1, "A_REN": 0}, 0.1),
            "read": cycle_energy(instance.cell, clock_pin, {"A_MEN": 1, "A_WEN": 0, "A_REN": 1}, 0.1),
        }
        from_counts = ""
        if period and energy["read"] and energy["write"]:
            from_counts = mw((reads * energy["read"] + writes * energy["write"]) / (period * 1e-9))
        need = next((text for pattern, text in SRAM_NEEDS if pattern.match(instance.cell.name)), "not given")
        sram_table.append([f"``{instance.name}``", instance.unit, f"{pins['A_MEN']:.4f}", f"{pins['A_WEN']:.4f}",
                           f"{reads:.4f}", f"{writes:.4f}", need, mw(instance.power[3]), from_counts])
        sram_tsv.append([instance.name, instance.cell.name, instance.unit, pins["A_MEN"], pins["A_WEN"], pins["A_REN"],
                         f"{reads:.6f}", f"{writes:.6f}", basis, need, f"{instance.power[3]:.6e}",
                         energy.get("read", ""), energy.get("write", "")])
        log(f"{instance.name}: {reads:.4f} reads and {writes:.4f} writes a cycle ({basis})")
    write_tsv(os.path.join(args.out, "srams.tsv"),
              ["sram", "cell", "unit", "men_duty", "wen_duty", "ren_duty", "reads_per_cycle", "writes_per_cycle", "basis",
               "need_in_traffic", "total_w", "read_energy_j", "write_energy_j"], sram_tsv)

    # Every cell with its group and unit
    write_tsv(os.path.join(args.out, "cells.tsv"),
              ["instance", "cell", "kind", "unit", "domain", "rule", "gate", "internal_w", "switching_w", "leakage_w",
               "total_w", "clock_pin_w"],
              [[i.name, i.cell.name, "clock" if i.rule == "clock" and i.kind == "logic" else i.kind,
                i.unit or "unattributed", i.domain or "", i.rule or "", i.gate or ""]
               + [f"{value:.6e}" for value in i.power]
               + ["" if i.kind != "flop" or clock_pin_power(i) is None else f"{clock_pin_power(i):.6e}"]
               for i in sorted(instances.values(), key=lambda i: i.name)])
    write_tsv(os.path.join(args.out, "unattributed.tsv"),
              ["instance", "cell", "reason", "total_w"],
              [[i.name, i.cell.name, "combinational loop" if i.name in looped else
                ("unnamed register" if i.kind in ("flop", "macro") else "no register, macro or port among its loads"),
                f"{i.power[3]:.6e}"] for i in sorted(unattributed, key=lambda i: -i.power[3])])
    write_tsv(os.path.join(args.out, "physical.tsv"), ["instance", "cell", "total_w"],
              [[name, master, f"{values[3]:.6e}"] for name, master, values in physical])

    # Write the tables
    running = activity.get(next((f"{i.name}.{next(iter(i.outputs()))}" for i in flops
                                 if i.name.startswith("u_deskew.running")), ""), (None, None))[1]
    unattributed_power = sum(i.power[3] for i in unattributed)
    clock_total = sum(i.power[3] for i in instances.values() if i.rule == "clock" or i.kind == "gate")
    sections = [
        f"The figures come from the sign-off run in ``{args.signoff}``, whose power covers "
        f"{figures['workload_ns']:.0f} ns of the workload"
        + (f", with the running flag set for {100 * running:.1f}% of that time" if running is not None else "")
        + f". Every rate per cycle below is an average over that window. The total is {grand[3] * 1e3:.3f} mW.\n"]
    sections.append(list_table(
        "Power by group",
        ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"],
        group_rows,
        f"The clock network is every cell that a clock reaches before a register or SRAM clock pin, "
        f"{mw(clock_total)} mW in all. "
        + (f"The flops' clock pins take {mw(flop_clock_sum)} mW of the flops' internal power. The power table gives "
           f"one figure per instance, so this part is computed again from the Liberty tables of the clock pin, "
           f"weighted by the duty of the flop's other pins as the power tool weighs them, at a clock slew of "
           f"{slew:.3f} ns. That slew is the one that best fits the {len(quiet)} flops whose other pins toggle "
           f"less than once in 1,000 clock cycles, to within {100 * max(abs(errors[0]), abs(errors[-1])):.1f}%. "
           if slew is not None else "The flops' clock-pin power could not be separated from their totals. ")
        + (f"It is not separated for {len(unseparated)} flops, whose cell has no clock-pin tables. "
           if unseparated and slew is not None else "")
        + f"The groups sum to {grand[3] * 1e3:.3f} mW against the run's {figures['power_mw']:.3f} mW. "
        + "The run's own groups are "
        + ", ".join(f"{figure} {figures[f'{figure}_power_mw']:.3f} mW" for figure in
                    ("clock", "sequential", "combinational", "macro") if f"{figure}_power_mw" in figures)
        + f", and the same groups from this netlist are "
        + ", ".join(f"{figure} {figure_sums[figure] * 1e3:.3f} mW" for figure in
                    ("clock", "sequential", "combinational", "macro")) + "."))
    sections.append(list_table(
        "Power by unit",
        ["Unit", "Instances", "Cells", "Flops", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "SRAM (mW)",
         "Total (mW)", "Share (%)", "Each instance (mW)"],
        kind_table,
        "Cells named in a unit's hierarchy belong to that unit, and the reset synchronizers of a lane belong to its "
        "receiver (write side) and reader (read side). An unnamed cell takes the unit that most of its loads have: "
        "a register's or SRAM's own unit, an output port's group, or for a combinational load the unit that load "
        "took by the same rule, with a tie going to the first load in the netlist. Logic fed by clock-gated storage "
        "with no register between (the elastic-buffer read mux) is charged to the storage's unit. The clock-tree "
        "cells form one unit per clock, but the clock gates are named in their buffer. "
        f"{len(unattributed)} cells ({mw(unattributed_power)} mW) reach no register, SRAM or port and stay "
        f"unattributed, as listed in the TSV output."))
    sections.append(list_table(
        "Elastic-buffer power by part (mW)",
        ["Part", "Cells"] + [f"``{unit}``" for unit in buffer_units] + ["Total"],
        buffer_table,
        "The read mux is the logic fed by the storage flops, charged by the storage read rule. Write data and "
        "control are the unnamed cells whose loads are in the buffer."))
    sections.append(list_table(
        "Power by clock domain (mW)",
        ["Domain", "Period (ns)", "Cells", "Flops (gated)", "Clock tree", "Clock gates", "Flops", "Logic", "SRAMs",
         "Total"],
        domain_table,
        "A register's domain is the clock port that reaches its clock pin. Logic takes the domain that most of its "
        "loads have, or that of its drivers where it reaches only ports."
        + (" The domain ``none`` holds cells that reach no register and are driven by none." if "none" in domain_rows
           else "")))
    sections.append(list_table(
        "Flops that hold their value unless loaded",
        ["Unit", "Instances", "Flops", "Rate from select net", "Mean load rate", "Loading under 10%", "Power (mW)",
         "Clock pin (mW)"],
        hold_table,
        f"A flop holds when its D input, traced back through at most {CONE_DEPTH} gates (buffers and inverters "
        f"not counted) and {CONE_LEAVES} inputs, equals its own Q for one value of the other inputs and does not "
        f"depend on Q otherwise. The load rate is the fraction of clock cycles in which it loads, taken from the "
        f"duty of the net whose value is exactly the load condition where the cone has one, and otherwise the Q "
        f"toggles per clock cycle, which is a lower bound. Not counted are "
        + "".join(f"{count} flops that {reason}, " for reason, count in sorted(excluded.items()))
        + f"{len(feedback)} flops whose Q feeds back other than through a hold (counters and toggles), and flops "
        f"behind a clock gate, which follow. "
        f"Synthesis named {named_enable} flops as enable flops, and {found_named} of them are found here."))
    sections.append(list_table(
        "Flops behind clock gates",
        ["Unit", "Flops", "Gates", "Enabled cycles a cycle", "Power (mW)", "Clock pin (mW)"],
        gated_table,
        "These flops are already clock-gated. The enabled-cycle rate is half their clock-pin toggles per cycle of "
        "their own clock."))
    sections.append(list_table(
        "Nets with the most switching power",
        ["Net", "Driver", "Cell", "Fanout", "Unit", "Kind", "Switching (uW)"],
        net_table,
        f"A net's switching power is that of its driver, which the power table charges with it. An SRAM's "
        f"switching power is shared among its outputs in proportion to their toggles. Nets driven by input ports "
        f"are not in the power table. Clock nets carry {mw(clock_switching)} mW of the "
        f"{mw(grand[1])} mW of switching power."))
    sections.append(list_table(
        "Data nets with the most switching power",
        ["Net", "Driver", "Cell", "Fanout", "Unit", "Switching (uW)"],
        data_table))
    sections.append(list_table(
        "SRAM accesses per core cycle",
        ["SRAM", "Unit", "MEN duty", "WEN duty", "Reads", "Writes", "Needed in traffic", "Power (mW)",
         "From accesses (mW)"],
        sram_table,
        "Reads and writes per cycle come from the duty of the enable pins. Where the netlist shows that REN is "
        "the inverse of WEN and that WEN implies MEN, writes are the WEN duty and reads the MEN duty less that. "
        "The last column is the clock-pin access energy of the SRAM's Liberty times these rates, which the "
        "power figure can differ from because the power tool takes the enable pins as independent. "
        + (f"The running flag was set for {running:.3f} of this window, so only a window that holds nothing but "
           f"traffic compares directly with the need." if running is not None else "")))
    if unattributed:
        sections.append(list_table(
            "Unattributed cells",
            ["Cell", "Master", "Total (uW)"],
            [[f"``{i.name}``", i.cell.name, f"{i.power[3] * 1e6:.2f}"]
             for i in sorted(unattributed, key=lambda i: -i.power[3])[:50]],
            f"{len(unattributed)} cells in all, the largest 50 shown and every one in the TSV output."))
    with open(args.rst, "w") as stream:
        stream.write(f".. Generated by scripts/power_report.py from {args.signoff} "
                     f"and {args.netlist}.\n\n")
        stream.write("Power tables\n============\n\n")
        stream.write("\n".join(sections))
    log(f"wrote {args.rst} and {len(os.listdir(args.out))} files in {args.out}")


if __name__ == "__main__":
    main()
