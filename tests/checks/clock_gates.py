#!/usr/bin/env python3
# Clock gate monitors for the scan shift testbench

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write an include that counts the edges of every clock gate")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    names = [name.strip() for name in re.findall(r"^\s*" + re.escape(arguments.cell) + r"\s+(\\\S+\s|\w+)", text, re.M)]
    if not names:
        sys.exit(f"clock_gates: no {arguments.cell} in {arguments.netlist}")

    lines = ["// Clock gates of the netlist", "", f"localparam int CLOCK_GATES = {len(names)};",
             "int gate_edges [CLOCK_GATES];", "string gate_names [CLOCK_GATES] = '{"]
    lines.append(",\n".join('  "' + name.replace("\\", "\\\\") + '"' for name in names))
    lines.append("};")
    lines.append("")
    for index, name in enumerate(names):
        reference = name + " " if name.startswith("\\") else name
        lines.append(f"always @(posedge dut.{reference}.GCLK) gate_edges[{index}]++;")
    lines += [
        "",
        "function automatic int check_clock_gates(int cycles);",
        "  int idle = 0;",
        "  for (int gate = 0; gate < CLOCK_GATES; gate++) begin",
        "    if (gate_edges[gate] < cycles) begin",
        '      if (idle < 8) $display("scan shift: clock gate %s passed %0d of %0d edges", gate_names[gate], gate_edges[gate], cycles);',
        "      idle++;",
        "    end",
        "  end",
        '  $display("scan shift: %0d clock gates, %0d passed every edge", CLOCK_GATES, CLOCK_GATES - idle);',
        "  return idle;",
        "endfunction",
        "",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"clock_gates: {len(names)} clock gates of {arguments.netlist}")


if __name__ == "__main__":
    main()
