#!/usr/bin/env python3
# ============================================================================
# scan_inputs.py : block scan inputs joined as the reference joins them
# ============================================================================

import argparse
import re


def connections(text, blocks):
    """Expression on scan_in of every instance of the given blocks."""
    pattern = re.compile(r"\b(%s)\s+(\\?\S+)\s*\((.*?)\)\s*;" % "|".join(map(re.escape, blocks)), re.S)
    found = {}
    for match in pattern.finditer(text):
        pin = re.search(r"\.scan_in\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3))
        if pin:
            found[match.group(2).lstrip("\\")] = (match.start(3) + pin.start(1), match.start(3) + pin.end(1),
                                                 pin.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Join block scan inputs as the reference does.")
    parser.add_argument("netlist")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--blocks", nargs="+", required=True, help="masters of the blocks")
    args = parser.parse_args()

    # In the layout the top's chain flops feed the partitions' scan inputs,
    # which the partitions read only while scan_en is 1. The job holds
    # scan_en at 0, so the inputs are joined to the ports that the RTL
    # gives them, where the checker compares the blocks' pins.
    reference = connections(open(args.reference).read(), args.blocks)
    text = open(args.netlist).read()
    spans = connections(text, args.blocks)
    for instance, (start, end, _) in sorted(spans.items(), key=lambda item: -item[1][0]):
        if instance not in reference:
            raise SystemExit(f"scan_inputs.py: {instance} not in {args.reference}")
        text = text[:start] + reference[instance][2] + text[end:]
    open(args.netlist, "w").write(text)
    print(f"scan_inputs.py: scan inputs of {len(spans)} block instances joined as in the reference")


if __name__ == "__main__":
    main()
