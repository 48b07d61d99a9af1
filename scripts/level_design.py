#!/usr/bin/env python3
"""Design description of a level whose changed units stand in a folder of their own."""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of release 1.0")
parser.add_argument("--units", required=True, help="folder of the level's own RTL files")
parser.add_argument("--bench", required=True, help="copy that holds the level's bench and model")
parser.add_argument("--follow", action="append", default=[], metavar="RUN:TEST",
                    help="a test of the level's own that follows the bench run RUN in its simulation")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Take each unit from the level's folder where it stands there
units = Path(args.units)
own = {path.name for path in units.glob("*.sv")}
if not own:
    sys.exit("FAIL: no RTL file in %s" % units)
files = []
for path in design["files"]:
    name = Path(path).name
    files.append(str(units / name) if name in own else path)
    own.discard(name)
if own:
    sys.exit("FAIL: %s replaces no file of the design: %s" % (units, " ".join(sorted(own))))
design["files"] = files

# Let each of the level's own tests follow a run, since sign-off takes twelve runs at most
runs = design["bench"]["plusargs"]
for pair in args.follow:
    run, _, test = pair.partition(":")
    first = f"+test={run}"
    matches = [index for index, words in enumerate(runs) if first in words.split()]
    if len(matches) != 1 or not test:
        sys.exit("FAIL: --follow %s names no single run of the bench" % pair)
    words = runs[matches[0]].split()
    if any(word.startswith("+then=") for word in words):
        sys.exit("FAIL: run %s already has a test that follows it" % run)
    words.insert(words.index(first) + 1, f"+then={test}")
    runs[matches[0]] = " ".join(words)

# Point the bench and the model at the copy
design["bench"]["files"] = [f"{args.bench}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{args.bench}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
