#!/usr/bin/env python3
"""Bad inputs for the sign-off scripts, made from a good layout."""

import argparse
import os
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read()


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"cases: wrote {path}")


def chain_flops(report, chain):
    return [line.split()[1] for line in report.splitlines() if line.split() and line.split()[0] == str(chain)]


def netlist_name(name):
    """Give a report or DEF name as an escaped Verilog identifier."""
    return "\\" + name.replace("\\", "") + " "


def short_chain(report):
    """Drop the 100th flop of chain 3 from the chain report, so that the report is one short."""
    dropped = chain_flops(report, 3)[99]
    return "".join(line + "\n" for line in report.splitlines() if line != f"3 {dropped}")


def broken_chain(netlist, report):
    """Tie the scan input of the 100th flop of chain 7 to 0, which breaks the chain there."""
    flop = netlist_name(chain_flops(report, 7)[99])
    found = re.search(re.escape(flop) + r"\s*\(", netlist)
    if not found:
        sys.exit(f"cases: {flop} is not in the netlist")
    start = found.start()
    end = netlist.find(";", start)
    statement = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", netlist[start:end], count=1)
    return netlist[:start] + statement + netlist[end:]


def unknown_valid(netlist):
    """Drive out0_valid from an elastic-buffer storage flop, which no reset clears."""
    driver = re.search(r"\.(X|Y|Q)\(out0_valid\)", netlist)
    if not driver:
        sys.exit("cases: no driver of out0_valid in the netlist")
    netlist = netlist[:driver.start()] + f".{driver.group(1)}(out0_valid_case)" + netlist[driver.end():]
    storage = re.search(r"\.Q\((\\u_buf0\.g_entry\[0\]\.word\[0\] )\)", netlist)
    if not storage:
        sys.exit("cases: no storage flop u_buf0.g_entry[0].word[0] in the netlist")
    buffer = f" sg13g2_buf_1 case_valid_buffer (.A({storage.group(1)}),\n    .X(out0_valid));\n"
    end = netlist.rfind("endmodule")
    return netlist[:end] + buffer + netlist[end:]


def far_gray_bit(layout):
    """Move bit 3 of the write pointer of lane 0 to the far corner of the die."""
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout)
    if not die:
        sys.exit("cases: no DIEAREA in the DEF")
    x = int(die.group(3)) - 40000
    y = int(die.group(4)) - 40000
    pattern = r"(- u_buf0\.write_gray\\\[3\\\]\S* \S+ \+ PLACED \( )\d+ \d+( \))"
    moved, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>", layout, count=1)
    if count != 1:
        sys.exit("cases: u_buf0.write_gray[3] is not placed in the DEF")
    return moved


def missing_gray_net(parasitics):
    """Drop the parasitics of bit 0 of the write pointer of lane 0 from a SPEF."""
    name = r"u_buf0\\?\.write_gray\\?\[0\\?\]"
    mapped = re.search(r"^(\*\d+)\s+" + name + r"\s*$", parasitics, re.M)
    key = re.escape(mapped.group(1)) if mapped else name
    block = re.compile(r"^\*D_NET " + key + r" .*?^\*END\n", re.M | re.S)
    dropped, count = block.subn("", parasitics, count=1)
    if count != 1:
        sys.exit("cases: no parasitics of u_buf0.write_gray[0] in the SPEF")
    return dropped


def top_metal_two(settings):
    """Raise the top routing layer of the flow settings to TopMetal2."""
    changed, count = re.subn(r"(export\s+MAX_ROUTING_LAYER\s*\??=\s*)\S+", r"\g<1>TopMetal2", settings)
    if count != 1:
        sys.exit("cases: no MAX_ROUTING_LAYER in the flow settings")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitch step")
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF")
    parser.add_argument("--settings", required=True, help="flow settings (config.mk)")
    parser.add_argument("--spef", help="parasitics of the layout, when it has them")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report = read(arguments.chains)
    netlist = read(arguments.netlist)
    write(arguments.out, "scan_short.txt", short_chain(report))
    write(arguments.out, "scan_broken.v", broken_chain(netlist, report))
    write(arguments.out, "xcheck_unknown.v", unknown_valid(netlist))
    write(arguments.out, "gray_far.def", far_gray_bit(read(arguments.layout)))
    write(arguments.out, "settings_top_metal2.mk", top_metal_two(read(arguments.settings)))
    if arguments.spef:
        write(arguments.out, "missing_net.spef", missing_gray_net(read(arguments.spef)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
