#!/usr/bin/env python3
"""Digests of a release's routed layouts: write them, or compare a build with them."""
import argparse
import hashlib
import os
import struct
import sys

# Routed DEF and GDS of both levels, under the build folder
LAYOUTS = [
    "mpm_lane/results/asap7/mpm_lane/base/6_final.def",
    "mpm_lane/results/asap7/mpm_lane/base/6_final.gds",
    "mpm/results/asap7/mpm/base/6_final.def",
    "mpm/results/asap7/mpm/base/6_final.gds",
]

# GDS records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    # The stream's dates change with every write, so they are read as zero.
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("record")
    parser.add_argument("build")
    args = parser.parse_args()

    if args.action == "write":
        lines = ["# Digests of the release's routed layouts, written by make release-record",
                 "# (scripts/release_digest.py). GDS digests read the stream's dates as zero."]
        for layout in LAYOUTS:
            lines.append(f"{file_digest(os.path.join(args.build, layout))}  {layout}")
        with open(args.record, "w") as record:
            record.write("\n".join(lines) + "\n")
        print("\n".join(lines[2:]))
        return 0

    expected = {}
    with open(args.record) as record:
        for line in record:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 32:
                print(f"release check: unparsed line in {args.record}: {line.rstrip()}")
                return 2
            expected[fields[1]] = fields[0]
    if sorted(expected) != sorted(LAYOUTS):
        print(f"release check: {args.record} does not list the four routed layouts")
        return 2

    differ = 0
    for layout in LAYOUTS:
        path = os.path.join(args.build, layout)
        if not os.path.exists(path):
            print(f"release check: {path} is missing")
            return 2
        found = file_digest(path)
        verdict = "same" if found == expected[layout] else "DIFFERS"
        if found != expected[layout]:
            differ += 1
        print(f"{verdict:8s} {found}  {layout}")
    if differ:
        print(f"RELEASE CHECK FAILED: {differ} of {len(LAYOUTS)} layouts differ from the release")
        return 1
    print("RELEASE CHECK PASSED: the rebuild equals the release")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"release check: {error}")
        sys.exit(2)
