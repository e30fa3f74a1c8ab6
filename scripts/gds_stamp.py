#!/usr/bin/env python3
"""Sets the dates in a GDSII file to one fixed value, in place.

A GDS stream holds the time at which it was written in its BGNLIB record and in every BGNSTR record. With
those dates fixed, a layout rebuilt from unchanged inputs gives the same bytes, and the sign-off runs that
name the GDS by its hash stay valid. Only the date fields change; every other byte is kept.

    python3 scripts/gds_stamp.py FILE.gds

Stops with an error, and leaves the file as it was, if a record runs past the end of the file, the stream
does not start with a HEADER record or has no BGNLIB record, or a date record has not twelve 2-byte fields.
"""

import mmap
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def stamp(path):
    with open(path, "r+b") as handle:
        data = mmap.mmap(handle.fileno(), 0)
        try:
            size = len(data)
            dates = []
            position = 0
            first = True
            ended = False
            while position + 4 <= size:
                length, kind = struct.unpack_from(">HH", data, position)
                if length == 0 and ended:
                    break  # zero padding after ENDLIB
                if length < 4 or position + length > size:
                    raise SystemExit("gds_stamp: %s: bad record of %d bytes at offset %d" % (path, length, position))
                if first and kind != HEADER:
                    raise SystemExit("gds_stamp: %s: does not start with a HEADER record" % path)
                first = False
                if kind in (BGNLIB, BGNSTR):
                    if length != 28:
                        raise SystemExit("gds_stamp: %s: date record of %d bytes at offset %d" % (path, length, position))
                    dates.append(position + 4)
                if kind == ENDLIB:
                    ended = True
                position += length
            if not ended:
                raise SystemExit("gds_stamp: %s: no ENDLIB record" % path)
            if not dates or struct.unpack_from(">HH", data, dates[0] - 4)[1] != BGNLIB:
                raise SystemExit("gds_stamp: %s: no BGNLIB record" % path)
            for offset in dates:
                data[offset:offset + 24] = FIXED_DATE
            data.flush()
        finally:
            data.close()
    print("gds_stamp: %s: %d dates set" % (path, len(dates)))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: gds_stamp.py FILE.gds")
    stamp(sys.argv[1])
