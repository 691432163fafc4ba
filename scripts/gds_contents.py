#!/usr/bin/env python3
# ============================================================================
# gds_contents.py             structures and references of a block GDS
# ============================================================================
#
# python3 scripts/gds_contents.py GDS TOP MACRO...
#
# Fails if the file defines a layout for any of the macros, or any structure
# that is not the top, a standard cell of the kit or a via.

import os
import re
import struct
import sys

STRNAME = 0x06
SNAME = 0x12

CELL = re.compile(r".*_ASAP7_75t_(L|SL|R)$")
VIA = re.compile(r"^VIA_")


def read_structures(path):
    defined = []
    referenced = {}
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4:
            break
        if kind in (STRNAME, SNAME):
            name = data[at + 4:at + length].rstrip(b"\0").decode()
            if kind == STRNAME:
                defined.append(name)
            else:
                referenced[name] = referenced.get(name, 0) + 1
        at += length
    return defined, referenced


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds_contents.py GDS TOP MACRO...")
    path, top, macros = sys.argv[1], sys.argv[2], sys.argv[3:]
    defined, referenced = read_structures(path)

    faults = []
    if top not in defined:
        faults.append(f"no structure {top}")
    for macro in macros:
        if macro in defined:
            faults.append(f"{macro} has a layout in the file")
        if macro not in referenced:
            faults.append(f"{macro} is never referenced")
    cells = [name for name in defined if CELL.match(name)]
    vias = [name for name in defined if VIA.match(name)]
    others = [name for name in defined if name != top and name not in cells and name not in vias]
    if others:
        faults.append("structures of no known kind: " + " ".join(sorted(others)))
    undefined = sorted(set(referenced) - set(defined) - set(macros))
    if undefined:
        faults.append("references to undefined structures: " + " ".join(undefined))

    if faults:
        for fault in faults:
            print(f"gds_contents: {path}: {fault}", file=sys.stderr)
        sys.exit(1)
    named = " and ".join(f"{macro} ({referenced[macro]} references)" for macro in macros)
    print(f"{os.path.basename(path)} holds the structure {top} with the block's wiring, the layouts of "
          f"{len(cells)} standard cells of the kit and {len(vias)} vias. The SRAMs are "
          f"references by name to {named}, which the file does not define, so it holds "
          f"no SRAM layout and no outline.")


if __name__ == "__main__":
    main()
