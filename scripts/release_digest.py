#!/usr/bin/env python3
"""Digests of released layout results, and their comparison with a record.

A DEF or LEF is digested with its comment lines ('#' first) left out, and a
GDS with the dates of its library and structure headers (BGNLIB, BGNSTR)
set to zero, so that a rebuild of the same layout gives the same digest on
another day.

    release_digest.py digest FILE...          prints 'DIGEST  KIND  FILE'
    release_digest.py check --record R        compares every file that the
                                              record names, fails on a
                                              difference or a missing file
    release_digest.py record --out R FILE...  writes a record
"""

import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def kind_of(path):
    for suffix in (".def", ".lef", ".gds"):
        if path.endswith(suffix):
            return suffix[1:]
    raise ValueError(f"{path}: not a DEF, LEF or GDS")


def text_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if line.lstrip().startswith(b"#"):
                continue
            sha.update(line)
    return sha.hexdigest()


def gds_digest(path):
    """Hashes every record, with the 12 date words of BGNLIB and BGNSTR zeroed."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            chunk = chunk[:4] + bytes(24)
            dated += 1
        sha.update(chunk)
        records += 1
        offset += length
        if record == 0x04:  # ENDLIB
            break
    if records == 0 or dated == 0:
        raise ValueError(f"{path}: no GDS library found")
    return sha.hexdigest()


def digest(path):
    kind = kind_of(path)
    if kind == "gds":
        return gds_digest(path)
    return text_digest(path)


def read_record(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or len(fields[0]) != 64:
                raise ValueError(f"{path}:{number}: expected 'DIGEST KIND FILE', read {line!r}")
            entries.append(tuple(fields))
    if not entries:
        raise ValueError(f"{path}: records no digest")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("digest")
    one.add_argument("files", nargs="+")
    check = sub.add_parser("check")
    check.add_argument("--record", required=True)
    check.add_argument("--root", default=".", help="folder that the record's paths count from")
    record = sub.add_parser("record")
    record.add_argument("--out", required=True)
    record.add_argument("--root", default=".")
    record.add_argument("--note", default="")
    record.add_argument("files", nargs="+")
    args = parser.parse_args()

    if args.command == "digest":
        for path in args.files:
            print(f"{digest(path)}  {kind_of(path)}  {path}")
        return 0

    if args.command == "record":
        lines = ["# Digests of released layout results: DEF and LEF without comment lines,",
                 "# GDS with header dates zeroed (scripts/release_digest.py)."]
        if args.note:
            lines.append(f"# {args.note}")
        for path in args.files:
            lines.append(f"{digest(os.path.join(args.root, path))}  {kind_of(path)}  {path}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    failures = 0
    entries = read_record(args.record)
    for recorded, kind, path in entries:
        full = os.path.join(args.root, path)
        if not os.path.isfile(full):
            print(f"FAIL {kind} {path}: missing")
            failures += 1
            continue
        try:
            found = digest(full)
        except ValueError as error:
            print(f"FAIL {kind} {path}: {error}")
            failures += 1
            continue
        if found == recorded:
            print(f"PASS {kind} {path}: {found[:16]} equals the record")
        else:
            print(f"FAIL {kind} {path}: {found[:16]} differs from the record {recorded[:16]}")
            failures += 1
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"released_digests: {verdict} {len(entries) - failures} of {len(entries)} equal")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"released_digests: FAIL {error}", file=sys.stderr)
        sys.exit(1)
