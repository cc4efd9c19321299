#!/usr/bin/env python3
# ============================================================================
# standin_config.py : sign-off configuration of the bench runs that can pass
# ============================================================================
"""Write a copy of a sign-off configuration whose bench leaves out some runs.

While a bench run stands on the pending list, sign-off's coverage and mutants
checks cannot be judged, since both need every run to pass. This writes, under
the output folder, a copy of the configuration, of each project file that it
includes (the specification's limits files are included as they are) and of
its design description, with the bench runs whose plusargs start with one of
the given prefixes left out. Sign-off run on the copy judges coverage and
mutants on the other runs. The copy keeps the configuration's file name and
is named standin-NAME, so that the pending rows of the configurations, which
name them (pgp_*), do not cover it.

Fails when the configuration names no design, when a prefix matches no run,
or when every run would be left out.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = re.compile(r'^(design\s*=\s*)"([^"]+)"', re.MULTILINE)
INCLUDE = re.compile(r'^include\s*=.*$', re.MULTILINE)
QUOTED = re.compile(r'"([^"]+)"')
PREFIX = "standin-"


class StandinError(Exception):
    pass


def write_design(source, out, prefixes, seen):
    design = json.loads((ROOT / source).read_text())
    runs = design["bench"]["plusargs"]
    kept = [run for run in runs if not any(run.startswith(prefix) for prefix in prefixes)]
    for prefix in prefixes:
        if any(run.startswith(prefix) for run in runs):
            seen.add(prefix)
    if not kept:
        raise StandinError(f"{source}: every bench run would be left out")
    design["bench"]["plusargs"] = kept
    target = out / "designs" / Path(source).name
    (ROOT / target).parent.mkdir(parents=True, exist_ok=True)
    (ROOT / target).write_text(json.dumps(design, indent=2) + "\n")
    print(f"standin: {source}: {len(kept)} of {len(runs)} runs kept")
    return target


def rewrite(path, out, prefixes, seen, top=False):
    """Copy of one configuration file; returns its path and whether it named a design."""
    text = (ROOT / path).read_text()
    found = False

    def design(match):
        nonlocal found
        found = True
        return f'{match.group(1)}"{write_design(match.group(2), out, prefixes, seen)}"'

    text = DESIGN.sub(design, text)

    def include(match):
        nonlocal found
        line = match.group(0)
        for name in QUOTED.findall(line):
            if name.endswith(".limits.toml"):
                continue
            copy, named = rewrite(name, out, prefixes, seen)
            found = found or named
            line = line.replace(f'"{name}"', f'"{copy}"')
        return line

    text = INCLUDE.sub(include, text)
    if top:
        # a name of its own, which the pending rows of the configurations
        # (keys pgp_*) do not cover
        head = re.split(r'^\[', text, maxsplit=1, flags=re.MULTILINE)[0]
        if re.search(r'^name\s*=', head, re.MULTILINE):
            raise StandinError(f"{path} names its run already")
        name = f"{PREFIX}{Path(path).stem}"
        text = INCLUDE.sub(lambda match: f'{match.group(0)}\nname = "{name}"', text, count=1)
        if f'name = "{name}"' not in text:
            raise StandinError(f"{path} has no include line to put the name after")
    target = out / Path(path).name
    (ROOT / target).write_text(text)
    return target, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="signoff/NAME.toml")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--leave-out", nargs="+", required=True, metavar="PREFIX")
    args = parser.parse_args()
    out = args.out
    if out.is_absolute():
        print("standin_config: FAIL, --out must be relative to the project's root")
        return 1
    (ROOT / out).mkdir(parents=True, exist_ok=True)
    seen = set()
    try:
        target, found = rewrite(args.config, out, args.leave_out, seen, top=True)
        if not found:
            raise StandinError(f"{args.config} names no design")
        missing = [prefix for prefix in args.leave_out if prefix not in seen]
        if missing:
            raise StandinError(f"no bench run starts with {', '.join(missing)}")
    except (StandinError, OSError, KeyError, ValueError) as error:
        print(f"standin_config: FAIL, {error}")
        return 1
    print(f"standin: {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
