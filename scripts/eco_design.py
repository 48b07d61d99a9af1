#!/usr/bin/env python3
"""Design description of a patched copy, with every source path under the copy."""

import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2]
with open(design_file) as handle:
    design = json.load(handle)

# Point the sources, the bench and the model at the copy
design["files"] = [f"{copy_dir}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy_dir}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy_dir}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
