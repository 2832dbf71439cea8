#!/usr/bin/env python3
"""Set every date of a GDS file to zero, in place.

The stream writer stamps the library and each structure with the time of
writing, so two streams of the same DEF differ in these bytes alone, and a
record that names the file by its hash no longer matches after a rebuild.
Zero dates are what the writer itself puts there when told to leave time
out. Usage: gds_fixed_dates.py FILE.gds
"""
import mmap
import struct
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def main(path):
    with open(path, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
        size = len(data)
        offset = dates = 0
        while offset < size:
            if offset + 4 > size:
                sys.exit(f"{path}: record header cut off at byte {offset}")
            length, kind = struct.unpack_from(">HH", data, offset)
            if length == 0 and kind == 0:
                break                       # padding after ENDLIB
            if length < 4 or offset + length > size:
                sys.exit(f"{path}: record of {length} bytes at byte {offset} runs past the end")
            if kind >> 8 in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit(f"{path}: date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + 28] = bytes(24)
                dates += 1
            if kind >> 8 == 0x04:           # ENDLIB
                break
            offset += length
        else:
            sys.exit(f"{path}: no ENDLIB record")
        if dates == 0:
            sys.exit(f"{path}: no BGNLIB or BGNSTR record")
    print(f"{path}: {dates} date records set to zero")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
