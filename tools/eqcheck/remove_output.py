#!/usr/bin/env python3
"""Copy a netlist with one output port of the top turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_output.py TOP PORT NETLIST COPY")
    top, port, source, copy = sys.argv[1:]
    text = open(source).read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"remove_output.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_output.py: {top} has no port {port}")
    names.remove(port)
    print(f"remove_output.py: {port} taken off {top}, {len(names)} ports left")

    # Rewrite the header and the declaration
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2%s;" % port, body)
    if count != 1:
        sys.exit(f"remove_output.py: found {count} declarations of output {port}")
    rewritten = (text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):body_start]
                 + body + text[body_end:])
    open(copy, "w").write(rewritten)


if __name__ == "__main__":
    main()
