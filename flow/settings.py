# ============================================================================
# settings.py : layout settings and kit views for the flow scripts
# ============================================================================

import os
import re
import subprocess
import tempfile
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
ROOT = FLOW_DIR.parent

# tclsh evaluates the settings exactly as the stage scripts do
DUMP_SCRIPT = r"""
foreach file $argv { source $file }
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || $name in {argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform auto_path auto_index errorInfo errorCode}} {
    continue
  }
  puts -nonewline "[string length $name] $name [string length [set ::$name]] [set ::$name]"
}
"""


def split_list(text):
    """Split a Tcl list into its elements (braces, quotes and backslashes)."""
    items = []
    i = 0
    n = len(text)
    while True:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            return items
        if text[i] == "{":
            depth = 1
            start = i + 1
            i += 1
            while i < n and depth:
                if text[i] == "\\":
                    i += 2
                    continue
                if text[i] == "{":
                    depth += 1
                elif text[i] == "}":
                    depth -= 1
                i += 1
            items.append(text[start:i - 1])
        elif text[i] == '"':
            start = i + 1
            i += 1
            while i < n and text[i] != '"':
                i += 2 if text[i] == "\\" else 1
            items.append(text[start:i])
            i += 1
        else:
            start = i
            while i < n and not text[i].isspace():
                i += 2 if text[i] == "\\" else 1
            items.append(text[start:i].replace("\\", ""))


def split_pairs(text):
    items = split_list(text)
    return list(zip(items[0::2], items[1::2]))


def numbers(text):
    return [float(item) for item in split_list(text)]


def read(level, extra_files=()):
    """Return the kit and level settings as a dict of Tcl strings."""
    files = [FLOW_DIR / "asap7.tcl", FLOW_DIR / f"{level}.tcl", *extra_files]
    env = dict(os.environ)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP_SCRIPT)
        script.flush()
        result = subprocess.run(["tclsh", script.name, *map(str, files)],
                                capture_output=True, text=True, env=env, check=True)
    out = result.stdout
    values = {}
    pos = 0
    while pos < len(out):
        size, rest = out[pos:].split(" ", 1)
        name = rest[:int(size)]
        pos += len(size) + 1 + int(size) + 1
        size = out[pos:].split(" ", 1)[0]
        pos += len(size) + 1
        values[name] = out[pos:pos + int(size)]
        pos += int(size)
    return values


def lef_sizes(paths):
    """Width and height of every macro in the given LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def lef_directions(paths):
    """Direction of every signal pin of every macro in the given LEF files."""
    pins = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|$)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


def read_netlist(path):
    """Modules of a structural netlist: ports in order and instances (master, name)."""
    modules = {}
    current = None
    port_decl = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+);")
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            name = stripped.split()[1].split("(")[0]
            current = {"ports": [], "instances": []}
            modules[name] = current
            continue
        if current is None or not stripped or stripped.startswith(("/", "*", ".")):
            continue
        match = port_decl.match(line)
        if match:
            direction = match.group(1)
            for port in match.group(5).split(","):
                port = port.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits = [f"{port}[{i}]" for i in range(low, high + step, step)]
                else:
                    bits = [port]
                current["ports"].append((port, direction, bits))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            current["instances"].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def cell_counts(modules, top, prefix=""):
    """Leaf instances of a module, flattened: list of (master, hierarchical name)."""
    leaves = []
    for master, name in modules[top]["instances"]:
        if master in modules:
            leaves += cell_counts(modules, master, f"{prefix}{name}/")
        else:
            leaves.append((master, prefix + name))
    return leaves
