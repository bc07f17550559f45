#!/usr/bin/env python3
# ============================================================================
# meco_functions.py: find ring node nets by their logic function
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

RA_ID      = 0x0000
RA_STATUS  = 0x0001
RA_COMMAND = 0x0002
RA_ZONE    = 0x0003
RA_TARGET0 = 0x0004
RA_TARGET1 = 0x0005
RA_SCALE   = 0x0006
RA_STAGE0  = 0x0008

PROVE_LIMIT = 26


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function '{text}'")
    return tree


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_tree(tree[1], values, mask)
    left = evaluate_tree(tree[1], values, mask)
    right = evaluate_tree(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(directory):
    cells = {}
    paths = sorted(glob.glob(os.path.join(directory, "*_SS_*.lib*")))
    if not paths:
        sys.exit(f"meco_functions: no Liberty file under {directory}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end >= 0 else len(text)]
            sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                stop = re.search(r"\n\s*pin\s*\(", body[pin.end():])
                pin_body = body[pin.end(): pin.end() + stop.start() if stop else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = parse_function(function.group(1)) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, body in re.findall(r"\n\s*(input|output)\s+([^;]*);", text):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(low, high + 1):
                    ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in body.split(","):
                ports[name.strip()] = direction
    assigns = {plain(left): plain(right) for left, right in
               re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text)}
    instances = {}
    pattern = re.compile(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[plain(name)] = (cell, pins)
    return ports, assigns, instances


def read_places(path):
    places = {}
    if path is None or not os.path.exists(path):
        return places
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+[^;]*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end]):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


# ----------------------------------------------------------------------------
# Cone of the ring node
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, liberty):
        self.ports, assigns, self.instances = read_netlist(netlist)
        self.cells = liberty
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                continue
            for pin, net in pins.items():
                if pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns.items():
            self.loads.setdefault(right, []).append(("assign", left))

    def is_source(self, net):
        if net in self.ports or net not in self.driver:
            return True
        name, _ = self.driver[net]
        cell = self.instances[name][0]
        return self.cells[cell]["sequential"] or self.cells[cell]["outputs"].get(self.driver[net][1]) is None

    def cone(self, roots):
        order = []
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_source(net):
                continue
            stack.append((net, True))
            name, _ = self.driver[net]
            for pin, input_net in self.instances[name][1].items():
                if pin in self.cells[self.instances[name][0]]["inputs"]:
                    stack.append((input_net, False))
        return order, seen

    def support(self, net):
        _, seen = self.cone([net])
        return {item for item in seen if self.is_source(item)}

    def evaluate(self, order, sources, mask):
        values = dict(sources)
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            tree = self.cells[cell]["outputs"][pin]
            inputs = {input_pin: values[pins[input_pin]] for input_pin in self.cells[cell]["inputs"]
                      if input_pin in pins}
            for input_pin in self.cells[cell]["inputs"]:
                if input_pin not in pins:
                    inputs[input_pin] = 0
            values[net] = evaluate_tree(tree, inputs, mask)
        return values


# ----------------------------------------------------------------------------
# Terms of the RTL
# ----------------------------------------------------------------------------

def register_q(design, name):
    cell, pins = design.instances[name]
    if "QN" in pins:
        return pins["QN"], True
    return pins["Q"], False


def rtl_variables(design, extra):
    registers = {
        "data_beat_q":    "u_ring.data_beat_q_reg",
        "frame_target_q": "u_ring.frame_target_q_reg",
        "frame_write_q":  "u_ring.frame_write_q_reg",
        "overrun_q":      "u_ring.overrun_q_reg",
        "cmd_req":        "u_ring.cmd_req_reg",
        "ack_sync":       "u_ring.u_sync_ack.stage2_q_reg",
        "rst":            "u_ring_reset.rst_q_reg",
    }
    for bit in range(16):
        registers[f"frame_address_q[{bit}]"] = f"u_ring.frame_address_q[{bit}]_reg"
    registers.update(extra)
    variables = {}
    for name, instance in registers.items():
        variables[name] = register_q(design, instance)
    variables["ring_in_valid"] = ("ring_in_valid", False)
    for bit in range(32):
        variables[f"ring_in_data[{bit}]"] = (f"ring_in_data[{bit}]", False)
    return variables


