#!/usr/bin/env python3
"""Global route overflow from the layout tool's global route log."""

import argparse
import re
import sys

COMMAND = re.compile(r"^global_route\b(.*)$")
FIRST = re.compile(r"\[INFO GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.")
ROUND = re.compile(r"\[INFO GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.")
LEFT = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)\.")
INCREMENTAL = re.compile(r"\[INFO GRT-0752\] Incremental routing of (\d+) nets left an overflow of (\d+)\.")
TABLE = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
OTHER = re.compile(r"\[(INFO|WARNING|ERROR) GRT-(9038|9010|0752)\]")


def read_calls(path):
    """Each global route call of the log, with the overflow lines that it printed."""
    calls = []
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            command = COMMAND.match(line)
            if command:
                arguments = command.group(1)
                calls.append(dict(line=number, start="-start_incremental" in arguments,
                                  incremental="-end_incremental" in arguments, first=None,
                                  rounds=[], left=None, table=None, reopened=None))
                continue
            if not calls:
                continue
            call = calls[-1]
            for pattern, key in ((FIRST, "first"), (LEFT, "left"), (INCREMENTAL, "reopened"), (TABLE, "table")):
                match = pattern.search(line)
                if match:
                    call[key] = match.groups()
                    break
            else:
                match = ROUND.search(line)
                if match:
                    call["rounds"].append(match.groups())
                elif OTHER.search(line):
                    sys.exit(f"FAIL route overflow: unparsed line {number} of {path}: {line}")
    return calls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    arguments = parser.parse_args()

    print(f"Route overflow: reading {arguments.log}")
    try:
        calls = read_calls(arguments.log)
    except OSError as error:
        sys.exit(f"FAIL route overflow: {error}")
    full = [call for call in calls if not call["start"] and not call["incremental"]]
    if not full:
        sys.exit("FAIL route overflow: the log holds no global route")
    route = full[0]
    if route["first"] is None or route["table"] is None:
        sys.exit("FAIL route overflow: the global route printed no overflow of its first routes or no congestion table")
    tracks, edges, short = route["first"]
    print(f"Route overflow: first routes {tracks} tracks on {edges} gcell edges, {short} edges short of tracks")
    total = int(route["table"][2])
    if route["left"]:
        edges, tracks, note = route["left"]
        print(f"Route overflow: after the router's rounds {edges} gcell edges over the adjusted capacity by {tracks} tracks, {note}")
    print(f"Route overflow: congestion table total {total}")

    # The state that detailed routing starts from is that of the last update of the routes
    last = [call for call in calls if not call["start"]][-1]
    if last["left"]:
        edges, tracks, note = (int(last["left"][0]), int(last["left"][1]), last["left"][2])
    elif last is route:
        edges, tracks, note = total, total, "from the congestion table"
    else:
        edges, tracks, note = 0, 0, "no edge over capacity reported"
    kind = "full route" if last is route else "incremental update"
    print(f"FIGURE route_overflow_edges {edges} route_overflow_tracks {tracks}")
    if edges or tracks:
        print(f"FAIL route overflow: {edges} gcell edges over capacity by {tracks} tracks after the last {kind} "
              f"(line {last['line']}), {note}")
        sys.exit(1)
    print(f"PASS route overflow: no gcell edge over capacity after the last {kind} (line {last['line']})")


if __name__ == "__main__":
    main()
