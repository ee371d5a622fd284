#!/usr/bin/env python3
# Registers of a metal-only change

import argparse
import re
import subprocess
import sys

# Gate list read by Tcl with the flow's commands stubbed, so that loops and substitutions expand as the flow sees them.
# The router's Tcl keeps an unbraced bus index such as select_q[17] as written, so a bare number does so here too
GATE_LIST_READER = r"""
rename unknown tcl_unknown
proc unknown {args} {
    if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    uplevel 1 [list tcl_unknown {*}$args]
}
proc eco_home {unit} {}
proc eco_near {instance} {}
proc eco_output {port net} {}
proc eco_revision {bit value} {}
proc eco_gate {name kind connections {clock ""} args} {
    if {$kind ne "flop"} return
    set register [expr {[dict exists $args register] ? [dict get $args register] : "-"}]
    puts "eco_registers_flop $name $register"
}
source [lindex $argv 0]
"""


def gate_list_registers(path):
    """Return the register that each flop of a gate list names, or None where it names none."""
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=GATE_LIST_READER, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco registers: the gate list {path} could not be read: {result.stderr.strip()}")
    registers = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "eco_registers_flop":
            registers[words[1]] = None if words[2] == "-" else words[2]
    return registers


def map_flops(path):
    """Return gate, spare and the register column, if any, of each flop in a map report."""
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 6:
                sys.exit(f"eco registers: {path}: short line: {line.strip()}")
            if words[1].startswith("flop"):
                flops.append((words[0], words[2], words[6] if len(words) > 6 else None))
    return flops


def write_map(arguments):
    flops = map_flops(arguments.map)
    print(f"eco registers: {len(flops)} flops in {arguments.map}")
    listed = gate_list_registers(arguments.gates) if arguments.gates else {}
    if arguments.gates:
        print(f"eco registers: {len(listed)} flops in {arguments.gates}, "
              f"{sum(register is not None for register in listed.values())} of them with a register")

    # Take the register from the map, else from the gate list; both must agree where both name one
    pairs = []
    for gate, spare, register in flops:
        other = listed.get(gate)
        if register and other and register != other:
            sys.exit(f"eco registers: gate {gate} carries {register} in the map and {other} in the gate list")
        register = register or other
        if not register:
            sys.exit(f"eco registers: flop {gate} on {spare} names no register")
        pairs.append((spare, register, gate))
    missing = sorted(set(listed) - {gate for gate, _, _ in flops})
    if missing:
        sys.exit(f"eco registers: flops of the gate list missing from the map: {' '.join(missing)}")

    # Refuse a spare or a register named twice
    for column, what in ((0, "spare"), (1, "register")):
        names = [pair[column] for pair in pairs]
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            sys.exit(f"eco registers: {what} named twice: {' '.join(twice)}")

    with open(arguments.output, "w") as handle:
        handle.write("# spare register gate\n")
        for spare, register, gate in pairs:
            handle.write(f"{spare} {register} {gate}\n")
            print(f"eco registers: {spare} carries {register} (gate {gate})")
    print(f"eco registers: {len(pairs)} registers written to {arguments.output}")


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                pairs.append((words[0], words[1]))
    return pairs


def rename(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Give each spare flop the escaped name of its register, once the name is known to be free
    for spare, register in read_pairs(arguments.registers):
        taken = re.search(r"^\s*\w+\s+\\" + re.escape(register) + r"(\$\S*)?\s+\(", text, re.M)
        if taken:
            sys.exit(f"eco registers: the netlist has an instance of {register} already")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"eco registers: {len(found)} instances named {spare} in {arguments.netlist}")
        pins = text[found[0].end():text.index(";", found[0].end())]
        data = re.search(r"\.D\(\s*(\\\S+|[^()\s]+)\s*\)", pins)
        if ".CLK(" not in pins or not data:
            sys.exit(f"eco registers: {spare} is no flop")
        if re.search(r"\.L_(HI|LO)\(\s*" + re.escape(data.group(1)) + r"\s*\)", text):
            sys.exit(f"eco registers: {spare} carries nothing of the change, its data pin is tied")
        text = pattern.sub(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        print(f"eco registers: {spare} renamed {register}")

    with open(arguments.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Pair the spare flops of a metal-only change with their RTL registers")
    commands = parser.add_subparsers(dest="command", required=True)
    pairing = commands.add_parser("map", help="write the spare flop and register of each new register")
    pairing.add_argument("map", help="map report of the change (eco_map.txt)")
    pairing.add_argument("--gates", help="gate list, for the registers that the map does not name")
    pairing.add_argument("-o", "--output", required=True)
    renaming = commands.add_parser("rename", help="copy a netlist with each spare flop named as its register")
    renaming.add_argument("netlist")
    renaming.add_argument("output")
    renaming.add_argument("--registers", required=True, help="file written by the command map")
    arguments = parser.parse_args()

    if arguments.command == "map":
        write_map(arguments)
    else:
        rename(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
