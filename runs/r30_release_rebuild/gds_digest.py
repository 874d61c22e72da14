#!/usr/bin/env python3
"""MD5 of a GDS file with the dates of the library (BGNLIB) and of each
cell (BGNSTR) set to zero, and its record count. Used for run r30 to
compare GDS files that the writer stamps with the time of writing.
Usage: gds_digest.py FILE.gds [...]"""
import hashlib
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def digest(path):
    data = open(path, 'rb').read()
    out = bytearray()
    pos = records = 0
    ended = False
    while pos < len(data):
        length = int.from_bytes(data[pos:pos + 2], 'big')
        if length < 4 or pos + length > len(data):
            break
        record = bytearray(data[pos:pos + length])
        if record[2] in (BGNLIB, BGNSTR):
            record[4:] = bytes(length - 4)
        out += record
        pos += length
        records += 1
        if record[2] == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f'gds_digest: {path}: no ENDLIB record after {records} records')
    return hashlib.md5(out).hexdigest(), records


for path in sys.argv[1:]:
    print(path, *digest(path))
