#!/usr/bin/env python3
# ============================================================================
# chains.py : top chain record behind patched partitions
# ============================================================================

import argparse
import copy
import json
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "layout"))
import placement  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Renew the partition segments of a top chain record.")
    parser.add_argument("chains", help="chain record of the top")
    parser.add_argument("--partition-chains", nargs="+", required=True, metavar="INSTANCE=JSON",
                        help="chain records of patched partitions")
    parser.add_argument("--partition-chains-before", nargs="+", required=True, metavar="INSTANCE=JSON",
                        help="their records before the patch")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    record = json.loads(Path(args.chains).read_text())

    # the segment rule of the patch search, without a search
    plan = SimpleNamespace(args=args, new_chains=copy.deepcopy(record))
    placement.Plan.renew_partitions(plan)

    moved = 0
    flipped = 0
    for before, after in zip(record["chains"], plan.new_chains["chains"]):
        moved += sum(1 for old, new in zip(before["flops"], after["flops"]) if old != new)
        moved += abs(len(before["flops"]) - len(after["flops"]))
        flipped += before["inverting"] != after["inverting"]
    args.out.write_text(json.dumps(plan.new_chains, indent=1) + "\n")
    print(f"chains: {len(record['chains'])} chains, {moved} links changed, "
          f"{flipped} chains change polarity, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
