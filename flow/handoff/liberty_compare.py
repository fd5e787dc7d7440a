#!/usr/bin/env python3
"""Compare the stream-port figures of the top's Liberty with those of the routed top."""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            port, kind, value = line.split()
            figures[(port, kind)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="figures of the routed top")
    parser.add_argument("model", help="figures of the Liberty under its wrapper")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, ps")
    args = parser.parse_args()

    routed = read_figures(args.routed)
    model = read_figures(args.model)
    if not routed:
        sys.exit(f"liberty-check: {args.routed} holds no figures")

    missing = sorted(key for key in routed if key not in model)
    extra = sorted(key for key in model if key not in routed)

    # One row for each port or bus
    groups = {}
    for key, value in routed.items():
        if key not in model:
            continue
        port, kind = key
        name = re.sub(r"\[\d+\]$", "", port)
        group = groups.setdefault((name, kind), {"bits": 0, "routed": None, "model": None, "worst": 0.0, "at": port})
        difference = model[key] - value
        group["bits"] += 1
        group["routed"] = value if group["routed"] is None else max(group["routed"], value)
        group["model"] = model[key] if group["model"] is None else max(group["model"], model[key])
        if abs(difference) > abs(group["worst"]):
            group["worst"] = difference
            group["at"] = port

    header = ("Port", "Figure", "Bits", "Routed, ps", "Liberty, ps", "Largest difference, ps", "At")
    rows = [header]
    for (name, kind), group in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        rows.append((name, kind.replace("_", " "), str(group["bits"]), f"{group['routed']:.2f}",
                     f"{group['model']:.2f}", f"{group['worst']:+.2f}", group["at"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Verdict
    over = [(port, kind, model[(port, kind)] - value) for (port, kind), value in routed.items()
            if (port, kind) in model and abs(model[(port, kind)] - value) > args.limit]
    for port, kind in missing:
        print(f"liberty-check: the Liberty has no {kind.replace('_', ' ')} for {port}")
    for port, kind in extra:
        print(f"liberty-check: the routed top has no {kind.replace('_', ' ')} for {port}")
    for port, kind, difference in sorted(over):
        print(f"liberty-check: {port} {kind.replace('_', ' ')} differs by {difference:+.2f} ps")
    if missing or extra or over:
        print(f"liberty-check: FAILED ({len(missing)} missing, {len(extra)} extra, "
              f"{len(over)} over {args.limit:g} ps)")
        return 1
    print(f"liberty-check: passed, {len(routed)} port bits within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
