#!/usr/bin/env python3
"""MD5 digests of build results with their write dates masked, to compare two builds byte for byte.

    python3 scripts/layout_digest.py FILE...

Prints one line a file: the MD5 of the whole file, the MD5 with the write dates masked, and the path.
A GDS stores the time of writing in each BGNLIB and BGNSTR record, and a SPEF in its *DATE line; the
masked digest sets those bytes to zero (GDS) or drops that line (SPEF), and is the whole file's MD5
for every other file. Two builds are byte for byte the same apart from their write dates where the
masked digests agree. A GDS whose records do not parse to its end stops the script with an error.
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_masked(data):
    out = bytearray(data)
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"truncated record header at byte {pos}")
        length, kind = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"bad record length {length} at byte {pos}")
        if kind in (BGNLIB, BGNSTR):
            out[pos + 4:pos + length] = bytes(length - 4)
        pos += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(out)


def spef_masked(data):
    lines = data.split(b"\n")
    return b"\n".join(line for line in lines if not line.startswith(b"*DATE"))


def main(paths):
    if not paths:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        with open(path, "rb") as handle:
            data = handle.read()
        whole = hashlib.md5(data).hexdigest()
        try:
            if path.endswith(".gds"):
                masked = hashlib.md5(gds_masked(data)).hexdigest()
            elif path.endswith(".spef"):
                masked = hashlib.md5(spef_masked(data)).hexdigest()
            else:
                masked = whole
        except ValueError as error:
            print(f"FAIL layout_digest: {path}: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{whole}  {masked}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