def rtl_terms(value, mask):
    address = [value[f"frame_address_q[{bit}]"] for bit in range(16)]

    def address_equals(constant, bits=range(16)):
        result = mask
        for bit in bits:
            result &= address[bit] if (constant >> bit) & 1 else mask ^ address[bit]
        return result

    rst = value["rst"]
    data = [value[f"ring_in_data[{bit}]"] for bit in range(32)]
    beat = value["ring_in_valid"] & (mask ^ rst)
    terms = {"rst": rst, "ring_in_data[2]": data[2]}
    terms["address_status"] = address_equals(RA_STATUS)
    terms["address_command"] = address_equals(RA_COMMAND)
    terms["address_guarded"] = (terms["address_command"] | address_equals(RA_ZONE) | address_equals(RA_TARGET0)
                                | address_equals(RA_TARGET1) | address_equals(RA_SCALE)
                                | address_equals(RA_STAGE0, range(3, 16)))
    terms["busy"] = value["cmd_req"] | value["ack_sync"]
    terms["access_write"] = beat & value["data_beat_q"] & value["frame_target_q"] & value["frame_write_q"]
    terms["write_accept"] = terms["access_write"] & (mask ^ terms["busy"])
    terms["write_dropped"] = terms["access_write"] & terms["busy"] & terms["address_guarded"]
    terms["command_dropped"] = terms["write_dropped"] & terms["address_command"]
    terms["status_write"] = terms["access_write"] & terms["address_status"]
    terms["overrun_clear"] = terms["status_write"] & data[1]
    terms["cmd_lost_clear"] = terms["status_write"] & data[2]
    terms["read_select"] = (value["ring_in_valid"] & value["data_beat_q"] & value["frame_target_q"]
                            & (mask ^ value["frame_write_q"]))
    terms["read_select_live"] = terms["read_select"] & (mask ^ rst)
    terms["status_read"] = terms["read_select"] & terms["address_status"]
    terms["status_read_live"] = terms["read_select_live"] & terms["address_status"]
    overrun = value["overrun_q"]
    terms["overrun_next"] = (mask ^ rst) & (terms["write_dropped"]
                                             | (overrun & (mask ^ terms["overrun_clear"])))
    if "cmd_lost_q" in value:
        cmd_lost = value["cmd_lost_q"]
        terms["cmd_lost_next"] = (mask ^ rst) & (terms["command_dropped"]
                                                 | (cmd_lost & (mask ^ terms["cmd_lost_clear"])))
        terms["cmd_lost_live"] = (mask ^ rst) & cmd_lost
        terms["cmd_lost_read"] = terms["status_read_live"] & cmd_lost
    return terms


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def random_sources(variables, count, generator):
    mask = (1 << count) - 1
    addresses = [RA_ID, RA_STATUS, RA_COMMAND, RA_ZONE, RA_TARGET0, RA_TARGET1, RA_SCALE, 0x0007] + \
                [RA_STAGE0 + word for word in range(8)]
    value = {name: 0 for name in variables}
    for index in range(count):
        address = generator.choice(addresses + [generator.getrandbits(16)] * 2)
        for bit in range(16):
            value[f"frame_address_q[{bit}]"] |= ((address >> bit) & 1) << index
    for name in variables:
        if name.startswith("frame_address_q"):
            continue
        bits = generator.getrandbits(count)
        if name == "rst":
            bits &= generator.getrandbits(count)
        if name in ("ring_in_valid", "data_beat_q", "frame_target_q"):
            bits |= generator.getrandbits(count)
        value[name] = bits
    return value, mask


def exhaustive_patterns(names):
    count = 1 << len(names)
    mask = (1 << count) - 1
    patterns = {}
    for index, name in enumerate(names):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        length = 2 * width
        while length < count:
            pattern |= pattern << length
            length *= 2
        patterns[name] = pattern
    return patterns, mask


