"""Compare two GDS files record by record, with the dates of the library and structure headers left out.

Usage: python3 scripts/gds_compare.py A.gds B.gds

A GDS header (BGNLIB) and every structure (BGNSTR) carry two dates, of last change and of last access, that
the writer takes from the clock. Everything else must be equal byte for byte. Prints PASS with the record
count, or FAIL with the first record that differs, and exits 1 then.
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME", 0x08: "BOUNDARY",
         0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x10: "XY", 0x11: "ENDEL"}


def records(path):
    """Yield (offset, type, payload) of each record, the header dates blanked."""
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        kind = data[offset + 2]
        payload = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if len(payload) != 24:
                raise ValueError(f"{path}: {NAMES[kind]} of {len(payload)} bytes at byte {offset}")
            payload = bytes(24)
        yield offset, kind, data[offset + 3], payload
        offset += length
        if kind == 0x04:  # ENDLIB; anything after it is padding
            break


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1:3]
    count = 0
    try:
        left, right = records(first), records(second)
        while True:
            a, b = next(left, None), next(right, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                longer = first if b is None else second
                print(f"FAIL {longer} has more records after record {count}")
                return 1
            if a[1:] != b[1:]:
                name = NAMES.get(a[1], f"0x{a[1]:02x}")
                print(f"FAIL record {count} ({name}) differs: byte {a[0]} of {first}, byte {b[0]} of {second}")
                return 1
            count += 1
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if count == 0:
        print("FAIL no records read")
        return 1
    print(f"PASS {count} records equal, header dates left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
