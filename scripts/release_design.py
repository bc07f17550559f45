#!/usr/bin/env python3
# ============================================================================
# release_design.py: design file of a patched source copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "sim")

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the project's design.json")
parser.add_argument("copy", help="folder that holds the patched copies")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"release_design: {message}")


def entry(table, key, where):
    if key not in table:
        fail(f"{arguments.design} has no key {where}{key}")
    return table[key]


def moved(path, where, kind="file"):
    if not isinstance(path, str) or not path:
        fail(f"{where} holds {path!r}, not a path")
    new_path = path
    if Path(path).parts[0] in COPIED:
        new_path = str(Path(arguments.copy) / path)
    found = {"file": Path(new_path).is_file(), "folder": Path(new_path).is_dir(),
             "any": Path(new_path).exists()}[kind]
    if not found:
        fail(f"{where} names {path}, and {new_path} does not exist")
    return new_path


def moved_list(table, key, where, kind="file"):
    paths = entry(table, key, where)
    if not isinstance(paths, list):
        fail(f"{where}{key} is not a list")
    return [moved(path, f"{where}{key}", kind) for path in paths]


if not Path(arguments.design).is_file():
    fail(f"{arguments.design} does not exist")
design = json.loads(Path(arguments.design).read_text())
bench = entry(design, "bench", "")
flow = entry(design, "flow", "")

# Sources and bench
design["files"] = moved_list(design, "files", "")
design["inc"] = moved_list(design, "inc", "", "folder")
bench["files"] = moved_list(bench, "files", "bench.")
bench["inc"] = moved_list(bench, "inc", "bench.", "folder")
bench["data"] = moved_list(bench, "data", "bench.", "any")
design["model"] = moved(entry(design, "model", ""), "model")

# Files that stay in the project
moved(entry(design, "spec", ""), "spec")
moved(entry(flow, "config", "flow."), "flow.config")
moved_list(flow, "sdc", "flow.")

print(json.dumps(design, indent=2))
