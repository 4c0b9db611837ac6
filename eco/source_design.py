#!/usr/bin/env python3
"""Write the design file of a patched copy of the sources, naming the copy's files."""

import json
import sys

folder = sys.argv[1].rstrip("/")
design = json.load(open(f"{folder}/design.json"))


# Move the paths into the copy
def moved(path):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
