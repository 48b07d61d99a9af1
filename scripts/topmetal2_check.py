#!/usr/bin/env python3
"""TopMetal2 left to the chip"""

import argparse
import os
import sys
import time

started = time.time()
failures = []


def fail(message):
    print(f"FAIL: topmetal2: {message}")
    print("RESULT: FAIL, the check could not finish")
    sys.exit(1)


def progress(message):
    print(f"topmetal2: {message} ({time.time() - started:.1f} s)", flush=True)


def miss(message):
    print(f"FAIL: {message}")
    failures.append(message)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Layer names and GDS numbers of the kit
def read_layer_map(path):
    numbers = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: unparsed layer map line: {line.strip()}")
        numbers.setdefault(fields[0], set()).add(int(fields[2]))
    if not numbers:
        fail(f"{path} holds no layers")
    return numbers


def shapes_text(count):
    return f"{count} shape" + ("" if count == 1 else "s")


def count_shapes(shapes):
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


# GDS: no shape on the layer anywhere below the top cell
def check_gds(path, layer, gds_layers, top_name, macros):
    import klayout.db as db

    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    top = tops[0]
    if top.name != top_name:
        fail(f"{path}: top cell is {top.name}, expected {top_name}")
    if top.bbox().empty():
        fail(f"{path}: top cell {top.name} is empty")
    progress(f"read {path}, top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    extent = top.dbbox()
    print(f"extent of {top.name}: {extent.width():.2f} x {extent.height():.2f} um from ({extent.left:.2f}, {extent.bottom:.2f})")

    # Refuse cells that the file names but does not draw
    below = set(top.called_cells()) | {top.cell_index()}
    ghosts = sorted(layout.cell(index).name for index in below if layout.cell(index).is_ghost_cell())
    if ghosts:
        fail(f"{path} names {len(ghosts)} cells without drawing them: {' '.join(ghosts[:10])}")

    # Find the macros in the hierarchy
    cells = {layout.cell(index).name: layout.cell(index) for index in below}
    instances = {}
    for instance in top.each_inst():
        instances[instance.cell.name] = instances.get(instance.cell.name, 0) + 1
    for macro in macros:
        if macro not in cells:
            fail(f"{path}: macro {macro} is not below {top.name}")
        if cells[macro].bbox().empty():
            fail(f"{path}: macro {macro} is drawn empty")

    # Count shapes on every datatype of the layer
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in gds_layers]
    datatypes = ", ".join(str(layout.get_info(index)) for index in indexes) or "none"
    print(f"{layer} is GDS layer {', '.join(str(number) for number in sorted(gds_layers))}, "
          f"in this file on: {datatypes}")
    total = 0
    for index in indexes:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if total < 10:
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                print(f"  {layout.get_info(index)} in cell {shapes.cell().name}: {box}")
            total += 1
            shapes.next()
    for macro in macros:
        inside = sum(count_shapes(cells[macro].begin_shapes_rec(index)) for index in indexes)
        print(f"macro {macro}: {instances.get(macro, 0)} instances in {top.name}, {shapes_text(inside)} on {layer}")
    if total:
        miss(f"{path}: {shapes_text(total)} on {layer} in {top.name} and below")
    else:
        print(f"PASS: no shape on {layer} in {path}, {top.name} and the {len(below) - 1} cells below it")


# LEF abstract
# Every line must be one of the statements below, since a line that is skipped could hold
# geometry. A VIA in a port or obstruction is refused, because its layers are in the technology
# LEF, which this check does not read.
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
UNITS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "DATABASE", "FREQUENCY"}
MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY"}
PIN = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
       "TAPERRULE", "PROPERTY"}
SHAPES = {"RECT", "POLYGON", "PATH"}


