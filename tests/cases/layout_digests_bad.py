#!/usr/bin/env python3
# ============================================================
# layout_digests_bad.py : altered copies of one released layout
# ============================================================

import argparse
import os
import struct

parser = argparse.ArgumentParser(description="altered copies of one released layout")
parser.add_argument("--layout", required=True, help="folder holding btbpf.def and btbpf.gds")
parser.add_argument("--output", required=True, help="folder for the altered copies")
arguments = parser.parse_args()


def copy_layout(name, gds, definition):
    folder = os.path.join(arguments.output, name, "final")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "btbpf.gds"), "wb") as stream:
        stream.write(gds)
    with open(os.path.join(folder, "btbpf.def"), "wb") as stream:
        stream.write(definition)


with open(os.path.join(arguments.layout, "btbpf.gds"), "rb") as stream:
    gds = bytearray(stream.read())
with open(os.path.join(arguments.layout, "btbpf.def"), "rb") as stream:
    definition = stream.read()

# Records by offset
records = []
position = 0
while position < len(gds):
    length, record = struct.unpack_from(">HB", gds, position)
    records.append((position, length, record))
    position += length
    if record == 0x04:
        break

# Time stamps moved by a year: the stream differs, the layout does not
restamped = bytearray(gds)
for position, length, record in records:
    if record in (0x01, 0x05):
        for stamp in range(2):
            year = position + 4 + 12 * stamp
            struct.pack_into(">H", restamped, year, struct.unpack_from(">H", restamped, year)[0] + 1)
copy_layout("restamped", restamped, definition)

# One coordinate of the last XY record moved by one database unit
moved = bytearray(gds)
last_xy = max(position for position, length, record in records if record == 0x10)
length = struct.unpack_from(">H", moved, last_xy)[0]
x = last_xy + length - 8
struct.pack_into(">i", moved, x, struct.unpack_from(">i", moved, x)[0] + 1)
copy_layout("shape_moved", moved, definition)

# One byte of the DEF changed
changed = bytearray(definition)
changed[changed.rindex(b"END DESIGN") - 2] ^= 0x01
copy_layout("def_changed", gds, bytes(changed))
