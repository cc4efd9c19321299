#!/usr/bin/env python3
# ============================================================================
# eq_names.py : used spare flops named after their registers
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Name the used spare flops of a netlist copy after their registers.")
    parser.add_argument("netlist", type=Path, help="netlist copy, rewritten in place")
    parser.add_argument("--spares", type=Path, required=True, help="spares.json of the metal-only patch")
    args = parser.parse_args()

    text = args.netlist.read_text()
    used = json.loads(args.spares.read_text())["used"]
    renamed = 0
    for row in used:
        if row["kind"] != "dff":
            continue
        pattern = re.compile(r"(?<![\w\\])" + re.escape(row["spare"]) + r"(?= *\()")
        text, count = pattern.subn(lambda match: "\\" + row["role"] + " ", text)
        if count != 1:
            print(f"eq_names.py: {row['spare']} found {count} times in {args.netlist}")
            return 1
        renamed += 1
    args.netlist.write_text(text)
    print(f"eq_names.py: {renamed} spare flops named after their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
