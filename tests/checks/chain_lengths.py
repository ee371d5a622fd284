#!/usr/bin/env python3
# Scan chain lengths from the stitch report

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Read the chain report and write each chain's length in hex")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    positions = {chain: [] for chain in range(arguments.chains)}
    with open(arguments.report) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"chain_lengths: {arguments.report}:{number}: not 'chain position clock flop'")
            chain = int(fields[0])
            if chain not in positions:
                sys.exit(f"chain_lengths: {arguments.report}:{number}: chain {chain} is out of range")
            positions[chain].append(int(fields[1]))

    # Every chain must hold its positions from 0 on without a gap
    for chain, found in positions.items():
        if sorted(found) != list(range(len(found))) or not found:
            sys.exit(f"chain_lengths: chain {chain} has {len(found)} flops with gaps or repeats in its positions")

    with open(arguments.output, "w") as handle:
        for chain in range(arguments.chains):
            handle.write(f"{len(positions[chain]):x}\n")
    print("chain_lengths: " + " ".join(str(len(positions[chain])) for chain in range(arguments.chains)))


if __name__ == "__main__":
    main()
