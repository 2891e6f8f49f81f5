#!/usr/bin/env python3
"""Compares built files with the checksums recorded for a release."""
import argparse
import hashlib
import sys

from gds_digest import digest


def sha256(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="lines of kind (sha256 or gds), checksum and path")
    args = parser.parse_args()
    failed = 0
    checked = 0
    for number, line in enumerate(open(args.record), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in ("sha256", "gds"):
            print(f"BASE ERROR: {args.record} line {number} cannot be read")
            return 1
        kind, wanted, path = words
        try:
            found = digest(path) if kind == "gds" else sha256(path)
        except (OSError, ValueError) as error:
            print(f"DIFF  {path}: {error}")
            failed += 1
            continue
        checked += 1
        if found == wanted:
            print(f"SAME  {path}")
        else:
            print(f"DIFF  {path}: {found[:16]} against {wanted[:16]}")
            failed += 1
    print(f"BASE {'PASS' if not failed and checked else 'FAIL'}: {checked - failed} of {checked + failed} files as recorded")
    return 1 if failed or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
