#!/usr/bin/env python3
"""Bypass one register of a scan chain in a copy of a netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\(")
SCAN_IN = re.compile(r"\.SI\(([^()]*)\)")


def read_chain(report, wanted):
    members = []
    current = None
    with open(report) as lines:
        for line in lines:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == wanted and line.strip():
                members.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=1000)
    args = parser.parse_args()

    # Pick the bypassed register and the one after it
    members = read_chain(args.report, args.chain)
    if args.position + 1 >= len(members):
        sys.exit(f"chain {args.chain} has only {len(members)} registers")
    bypassed = members[args.position]
    follower = members[args.position + 1]

    # Find the scan input net of the bypassed register
    with open(args.netlist) as source:
        lines = source.readlines()
    instance = None
    bypassed_net = None
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            instance = match.group(2).lstrip("\\")
        found = SCAN_IN.search(line)
        if found and instance == bypassed:
            bypassed_net = found.group(1)
    if bypassed_net is None:
        sys.exit(f"no SI pin found on {bypassed}")

    # Feed the follower from that net, so the chain is one register shorter
    changed = 0
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            instance = match.group(2).lstrip("\\")
        if instance == follower and SCAN_IN.search(line):
            lines[index] = SCAN_IN.sub(lambda _: f".SI({bypassed_net})", line)
            changed += 1
    if changed != 1:
        sys.exit(f"expected one SI pin on {follower}, changed {changed}")
    with open(args.output, "w") as target:
        target.writelines(lines)
    print(f"chain {args.chain}: {follower} now shifts from {bypassed_net}, bypassing {bypassed}")


if __name__ == "__main__":
    main()
