#!/usr/bin/env python3
"""Chain list of release 1.1: release 1.0's list with the registers that the
ECO stage stitched onto the end of one chain.

usage: eco_chains.py CHAINS_1_0 STITCHED OUT
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, stitched, target = sys.argv[1:]
    with open(stitched) as handle:
        header = handle.readline().split()
        added = [line.rstrip("\n") for line in handle if line.strip()]
    if len(header) != 4 or header[0] != "chain" or not added:
        raise SystemExit(f"eco-chains: {stitched} is not understood")
    chain = int(header[1])
    tail = header[3]
    lines = open(source).read().split("\n")
    out = []
    current = None
    previous = None
    lengths_seen = False
    for line in lines:
        heading = re.match(r"chain (\d+): (\d+) flops$", line)
        if heading:
            current = int(heading.group(1))
            if current == chain:
                line = f"chain {current}: {int(heading.group(2)) + len(added)} flops"
        elif current == chain and re.match(r"  scan_out\[\d+\]$", line):
            if previous is None or previous.split()[0] != tail:
                raise SystemExit(f"eco-chains: chain {chain} does not end on {tail}")
            out.extend(f"  {entry}" for entry in added)
        elif line.startswith("lengths:"):
            lengths = [int(value) for value in line.split()[1:]]
            lengths[chain] += len(added)
            line = "lengths: " + " ".join(str(value) for value in lengths)
            lengths_seen = True
        out.append(line)
        previous = line.strip() or previous
    if not lengths_seen:
        raise SystemExit(f"eco-chains: {source} has no lengths line")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco-chains: {len(added)} registers after {tail} on chain {chain}")


if __name__ == "__main__":
    main()
