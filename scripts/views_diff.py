#!/usr/bin/env python3
# ============================================================================
# views_diff.py: timing models, abstract and SDC of two view sets
# ============================================================================

import argparse
import difflib
import re
import sys
from pathlib import Path

CORNERS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
MODES = ["func", "shift"]
TOKEN = re.compile(r'[ \t\r]*(?:(\\\n)|(\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def fail(message):
    sys.exit(f"views_diff: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.lists = {}
        self.groups = []


def lib_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fail(f"{path}, line {line}: unreadable text '{text[position:position + 20]}'")
        if match.group(2):
            tokens.append(("\n", line))
        elif match.group(3):
            tokens.append((match.group(3)[1:-1], line))
        elif match.group(4) or match.group(5):
            tokens.append((match.group(4) or match.group(5), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def lib_parse(path):
    tokens = [token for token in lib_tokens(read_text(path), path)]
    index = 0

    def peek():
        while index < len(tokens) and tokens[index][0] == "\n":
            skip()
        return tokens[index] if index < len(tokens) else (None, tokens[-1][1])

    def skip():
        nonlocal index
        index += 1

    def expect(word):
        token, line = peek()
        if token != word:
            fail(f"{path}, line {line}: '{word}' expected, '{token}' found")
        skip()

    def body(group):
        nonlocal index
        while True:
            name, line = peek()
            if name is None:
                fail(f"{path}: group {group.kind} does not end")
            if name == "}":
                skip()
                return
            skip()
            following, line = peek()
            if following == ":":
                skip()
                value, line = peek()
                skip()
                # A simple attribute ends at its semicolon or, as the area line
                # of the tool's models does, at the end of its line.
                if index < len(tokens) and tokens[index][0] in (";", "\n"):
                    index += 1
                group.attrs[name] = value
            elif following == "(":
                skip()
                args = []
                while peek()[0] != ")":
                    word, line = peek()
                    if word is None:
                        fail(f"{path}, line {line}: {name}( does not close")
                    if word != ",":
                        args.append(word)
                    skip()
                skip()
                if peek()[0] == "{":
                    skip()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[0] == ";":
                        skip()
                    group.lists[name] = args
            else:
                fail(f"{path}, line {line}: unreadable statement '{name} {following}'")

    library_word, line = peek()
    if library_word != "library":
        fail(f"{path}, line {line}: no library group")
    skip()
    expect("(")
    name, line = peek()
    skip()
    expect(")")
    expect("{")
    library = Group("library", [name])
    body(library)
    if peek()[0] is not None:
        fail(f"{path}, line {peek()[1]}: text after the library group")
    return library


def unit_scale(library, path):
    time = library.attrs.get("time_unit", "")
    cap = library.lists.get("capacitive_load_unit", [])
    time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time)
    cap_scale = {"ff": 1.0, "pf": 1000.0}.get(cap[1].lower() if len(cap) == 2 else "")
    if time_scale is None or cap_scale is None:
        fail(f"{path}: unknown units (time_unit '{time}', capacitive_load_unit {cap})")
    return time_scale, cap_scale * float(cap[0])


def numbers(words, path, what):
    values = []
    for word in words:
        for item in word.replace("\\", " ").split(","):
            if item.strip():
                try:
                    values.append(float(item))
                except ValueError:
                    fail(f"{path}: {what}: '{item.strip()}' is no number")
    return values


def lib_model(path):
    """Returns {pin: {'cap': fF, 'attrs': {...}, 'arcs': {key: {table: (index, values)}}}}."""
    library = lib_parse(path)
    time_scale, cap_scale = unit_scale(library, path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cell groups, one expected")
    cell = cells[0]
    pins = {}
    stack = list(cell.groups)
    while stack:
        group = stack.pop()
        if group.kind == "bus":
            stack.extend(group.groups)
            continue
        if group.kind != "pin":
            continue
        name = group.args[0]
        if name in pins:
            fail(f"{path}: pin {name} appears twice")
        cap = group.attrs.get("capacitance")
        entry = {
            "cap": numbers([cap], path, f"{name} capacitance")[0] * cap_scale if cap is not None else None,
            "attrs": {key: value for key, value in group.attrs.items() if key != "capacitance"},
            "arcs": {},
        }
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            key = " ".join(timing.attrs.get(word, "-") for word in ("related_pin", "timing_type", "timing_sense", "when"))
            while key in entry["arcs"]:
                key += " +"
            tables = {}
            for table in timing.groups:
                if "values" not in table.lists:
                    fail(f"{path}: pin {name}, arc {key}: table {table.kind} has no values")
                index = tuple(tuple(numbers(table.lists[word], path, f"{name} {table.kind} {word}"))
                              for word in ("index_1", "index_2") if word in table.lists)
                values = [value * time_scale for value in numbers(table.lists["values"], path, f"{name} {table.kind}")]
                tables[table.kind] = (index, values)
            entry["arcs"][key] = tables
        pins[name] = entry
    if not pins:
        fail(f"{path}: no pins")
    area = cell.attrs.get("area")
    return pins, float(area) if area is not None else None


def lib_compare(name, base_path, revision_path, time_limit, cap_limit):
    base, base_area = lib_model(base_path)
    revision, revision_area = lib_model(revision_path)
    arcs = sum(len(pin["arcs"]) for pin in base.values())
    print(f"Liberty {name}: {len(base)} pins and {arcs} arcs in the base, "
          f"{len(revision)} pins and {sum(len(pin['arcs']) for pin in revision.values())} arcs in the revision")
    if base_area != revision_area:
        print(f"  area {base_area} um2 in the base, {revision_area} um2 in the revision")

    rows = []
    structure = []
    for pin in sorted(set(base) | set(revision)):
        if pin not in revision:
            structure.append(f"pin {pin} only in the base")
            continue
        if pin not in base:
            structure.append(f"pin {pin} only in the revision")
            continue
        old, new = base[pin], revision[pin]
        for key in sorted(set(old["attrs"]) | set(new["attrs"])):
            if old["attrs"].get(key) != new["attrs"].get(key):
                structure.append(f"pin {pin}: {key} {old['attrs'].get(key)} -> {new['attrs'].get(key)}")
        cap = 0.0
        if (old["cap"] is None) != (new["cap"] is None):
            structure.append(f"pin {pin}: capacitance {old['cap']} -> {new['cap']}")
        elif old["cap"] is not None:
            cap = abs(new["cap"] - old["cap"])
        time, where = 0.0, ""
        for key in sorted(set(old["arcs"]) | set(new["arcs"])):
            if key not in new["arcs"]:
                structure.append(f"pin {pin}: arc {key} only in the base")
                continue
            if key not in old["arcs"]:
                structure.append(f"pin {pin}: arc {key} only in the revision")
                continue
            for table in sorted(set(old["arcs"][key]) | set(new["arcs"][key])):
                if table not in new["arcs"][key] or table not in old["arcs"][key]:
                    side = "base" if table in old["arcs"][key] else "revision"
                    structure.append(f"pin {pin}: arc {key}: {table} only in the {side}")
                    continue
                old_index, old_values = old["arcs"][key][table]
                new_index, new_values = new["arcs"][key][table]
                if old_index != new_index or len(old_values) != len(new_values):
                    structure.append(f"pin {pin}: arc {key}: {table} has other indices")
                    continue
                for first, second in zip(old_values, new_values):
                    if abs(second - first) > time:
                        time = abs(second - first)
                        where = f"{key.replace(' -', '').replace(' +', '')} {table}, {first:.2f} -> {second:.2f}"
        rows.append((pin, time, cap, where))

    worst_time = max(rows, key=lambda row: row[1])
    worst_cap = max(rows, key=lambda row: row[2])
    changed = [row for row in rows if row[1] > 0 or row[2] > 0]
    print(f"  {len(rows)} pins in both, {len(changed)} with any difference")
    if changed:
        print(f"  largest: {worst_time[1]:.3f} ps at {worst_time[0]}, {worst_cap[2]:.4f} fF at {worst_cap[0]}")
    over = [row for row in rows if row[1] > time_limit or row[2] > cap_limit]
    print(f"  {len(over)} pins over {time_limit} ps or {cap_limit} fF")
    if over:
        print(f"    {'pin':<20} {'ps':>8} {'fF':>8}  largest change")
        for pin, time, cap, where in sorted(over, key=lambda row: (-row[1], -row[2])):
            print(f"    {pin:<20} {time:8.3f} {cap:8.4f}  {where}")
    for line in structure:
        print(f"  {line}")
    return rows, structure


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def lef_model(path):
    macro = {"pins": {}, "obs": {}, "header": {}}
    section = None
    layer = None
    pin = None
    for number, raw in enumerate(read_text(path).split("\n"), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        word = words[0]
        if word == "MACRO":
            macro["name"] = words[1]
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "LIBRARY"):
            continue
        elif word in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and section is None:
            macro["header"][word] = " ".join(words[1:])
        elif word == "PIN":
            pin = {"attrs": {}, "shapes": set()}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif word == "OBS":
            section = "obs"
        elif word == "PORT":
            continue
        elif word in ("DIRECTION", "USE", "SHAPE") and section == "pin":
            pin["attrs"][word] = words[1]
        elif word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON") and layer and section:
            shape = (layer, word, tuple(round(float(value), 4) for value in words[1:]))
            if section == "pin":
                pin["shapes"].add(shape)
            else:
                macro["obs"].setdefault(layer, set()).add(shape)
        elif word == "END":
            if len(words) == 1:
                if section == "obs":
                    section = None
                layer = None
            elif section == "pin" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                section = None
                layer = None
        else:
            fail(f"{path}, line {number}: unreadable statement '{raw.strip()}'")
    if "name" not in macro or not macro["pins"]:
        fail(f"{path}: no macro with pins")
    return macro


def lef_compare(base_path, revision_path):
    base = lef_model(base_path)
    revision = lef_model(revision_path)
    differences = []
    for key in sorted(set(base["header"]) | set(revision["header"])):
        if base["header"].get(key) != revision["header"].get(key):
            differences.append(f"{key} {base['header'].get(key)} -> {revision['header'].get(key)}")
    for name in sorted(set(base["pins"]) | set(revision["pins"])):
        old, new = base["pins"].get(name), revision["pins"].get(name)
        if old is None or new is None:
            differences.append(f"pin {name} only in the {'revision' if old is None else 'base'}")
        elif old != new:
            for key in sorted(set(old["attrs"]) | set(new["attrs"])):
                if old["attrs"].get(key) != new["attrs"].get(key):
                    differences.append(f"pin {name}: {key} {old['attrs'].get(key)} -> {new['attrs'].get(key)}")
            if old["shapes"] != new["shapes"]:
                gone = sorted(f"{shape[0]} {' '.join(map(str, shape[2]))}" for shape in old["shapes"] - new["shapes"])
                added = sorted(f"{shape[0]} {' '.join(map(str, shape[2]))}" for shape in new["shapes"] - old["shapes"])
                differences.append(f"pin {name}: shapes {', '.join(gone) or 'none'} -> {', '.join(added) or 'none'}")
    for layer in sorted(set(base["obs"]) | set(revision["obs"])):
        old, new = base["obs"].get(layer, set()), revision["obs"].get(layer, set())
        if old != new:
            differences.append(f"obstruction {layer}: {len(old - new)} shapes removed, {len(new - old)} added")
    shapes = sum(len(pin["shapes"]) for pin in base["pins"].values())
    layers = " ".join(sorted(base["obs"]))
    print(f"LEF: {len(base['pins'])} pins with {shapes} shapes, obstructions on {layers} in the base")
    if differences:
        print(f"  {len(differences)} differences")
        for line in differences:
            print(f"  {line}")
    else:
        print("  equal (size, pins, pin shapes and layers, obstructions by layer)")
    return differences


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

def sdc_compare(mode, base_path, revision_path, limit):
    base = read_text(base_path).split("\n")
    revision = read_text(revision_path).split("\n")
    diff = list(difflib.unified_diff(base, revision, f"base/{Path(base_path).name}",
                                     f"revision/{Path(revision_path).name}", n=1, lineterm=""))
    removed = sum(1 for line in diff if line.startswith("-") and not line.startswith("---"))
    added = sum(1 for line in diff if line.startswith("+") and not line.startswith("+++"))
    print(f"SDC {mode}: {len(base)} lines in the base, {len(revision)} in the revision, "
          f"{removed} removed and {added} added")
    for line in diff[:limit]:
        print(f"  {line}")
    if len(diff) > limit:
        print(f"  ... {len(diff) - limit} more diff lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base views folder")
    parser.add_argument("revision", help="revision views folder")
    parser.add_argument("--design", default="tdmr_det")
    parser.add_argument("--time", type=float, default=0.5, help="threshold in ps")
    parser.add_argument("--cap", type=float, default=0.05, help="threshold in fF")
    parser.add_argument("--sdc-lines", type=int, default=200, help="diff lines shown per SDC")
    arguments = parser.parse_args()

    files = [f"{arguments.design}_{name}.lib" for name in CORNERS]
    files += [f"{arguments.design}.lef"] + [f"{arguments.design}_{mode}.sdc" for mode in MODES]
    missing = [str(Path(folder) / name) for folder in (arguments.base, arguments.revision)
               for name in files if not (Path(folder) / name).is_file()]
    if missing:
        fail("missing " + ", ".join(missing))

    print(f"views_diff: base {arguments.base}")
    print(f"views_diff: revision {arguments.revision}")
    print(f"views_diff: thresholds {arguments.time} ps, {arguments.cap} fF")
    print()
    summary = []
    for name in CORNERS:
        file_name = f"{arguments.design}_{name}.lib"
        rows, structure = lib_compare(name, Path(arguments.base) / file_name, Path(arguments.revision) / file_name,
                                      arguments.time, arguments.cap)
        over = [row for row in rows if row[1] > arguments.time or row[2] > arguments.cap]
        summary.append(f"{name} {len(over)} pins over, {len(structure)} structural")
        print()
    differences = lef_compare(Path(arguments.base) / f"{arguments.design}.lef",
                              Path(arguments.revision) / f"{arguments.design}.lef")
    summary.append(f"lef {'equal' if not differences else f'{len(differences)} differences'}")
    print()
    for mode in MODES:
        file_name = f"{arguments.design}_{mode}.sdc"
        sdc_compare(mode, Path(arguments.base) / file_name, Path(arguments.revision) / file_name, arguments.sdc_lines)
        print()
    print("views_diff: " + "; ".join(summary))


if __name__ == "__main__":
    main()
