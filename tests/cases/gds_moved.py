"""Bad case of scripts/gds_compare.py: a copy of a GDS with one coordinate moved by one database unit.

Usage: python3 tests/cases/gds_moved.py IN.gds OUT.gds

The first XY record past the middle of the file gets its last coordinate's lowest byte changed, so the
record structure stays intact and only the geometry differs.
"""

import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
offset = 0
moved = None
while offset < len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    if length < 4:
        sys.exit(f"gds_moved: bad record at byte {offset}")
    if data[offset + 2] == 0x10 and offset > len(data) // 2:
        moved = offset + length - 1
        data[moved] ^= 0x01
        break
    offset += length
if moved is None:
    sys.exit("gds_moved: no XY record past the middle")
open(target, "wb").write(data)
print(f"gds_moved: byte {moved} changed in {target}")
