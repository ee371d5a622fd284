#!/usr/bin/env python3
# Netlist copies for the checks

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")

# Cells and the cell that computes their complement, with the output pin of each
COMPLEMENTS = {
    "and2": ("nand2", "X", "Y"), "nand2": ("and2", "Y", "X"),
    "and3": ("nand3", "X", "Y"), "nand3": ("and3", "Y", "X"),
    "and4": ("nand4", "X", "Y"), "nand4": ("and4", "Y", "X"),
    "or2": ("nor2", "X", "Y"), "nor2": ("or2", "Y", "X"),
    "or3": ("nor3", "X", "Y"), "nor3": ("or3", "Y", "X"),
    "or4": ("nor4", "X", "Y"), "nor4": ("or4", "Y", "X"),
    "xor2": ("xnor2", "X", "Y"), "xnor2": ("xor2", "Y", "X"),
    "a21o": ("a21oi", "X", "Y"), "a21oi": ("a21o", "Y", "X"),
    "buf": ("inv", "X", "Y"), "inv": ("buf", "Y", "X"),
}
SIZES = {"nand2": {1, 2}, "and2": {1, 2}, "nor2": {1, 2}, "or2": {1, 2}, "xor2": {1}, "xnor2": {1},
         "nand3": {1}, "and3": {1, 2}, "nor3": {1, 2}, "or3": {1, 2}, "nand4": {1}, "and4": {1, 2},
         "nor4": {1, 2}, "or4": {1, 2}, "a21o": {1, 2}, "a21oi": {1, 2}, "buf": {1, 2, 4, 8, 16},
         "inv": {1, 2, 4, 8, 16}}


def net_name(text):
    return text.strip()


def parse(text):
    """Split the netlist into statements and index the instances."""
    statements = text.split(";")
    instances = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (index, cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name.strip()
    return statements, instances, drivers


def remove_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_edit: no port {' '.join(missing)} in the module header")
    kept = [name for name in names if name not in ports]
    header = header[:opening + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;",
                              lambda m: f"wire {m.group(1) or ''}{port};", body, count=1)
        if count != 1:
            sys.exit(f"netlist_edit: no output declaration of {port}")
        print(f"netlist_edit: port {port} made an internal wire")
    return header + body


class NoCandidate(Exception):
    pass


def complement_driver(text, port):
    """Replace the gate that computes the D input of the flop behind an output with its complement."""
    statements, instances, drivers = parse(text)
    net = port
    flop = None
    for _ in range(20):
        name = drivers.get(net)
        if name is None:
            raise NoCandidate(f"nothing drives {net}")
        cell = instances[name][1]
        pins = instances[name][2]
        if "D" in pins and "CLK" in pins:
            flop = name
            break
        if not re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", cell):
            raise NoCandidate(f"{port} is driven by {cell} {name}, not by a flop through buffers")
        net = pins["A"]
    if flop is None:
        raise NoCandidate(f"no flop found behind {port}")

    # Walk back from the flop's D input, breadth first through its input cone and short of any flop, to the nearest gate
    # that has a complement: the gate right at D may have none (sg13g2_nand2b_1 on release 1.9's routed netlist)
    queue = [instances[flop][2]["D"]]
    seen = set()
    found = None
    while queue and len(seen) < 20:
        net = queue.pop(0)
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        index, cell, pins = instances[name]
        if "CLK" in pins:
            continue
        match = re.match(r"sg13g2_(\w+?)_(\d+)$", cell)
        if match and match.group(1) in COMPLEMENTS:
            found = (index, cell, pins, name, match)
            break
        print(f"netlist_edit: {cell} {name} before {flop} has no complement in the table, its inputs are tried")
        queue += [pin_net for pin, pin_net in sorted(pins.items()) if pin not in OUTPUT_PINS]
    if found is None:
        raise NoCandidate(f"no gate with a complement within 20 gates ahead of {flop}")
    index, cell, pins, name, match = found
    kind, size = match.group(1), int(match.group(2))
    other, old_pin, new_pin = COMPLEMENTS[kind]
    size = size if size in SIZES[other] else min(SIZES[other])
    new_cell = f"sg13g2_{other}_{size}"
    statement = statements[index]
    statement = statement.replace(cell, new_cell, 1)
    statement, count = re.subn(r"\." + old_pin + r"\(", "." + new_pin + "(", statement, count=1)
    if count != 1:
        raise NoCandidate(f"no pin {old_pin} on {name}")
    statements[index] = statement
    print(f"netlist_edit: {name.strip()} changed from {cell} to {new_cell}, ahead of {flop.strip()} that drives {port}")
    return ";".join(statements)


def main():
    parser = argparse.ArgumentParser(description="Write an edited copy of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], help="turn an output into an internal wire")
    parser.add_argument("--complement-before", metavar="PORT", action="append", default=[],
                        help="complement the gate ahead of the flop behind PORT; the first port that has one is taken")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.complement_before:
        for port in arguments.complement_before:
            try:
                text = complement_driver(text, port)
                break
            except NoCandidate as reason:
                print(f"netlist_edit: {reason}")
        else:
            sys.exit("netlist_edit: no port offers a gate to complement")
    if arguments.remove_port:
        text = remove_ports(text, arguments.remove_port)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
