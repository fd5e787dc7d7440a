#!/usr/bin/env python3
"""Five worst endpoints of each class, from a sign-off timing table (sta.tsv).

usage: worst_endpoints.py STA_TSV max|min

A class is the kind of start and end point: a port, a memory pin, or any
other cell pin (registers, clock gate enables and, at the top, the
partitions' pins). Slack is printed in ps.
"""

import collections
import sys


def kind(pin):
    if "/" not in pin:
        return "port"
    if "u_macro/" in pin:
        return "memory"
    return "register"


def main(arguments):
    if len(arguments) != 2 or arguments[1] not in ("max", "min"):
        sys.exit(__doc__)
    path, check = arguments
    groups = collections.defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            if len(fields) != 7:
                sys.exit(f"worst_endpoints: {path}:{number}: {len(fields)} fields, 7 expected")
            slack = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            groups[f"{kind(start)} to {kind(end)}"].append((slack, start, end))
    if not groups:
        sys.exit(f"worst_endpoints: no {check} slack rows in {path}")

    for name in sorted(groups, key=lambda group: min(groups[group])[0]):
        print(f"{name} ({len(groups[name])} endpoints)")
        for slack, start, end in sorted(groups[name])[:5]:
            print(f"    {slack:+7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main(sys.argv[1:])
