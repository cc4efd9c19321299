#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py : netlist copy for the equivalence job
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"(\bSDF[HL]x\w+\s+(?:\\\S+|\S+)\s*\()(.*?)(\)\s*;)", re.S)


def drop_output(text, port):
    """Remove an output from the port list and keep it as a wire."""
    name = re.escape(port)
    text, listed = re.subn(rf"(\bmodule\s+\S+\s*\([^;]*?)\s*\b{name}\b\s*,", r"\1", text, count=1)
    if not listed:
        text, listed = re.subn(rf",\s*\b{name}\b(\s*\))", r"\1", text, count=1)
    text, declared = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){name}\s*;",
                             rf"wire\1{port};", text, count=1)
    if not (listed and declared):
        sys.exit(f"prepare_netlist.py: no output {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], metavar="PORT",
                        help="an output that the reference lacks")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.drop:
        text = drop_output(text, port)

    # Scan inputs stay open until the chains are stitched. The job holds
    # scan_en at 0, where a scan input is never read, so an open one is tied
    # low to give the checker a source.
    tied = 0

    def tie(match):
        nonlocal tied
        if re.search(r"\.SI\s*\(\s*\S", match.group(2)):
            return match.group(0)
        tied += 1
        pins = re.sub(r"\.SI\s*\(\s*\)\s*,?", "", match.group(2))
        return f"{match.group(1)}.SI(1'b0), {pins}{match.group(3)}"

    text = SCAN_FLOP.sub(tie, text)
    open(args.output, "w").write(text)
    print(f"prepare_netlist.py: {', '.join(args.drop) or 'no port'} dropped, "
          f"{tied} open scan inputs tied low")


if __name__ == "__main__":
    main()
