#!/usr/bin/env python3
"""Writes the stamp of a flow stage, the checksums of what it reads, and rewrites it only when they change."""

import argparse
import hashlib
import os
import sys
from pathlib import Path


def checksum(path):
    """SHA-256 of a file; a SPEF's *DATE line in its header is left out, since a stage that runs
    again writes the same parasitics under a new date"""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        first = True
        for block in iter(lambda: stream.read(1 << 20), b""):
            if first and str(path).endswith(".spef"):
                head, _, rest = block.partition(b"\n*DATE ")
                if rest:
                    block = head + b"\n" + rest.partition(b"\n")[2]
            first = False
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="+", help="files that the stage reads")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the stage reads from the command line")
    parser.add_argument("--adopt", action="store_true",
                        help="a new stamp takes the oldest date, so that results already built are kept")
    args = parser.parse_args()

    entries = {}
    for setting in args.setting:
        name, _, value = setting.partition("=")
        entries[name] = " ".join(value.split())
    for file in args.files:
        try:
            entries[file] = checksum(file)
        except OSError as error:
            sys.exit(f"stamp {args.stamp.name}: cannot read {file}: {error.strerror}")
    text = "".join(f"{name} {value}\n" for name, value in entries.items())

    old = {}
    if args.stamp.exists():
        for line in args.stamp.read_text().splitlines():
            name, _, value = line.partition(" ")
            old[name] = value
        if old == entries:
            return

    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    partial = args.stamp.with_name(args.stamp.name + ".new")
    partial.write_text(text)
    os.replace(partial, args.stamp)

    # a build from before the stamps is judged once by dates, as make did, unless it is adopted whole
    if not old:
        if args.adopt:
            os.utime(args.stamp, (0, 0))
            print(f"stamp {args.stamp.name}: new, results already built are kept")
        else:
            newest = max(os.stat(file).st_mtime_ns for file in args.files)
            os.utime(args.stamp, ns=(newest, newest))
            print(f"stamp {args.stamp.name}: new, dated by its newest input")
        return
    changed = [name for name in entries if old.get(name) != entries[name]]
    changed += [name for name in old if name not in entries]
    print(f"stamp {args.stamp.name}: changed {' '.join(changed)}")


if __name__ == "__main__":
    main()
