#!/usr/bin/env python3
"""Stage times of a build, from the times at which each stage wrote its result.

usage: stage_times.py START STAGE=FILE [STAGE=FILE ...]

START is the run's start (ISO 8601, UTC). The stages are given in the order
in which they ran one after another, and a stage's time counts from the end
of the one before (the first from START). Prints a reStructuredText table.
A missing result, or one older than the stage before, stops the script.
"""

import datetime
import os
import sys


def clock(seconds):
    seconds = round(seconds)
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def main(arguments):
    if len(arguments) < 2:
        sys.exit(__doc__)
    start = datetime.datetime.fromisoformat(arguments[0].replace("Z", "+00:00")).timestamp()
    rows = []
    previous = start
    for argument in arguments[1:]:
        stage, _, path = argument.partition("=")
        if not path or not os.path.isfile(path):
            sys.exit(f"stage_times: no result '{path}' for {stage}")
        finished = os.path.getmtime(path)
        if finished < previous:
            sys.exit(f"stage_times: {path} is older than the stage before {stage}")
        end = datetime.datetime.fromtimestamp(finished, datetime.timezone.utc).strftime("%H:%M:%S")
        rows.append((stage, end, clock(finished - previous)))
        previous = finished
    rows.append(("total", "", clock(previous - start)))

    header = ("Stage", "Ended (UTC)", "Time")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for row in [header, None] + rows:
        if row is None:
            print(rule)
            continue
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