def net_sources(variables, rtl_value, mask):
    sources = {}
    for name, (net, inverted) in variables.items():
        sources[net] = (mask ^ rtl_value[name]) if inverted else rtl_value[name]
    sources["scan_en"] = 0
    return sources


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Match ring node nets against RTL terms.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--near", help="instance whose distance is printed for each net")
    parser.add_argument("--register", nargs="*", default=[], metavar="NAME=INSTANCE",
                        help="a register added by the change, such as cmd_lost_q")
    parser.add_argument("--prove", nargs="*", default=[], metavar="NET=TERM",
                        help="prove a net equal to a term (prefix ~ for the complement)")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, read_liberty(arguments.liberty))
    places = read_places(arguments.def_file)
    extra = dict(item.split("=", 1) for item in arguments.register)
    variables = rtl_variables(design, extra)
    source_nets = {net for net, _ in variables.values()} | {"scan_en"}

    roots = []
    for name, (cell, pins) in design.instances.items():
        inside = name.startswith(("u_ring.", "u_ring_reset.")) or name in extra.values()
        if inside and design.cells.get(cell, {}).get("sequential"):
            roots.extend(net for pin, net in pins.items() if pin in ("D", "SE", "SI"))
    order, seen = design.cone(roots)
    print(f"meco_functions: {len(order)} gates in the ring node cone, {len(roots)} register inputs")

    # Signatures
    generator = random.Random(arguments.seed)
    rtl_value, mask = random_sources(variables, arguments.vectors, generator)
    sources = net_sources(variables, rtl_value, mask)
    for net in seen:
        if design.is_source(net) and net not in sources:
            sources[net] = generator.getrandbits(arguments.vectors)
    values = design.evaluate(order, sources, mask)
    terms = rtl_terms(rtl_value, mask)

    near = places.get(arguments.near) if arguments.near else None
    signatures = {}
    for net in order + sorted(source_nets):
        if net in values:
            signatures.setdefault(values[net], []).append(net)
    print(f"{'term':18s} {'ones':>6s}  {'net':34s} {'sense':6s} {'driver':44s} {'place um':>16s}")
    for term, pattern in terms.items():
        ones = bin(pattern).count("1")
        found = [(net, "true") for net in signatures.get(pattern, [])]
        found += [(net, "inv") for net in signatures.get(mask ^ pattern, [])]
        if not found:
            print(f"{term:18s} {ones:6d}  none")
        for net, sense in found:
            driver = design.driver.get(net, ("port", ""))[0]
            place = places.get(driver)
            where = f"({place[0]:.1f}, {place[1]:.1f})" if place else "-"
            if place and near:
                where += f" {abs(place[0] - near[0]) + abs(place[1] - near[1]):.1f}"
            print(f"{term:18s} {ones:6d}  {net:34s} {sense:6s} {driver:44s} {where:>16s}")

    # Proofs
    failed = 0
    for claim in arguments.prove:
        net, term = claim.split("=", 1)
        inverted = term.startswith("~")
        term = term.lstrip("~")
        support = sorted(design.support(net) & source_nets - {"scan_en"})
        stray = sorted(design.support(net) - source_nets)
        if stray:
            print(f"meco_functions: {net} depends on nets outside the RTL terms: {' '.join(stray[:5])}")
            failed += 1
            continue

        # The term's own inputs are those whose flip changes it in some vector.
        needed = {name for name, (source, _) in variables.items() if source in support}
        for name in variables:
            flipped = dict(rtl_value)
            flipped[name] = mask ^ flipped[name]
            if rtl_terms(flipped, mask)[term] != terms[term]:
                needed.add(name)
        names = sorted(needed)
        if len(names) > PROVE_LIMIT:
            print(f"meco_functions: {net}: {len(names)} inputs, over {PROVE_LIMIT}, not proved")
            failed += 1
            continue
        patterns, full = exhaustive_patterns(names)
        every_value = {name: patterns.get(name, 0) for name in variables}
        cone_order, _ = design.cone([net])
        result = design.evaluate(cone_order, net_sources(variables, every_value, full), full)[net]
        expected = rtl_terms(every_value, full)[term]
        if inverted:
            expected ^= full
        verdict = "proved" if result == expected else "FAILED"
        if result != expected:
            failed += 1
        print(f"meco_functions: {net} = {'~' if inverted else ''}{term} {verdict} over all "
              f"{1 << len(names)} values of {len(names)} inputs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