def statements(path):
    pending, first = [], 0
    for number, line in enumerate(read_lines(path), 1):
        tokens = line.split("#")[0].split()
        if not tokens:
            continue
        if not pending and tokens[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS"):
            yield number, tokens
            continue
        if not pending:
            first = number
        pending += tokens
        if pending[-1] == ";":
            yield first, pending[:-1]
            pending = []
        elif ";" in tokens:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if pending:
        fail(f"{path}:{first}: statement without its ';'")


def numbers(path, line, tokens):
    try:
        return [float(token) for token in tokens]
    except ValueError:
        fail(f"{path}:{line}: unparsed coordinates: {' '.join(tokens)}")


def check_lef(path, layer, names, macro_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    context, macro, pin, current = ["library"], None, None, None
    found, size, origin = False, None, (0.0, 0.0)
    layers = {}
    hits = []

    def unparsed(line, tokens):
        fail(f"{path}:{line}: unparsed in {context[-1]}: {' '.join(tokens)}")

    def known(line, name):
        if name not in names:
            fail(f"{path}:{line}: layer {name} is not in the kit's layer map")

    for line, tokens in statements(path):
        if not context:
            fail(f"{path}:{line}: statement after END LIBRARY: {' '.join(tokens)}")
        keyword, state = tokens[0], context[-1]

        # Close a section
        if keyword == "END":
            closes = {"units": ["UNITS"], "macro": [macro], "pin": [pin], "port": [], "obs": [],
                      "library": ["LIBRARY"]}[state]
            if tokens[1:] != closes:
                unparsed(line, tokens)
            context.pop()
            continue

        # Open a section
        if keyword == "UNITS" and state == "library" and len(tokens) == 1:
            context.append("units")
        elif keyword == "MACRO" and state == "library" and len(tokens) == 2:
            macro = tokens[1]
            found = found or macro == macro_name
            context.append("macro")
        elif keyword == "PIN" and state == "macro" and len(tokens) == 2:
            pin = tokens[1]
            context.append("pin")
        elif keyword in ("PORT", "OBS") and state == {"PORT": "pin", "OBS": "macro"}[keyword] and len(tokens) == 1:
            current = None
            context.append(keyword.lower())

        # Statements of each section
        elif state == "library" and keyword in HEADER:
            pass
        elif state == "units" and keyword in UNITS and len(tokens) == 3:
            pass
        elif state == "macro" and keyword in MACRO:
            if macro == macro_name and keyword in ("SIZE", "ORIGIN"):
                values = numbers(path, line, [tokens[1], tokens[-1]])
                if keyword == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
                    size = values
                elif keyword == "ORIGIN" and len(tokens) == 3:
                    origin = values
                else:
                    unparsed(line, tokens)
        elif state == "pin" and (keyword in PIN or keyword.startswith("ANTENNA")):
            if "LAYER" in tokens:
                if tokens[-1] == "LAYER":
                    unparsed(line, tokens)
                known(line, tokens[tokens.index("LAYER") + 1])
        elif state in ("port", "obs") and keyword == "LAYER" and len(tokens) >= 2:
            current = tokens[1]
            known(line, current)
        elif state in ("port", "obs") and keyword in SHAPES:
            if current is None:
                fail(f"{path}:{line}: {keyword} before any LAYER")
            values = [token for token in tokens[1:] if token not in ("MASK", "ITERATE", "DO", "BY", "STEP")]
            numbers(path, line, values)
            if macro == macro_name:
                layers.setdefault(state, set()).add(current)
                if current == layer:
                    where = "OBS" if state == "obs" else f"PIN {pin}"
                    hits.append(f"{where}, line {line}: {' '.join(tokens)}")
        elif state in ("port", "obs") and keyword == "VIA":
            fail(f"{path}:{line}: VIA in {state.upper()}; its layers are not in this file")
        elif state in ("port", "obs") and keyword in ("WIDTH", "CLASS"):
            pass
        else:
            unparsed(line, tokens)

    if context not in ([], ["library"]):
        fail(f"{path} ends inside {context[-1]}")
    if not found:
        fail(f"{path} has no MACRO {macro_name}")
    if size is None:
        fail(f"{path}: MACRO {macro_name} has no SIZE")
    progress(f"read {path}, MACRO {macro_name}")

    # Outline and what covers it
    width, height = size
    print(f"outline of {macro_name}: {width:.2f} x {height:.2f} um ({width * height / 1e6:.4f} mm2), origin {origin[0]:g} {origin[1]:g}")
    for state, where in (("port", "PIN PORT"), ("obs", "OBS")):
        print(f"{where} shapes on: {', '.join(sorted(layers.get(state, []))) or 'no layer'}")
    for hit in hits[:10]:
        print(f"  {layer} in {hit}")
    if hits:
        miss(f"{path}: MACRO {macro_name} has {shapes_text(len(hits))} on {layer}")
    else:
        print(f"PASS: MACRO {macro_name} has no OBS and no PIN PORT shape on {layer}, "
              f"so {layer} is free over its {width:.2f} x {height:.2f} um")


def main():
    parser = argparse.ArgumentParser(description="No shape of the block on a layer that the chip owns")
    parser.add_argument("--gds", action="append", default=[], help="filled GDS of a level")
    parser.add_argument("--lef", action="append", default=[], help="hand-off abstract")
    parser.add_argument("--macro", default="tpp", help="top cell of the GDS and MACRO of the abstract")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM cells that the GDS must hold")
    parser.add_argument("--layer", default="TopMetal2")
    kit_map = os.path.join(os.environ.get("PDK_ROOT", "."), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser.add_argument("--layer-map", default=kit_map)
    arguments = parser.parse_args()
    if not arguments.gds and not arguments.lef:
        fail("give --gds or --lef")

    layer_map = read_layer_map(arguments.layer_map)
    if arguments.layer not in layer_map:
        fail(f"layer {arguments.layer} is not in {arguments.layer_map}")
    progress(f"layer {arguments.layer} from {arguments.layer_map}")

    for path in arguments.gds:
        check_gds(path, arguments.layer, layer_map[arguments.layer], arguments.macro, arguments.macros)
    for path in arguments.lef:
        check_lef(path, arguments.layer, set(layer_map), arguments.macro)

    if failures:
        print(f"RESULT: FAIL, {arguments.layer} in {len(failures)} of {len(arguments.gds) + len(arguments.lef)} files")
        sys.exit(1)
    read = [f"{len(paths)} {kind}" for kind, paths in (("GDS", arguments.gds), ("LEF", arguments.lef)) if paths]
    print(f"RESULT: PASS, no {arguments.layer} in {' and '.join(read)}")


if __name__ == "__main__":
    main()
