#!/usr/bin/env python3
"""Digests of a layout's final files, for comparing two builds of the same layout.

For each file it prints the byte count and the SHA-256 of its bytes. A GDS file
also gets the SHA-256 of its record stream with the modification and access
dates of BGNLIB and BGNSTR set to zero, since a stream-out writes the time of
the run there and nothing else of it. The record stream is read in full: a
record shorter than its header, a length past the end of the file, a missing
ENDLIB or anything but zero padding after it makes the run fail.

Usage: gds_digest.py [--label NAME] FILE...   (exit 0, or 2 if a file cannot be read)
"""
import argparse
import hashlib
import pathlib
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24  # two dates of six 2-byte integers


class Unreadable(Exception):
    pass


def gds_digest(data):
    """SHA-256 of the record stream with the dates of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while True:
        if offset + 4 > len(data):
            raise Unreadable(f"no ENDLIB: the stream ends at byte {offset} after {records} records")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or length % 2:
            raise Unreadable(f"record {records} at byte {offset} has length {length}")
        if offset + length > len(data):
            raise Unreadable(f"record {records} at byte {offset} runs past the end of the file")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise Unreadable(f"record {records} at byte {offset}: a BGNLIB or BGNSTR of {length} bytes")
            record[4:] = bytes(DATE_BYTES)
        digest.update(record)
        offset += length
        records += 1
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise Unreadable(f"data other than zero padding after ENDLIB at byte {offset}")
    return digest.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", default="", help="a name printed in the first column")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    status = 0
    for path in args.files:
        try:
            data = path.read_bytes()
        except OSError as error:
            print(f"gds_digest: FAIL: cannot read {path}: {error.strerror}", file=sys.stderr)
            status = 2
            continue
        if not data:
            print(f"gds_digest: FAIL: {path} is empty", file=sys.stderr)
            status = 2
            continue
        line = [args.label, str(path), str(len(data)), hashlib.sha256(data).hexdigest()]
        if path.suffix == ".gds":
            try:
                dateless, records = gds_digest(data)
            except Unreadable as error:
                print(f"gds_digest: FAIL: {path}: {error}", file=sys.stderr)
                status = 2
                continue
            line += [dateless, f"{records} records"]
        print("\t".join(item for item in line if item))
    return status


if __name__ == "__main__":
    sys.exit(main())
