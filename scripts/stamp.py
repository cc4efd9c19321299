#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a build stage's inputs
# ============================================================================

import argparse
import hashlib
import os
import shlex
import sys


def listed_files(list_path):
    """Paths named by a file list, relative to the current folder."""
    names = []
    with open(list_path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            for word in shlex.split(line):
                if word.startswith("+incdir+"):
                    continue
                if word.startswith("-"):
                    continue
                names.append(word)
    return names


def digest(path):
    if not os.path.isfile(path):
        return "missing"
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the hash of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*",
                        help="files, or @LIST for every file that a list names")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the stage depends on")
    args = parser.parse_args()

    lines = []
    for item in args.inputs:
        if item.startswith("@"):
            lines.append(f"{digest(item[1:])}  {item[1:]}")
            if os.path.isfile(item[1:]):
                lines += [f"{digest(name)}  {name}" for name in listed_files(item[1:])]
        else:
            lines.append(f"{digest(item)}  {item}")
    lines += [f"setting  {value}" for value in args.set]
    text = "\n".join(lines) + "\n"

    # Leave the file and its date alone when nothing changed, so make skips the stage
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if text == old:
        return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    print(f"stamp: {args.stamp} {'written' if old is None else 'changed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
