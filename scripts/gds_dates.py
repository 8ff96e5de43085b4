#!/usr/bin/env python3
"""Copy a GDS stream with the dates of the library and of every structure set to zero."""

import argparse
import os
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
TWO_BYTE_INTEGER = 0x02
DATE_BYTES = 24


class StreamError(Exception):
    pass


def clear_dates(data):
    """Zero the dates in place and return the counts of records and of dated records."""
    position = 0
    records = 0
    dated = 0
    in_structure = False
    size = len(data)
    while True:
        if size - position < 4:
            raise StreamError(f"no ENDLIB record before byte {size}")
        length, kind, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            raise StreamError(f"record of length {length} at byte {position}")
        if position + length > size:
            raise StreamError(f"record at byte {position} runs past the end of the file")
        if records == 0 and kind != HEADER:
            raise StreamError("the stream does not start with a HEADER record")
        if records == 1 and kind != BGNLIB:
            raise StreamError("the HEADER record is not followed by BGNLIB")

        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES or datatype != TWO_BYTE_INTEGER:
                raise StreamError(f"date record of length {length} and type {datatype} at byte {position}")
            if kind == BGNSTR:
                if in_structure:
                    raise StreamError(f"BGNSTR inside a structure at byte {position}")
                in_structure = True
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            dated += 1
        elif kind == ENDSTR:
            if not in_structure:
                raise StreamError(f"ENDSTR outside a structure at byte {position}")
            in_structure = False

        records += 1
        position += length
        if kind == ENDLIB:
            break

    if in_structure:
        raise StreamError("ENDLIB inside a structure")
    # tape-block padding after ENDLIB is zero bytes, and is kept as it is
    if any(data[position:]):
        raise StreamError(f"{size - position} bytes after ENDLIB that are not padding")
    return records, dated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="GDS file to read")
    parser.add_argument("target", help="GDS file to write")
    arguments = parser.parse_args()

    with open(arguments.source, "rb") as stream:
        data = bytearray(stream.read())
    try:
        records, dated = clear_dates(data)
    except StreamError as error:
        print(f"FAIL {arguments.source} is not a well-formed GDS stream: {error}", file=sys.stderr)
        return 1

    partial = arguments.target + ".part"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, arguments.target)
    print(f"{arguments.target}: {dated} dates cleared in {records} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
