#!/usr/bin/env python3
"""Scan chains of a netlist against the stitch report."""

import argparse
import collections
import re
import sys

CHAINS = 20
CHAIN_CLOCKS = [f"rx_clk{chain // 3}" for chain in range(12)] + ["clk_core"] * 7 + ["hclk"]
CLOCK_PORTS = {"clk_core", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"}

# Output pins of the cells that a clock passes, with the input that the clock enters on
CLOCK_OUTPUTS = {"X": "A", "Y": "A", "GCLK": "CLK"}
FIRST_STAGE = re.compile(r"\.stage1\b|\.stage1\[|\.stage1\$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|endmodule)\b")


class CannotRun(Exception):
    pass


def plain(name):
    """Give a net or instance name without Verilog or Tcl escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_netlist(path):
    """Give each instance's cell and pins, and each net's loads."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s+tpp\b", text, re.M):
        raise CannotRun(f"{path} has no module tpp")
    cells = {}
    pins = {}
    loads = collections.defaultdict(list)
    assigns = collections.defaultdict(list)
    drivers = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        found = ASSIGN.match(statement)
        if found:
            assigns[plain(found.group(2))].append(plain(found.group(1)))
            drivers[plain(found.group(1))] = ("assign", plain(found.group(2)))
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise CannotRun(f"netlist statement not understood: {statement.strip()[:120]}")
        cell, instance, body = found.group(1), plain(found.group(2)), found.group(3)
        cells[instance] = cell
        pins[instance] = {}
        for pin, net in PIN.findall(body):
            net = plain(net)
            pins[instance][pin] = net
            if net and pin in CLOCK_OUTPUTS:
                drivers[net] = (instance, CLOCK_OUTPUTS[pin])
            elif net:
                loads[net].append((instance, pin))
    if not cells:
        raise CannotRun(f"{path} has no instances")
    return cells, pins, loads, assigns, drivers


def read_report(path):
    """Give the flops of each chain in the stitch report, from scan_in to scan_out."""
    chains = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the chain report {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = re.match(r"^(\d+)\s+(\S+)$", line.strip())
        if not found:
            raise CannotRun(f"{path}:{number}: line not understood: {line}")
        chains[int(found.group(1))].append(plain(found.group(2)))
    return chains


def is_scan_flop(cell, cell_pins):
    return "SCD" in cell_pins and ("Q" in cell_pins or "Q_N" in cell_pins)


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)\w*$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\w+$", cell) is not None


def successors(net, parity, netlist, seen):
    """Give the scan inputs and scan outputs that a net reaches through buffers and inverters."""
    cells, pins, loads, assigns = netlist[:4]
    if net in seen:
        return []
    seen.add(net)
    found = []
    port = re.match(r"^scan_out\[(\d+)\]$", net)
    if port:
        found.append(("port", int(port.group(1)), parity))
    for instance, pin in loads.get(net, []):
        cell = cells[instance]
        if pin == "SCD" and is_scan_flop(cell, pins[instance]):
            found.append(("flop", instance, parity))
        elif pin == "A" and is_buffer(cell) and "X" in pins[instance]:
            found += successors(pins[instance]["X"], parity, netlist, seen)
        elif pin == "A" and is_inverter(cell) and "Y" in pins[instance]:
            found += successors(pins[instance]["Y"], parity ^ 1, netlist, seen)
    for target in assigns.get(net, []):
        found += successors(target, parity, netlist, seen)
    return found


def clock_root(flop, netlist):
    """Give the clock port that reaches a flop through buffers, inverters and clock gates."""
    pins, drivers = netlist[1], netlist[4]
    net = pins[flop].get("CLK", "")
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        instance, entry = driver
        if instance == "assign":
            net = entry
            continue
        cell = netlist[0][instance]
        if not (is_buffer(cell) or is_inverter(cell) or cell.startswith("sg13g2_slgcp")):
            return f"{cell} {instance}"
        net = pins[instance].get(entry, "")
    return f"no port within 64 stages of {flop}"


def trace(chain, netlist):
    """Walk one chain from its scan input; give its flops, or the reason it is broken."""
    pins = netlist[1]
    net = f"scan_in[{chain}]"
    parity = 0
    flops = []
    visited = set()
    while True:
        links = successors(net, parity, netlist, set())
        if len(links) != 1:
            reached = ", ".join(str(link[1]) for link in links[:4]) or "nothing"
            after = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, f"broken link after {after}: it reaches {len(links)} scan inputs or outputs ({reached})"
        kind, target, parity = links[0]
        if kind == "port":
            if target != chain:
                return flops, f"ends at scan_out[{target}]"
            if parity:
                return flops, "inverts the data between scan_in and scan_out"
            return flops, None
        if target in visited:
            return flops, f"loops back to {target}"
        visited.add(target)
        flops.append(target)
        if pins[target].get("Q"):
            net = pins[target]["Q"]
        elif pins[target].get("Q_N"):
            net = pins[target]["Q_N"]
            parity ^= 1
        else:
            return flops, f"{target} drives no net from its output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist in Verilog")
    parser.add_argument("report", help="chain report of the stitch step, one '<chain> <flop>' a line")
    arguments = parser.parse_args()

    try:
        print(f"scan: reading {arguments.netlist}", flush=True)
        netlist = read_netlist(arguments.netlist)
        report = read_report(arguments.report)
    except CannotRun as error:
        print(f"FAIL: the chain check cannot run: {error}")
        return 1
    cells, pins = netlist[0], netlist[1]
    if sorted(report) != list(range(CHAINS)):
        print(f"FAIL: the chain report lists chains {sorted(report)}, not 0 to {CHAINS - 1}")
        return 1

    failed = 0
    on_chains = set()
    for chain in range(CHAINS):
        flops, broken = trace(chain, netlist)
        on_chains.update(flops)
        listed = report[chain]
        problems = []
        if broken:
            problems.append(broken)
        if len(flops) != len(listed):
            problems.append(f"{len(flops)} flops in the netlist against {len(listed)} in the report")
        else:
            differ = [index for index, (seen, named) in enumerate(zip(flops, listed)) if seen != named]
            if differ:
                problems.append(f"{len(differ)} places differ from the report, first at place {differ[0]}: "
                                f"{flops[differ[0]]} against {listed[differ[0]]}")
        if flops and FIRST_STAGE.search(flops[-1]):
            problems.append(f"ends on the first synchronizer stage {flops[-1]}")
        roots = collections.Counter(clock_root(flop, netlist) for flop in flops)
        foreign = {root: count for root, count in roots.items() if root != CHAIN_CLOCKS[chain]}
        if foreign:
            problems.append(f"flops outside {CHAIN_CLOCKS[chain]}: {foreign}")
        if problems:
            failed += 1
            print(f"FAIL: chain {chain}: " + "; ".join(problems))
        else:
            print(f"PASS: chain {chain}: {len(flops)} flops on {CHAIN_CLOCKS[chain]} from scan_in[{chain}] "
                  f"to scan_out[{chain}], in the order of the report")

    # Every scan flop must sit on a chain
    scan_flops = {name for name, cell in cells.items() if is_scan_flop(cell, pins[name])}
    outside = sorted(scan_flops - on_chains)
    if outside:
        failed += 1
        print(f"FAIL: {len(outside)} scan flops are on no chain, first {outside[0]}")
    else:
        print(f"PASS: all {len(scan_flops)} scan flops are on the {CHAINS} chains")

    print(f"scan: {CHAINS + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
