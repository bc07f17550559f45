#!/usr/bin/env python3
# ============================================================================
# meco_splice.py: routed nets of the scratch DEF into the edited DEF
# ============================================================================

import argparse
import sys


def net_blocks(lines, path):
    """Returns the NETS section's bounds and each net's block by name."""
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"meco_splice: {path} has no NETS section")

    blocks = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        words = line.split()
        if not words or words[0] != "-":
            sys.exit(f"meco_splice: {path}, line {index + 1}: no net starts here")
        name = words[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"meco_splice: {path}: net {name} does not end")
        index += 1
        blocks[name] = (first, index)
        order.append(name)
    return start, end, blocks, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit_def")
    parser.add_argument("route_def")
    parser.add_argument("routed_list")
    parser.add_argument("out_def")
    args = parser.parse_args()

    with open(args.edit_def) as handle:
        edit = handle.read().split("\n")
    with open(args.route_def) as handle:
        route = handle.read().split("\n")
    with open(args.routed_list) as handle:
        routed = [line.strip() for line in handle if line.strip()]
    if not routed:
        sys.exit(f"meco_splice: {args.routed_list} names no net")

    edit_start, edit_end, edit_blocks, edit_order = net_blocks(edit, args.edit_def)
    _, _, route_blocks, _ = net_blocks(route, args.route_def)

    # Routed nets carry their pins with them, and a pin list that differs
    # between the two files means the scratch session saw another netlist.
    replaced = {}
    for name in routed:
        if name not in edit_blocks:
            sys.exit(f"meco_splice: net {name} is not in {args.edit_def}")
        if name not in route_blocks:
            sys.exit(f"meco_splice: net {name} is not routed in {args.route_def}")
        first, last = route_blocks[name]
        block = route[first:last]
        if not any("ROUTED" in line for line in block):
            sys.exit(f"meco_splice: net {name} has no wire in {args.route_def}")
        edit_first, _ = edit_blocks[name]
        if edit[edit_first].split("+")[0].split() != route[first].split("+")[0].split():
            sys.exit(f"meco_splice: net {name} has other pins in the two files")
        replaced[name] = block

    out = edit[:edit_start + 1]
    for name in edit_order:
        first, last = edit_blocks[name]
        out.extend(replaced.get(name, edit[first:last]))
    out.extend(edit[edit_end:])
    with open(args.out_def, "w") as handle:
        handle.write("\n".join(out))
    print(f"meco_splice: {len(replaced)} nets spliced into {args.out_def}")


if __name__ == "__main__":
    main()
