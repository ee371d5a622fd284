#!/usr/bin/env python3
# RTL copy with an output behind an unreset register

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Drive one continuous assignment from a register that no reset sets")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--signal", required=True, help="the left-hand side of the assignment")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--enable", required=True, help="the register loads only while this is high")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)assign\s+" + re.escape(arguments.signal) + r"\s*=\s*(.+?);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"unreset_copy: no assignment to {arguments.signal} in {arguments.source}")
    indent, expression = match.groups()
    replacement = (f"{indent}logic unreset_q;\n"
                   f"{indent}always_ff @(posedge {arguments.clock}) if ({arguments.enable}) unreset_q <= {expression};\n"
                   f"{indent}assign {arguments.signal} = unreset_q;")
    text = text[:match.start()] + replacement + text[match.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"unreset_copy: {arguments.signal} of {arguments.source} now comes from a register loaded while {arguments.enable}")


if __name__ == "__main__":
    main()
