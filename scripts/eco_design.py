# ============================================================================
# eco_design.py               design description of a patched copy
# ============================================================================

# python3 scripts/eco_design.py COPY
#
# COPY holds a copy of the sources with an ECO's patch applied. Its
# design.json names files as the project's root sees them, so every source,
# bench and include path is moved into COPY.

import json
import sys

copy = sys.argv[1].rstrip("/")
path = copy + "/design.json"
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return copy + "/" + name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
