#!/usr/bin/env python3
# ============================================================================
# gds_stamp.py  Fixed dates in a GDS stream's headers
# ============================================================================

# The flow's GDS merge writes the time of day into the library header and
# into every cell header, so a layout written again from the same database
# differed from the first file in those dates alone. This rewrites them, in
# place, to SOURCE_DATE_EPOCH (0 where it is unset, 1970-01-01 00:00:00 UTC),
# so that the same inputs give the same file.

import argparse
import datetime
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def stamp(path, moment):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    date = struct.pack(">6h", moment.year, moment.month, moment.day,
                       moment.hour, moment.minute, moment.second) * 2
    offset = 0
    headers = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset} does not fit the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {offset}, not 28")
            data[offset + 4:offset + 28] = date
            headers += 1
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError("no ENDLIB record")
    if headers == 0:
        raise ValueError("no library or cell header")
    with open(path, "r+b") as stream:
        stream.write(data)
    return headers


def main():
    parser = argparse.ArgumentParser(description="Set the dates of a GDS file's headers")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    seconds = int(os.environ.get("SOURCE_DATE_EPOCH", "0"))
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    status = 0
    for path in arguments.gds:
        try:
            headers = stamp(path, moment)
        except (OSError, ValueError) as error:
            print(f"gds_stamp: FAIL {path}: {error}")
            status = 1
            continue
        print(f"gds_stamp: {path}: {headers} headers dated {moment:%Y-%m-%d %H:%M:%S} UTC")
    return status


if __name__ == "__main__":
    sys.exit(main())
