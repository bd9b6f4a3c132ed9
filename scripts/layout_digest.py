#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose payload is the time of writing
BGNLIB = 0x0102
BGNSTR = 0x0502


class DigestError(Exception):
    pass


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise DigestError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise DigestError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    return digest.hexdigest()


def file_digest(path):
    if not path.is_file():
        raise DigestError(f"{path}: missing")
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_list(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            raise DigestError(f"{path}:{number}: cannot read '{line}'")
        entries.append((fields[0], fields[1]))
    if not entries:
        raise DigestError(f"{path}: no digests")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder that the listed layouts are relative to")
    parser.add_argument("--list", required=True, help="file of digests and layout paths")
    parser.add_argument("--write", nargs="+", metavar="LAYOUT", help="write the list from these layouts")
    args = parser.parse_args()
    root = Path(args.root)
    try:
        if args.write:
            lines = ["# layout digests; GDS times of writing are taken as zero",
                     "# written by scripts/layout_digest.py --write"]
            for name in args.write:
                lines.append(f"{file_digest(root / name)}  {name}")
            Path(args.list).write_text("\n".join(lines) + "\n")
            print(f"layout digest: {len(args.write)} layouts written to {args.list}")
            return 0
        failures = 0
        entries = read_list(Path(args.list))
        for expected, name in entries:
            found = file_digest(root / name)
            if found != expected:
                print(f"FAIL: {name} differs from the released layout ({found[:16]}, expected {expected[:16]})")
                failures += 1
            else:
                print(f"layout digest: {name} equals the released layout")
        if failures:
            return 1
        print(f"layout digest: pass, {len(entries)} layouts")
        return 0
    except DigestError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
