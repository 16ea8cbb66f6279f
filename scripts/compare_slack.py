#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    sys.exit(f"compare_slack: {message}")


def read_signoff(path, side):
    """Worst slack in ps of each endpoint of one side, from a sign-off sta.tsv."""
    slacks = {}
    starts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: a slack line has {len(fields)} fields, not 7")
            _, found_side, _, _, slack, end, start = fields
            if found_side != side:
                continue
            value = float(slack) * 1000.0
            if end not in slacks or value < slacks[end]:
                slacks[end] = value
                starts[end] = start
    if not slacks:
        fail(f"{path} has no {SIDES[side]} slacks")
    return slacks, starts


def read_flow(path, side, scene):
    """Worst slack in ps of each endpoint of one side and scene, from the SLACK lines of compare_slack.tcl."""
    slacks = {}
    done = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("SLACK "):
                continue
            words = line.split()
            if words[1] == "FAIL":
                fail(f"{path}:{number}: {line.strip()}")
            if line.startswith("SLACK report done"):
                done = True
                continue
            if words[1] not in SIDES:
                continue
            if len(words) < 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            found_side, found_scene, slack, end = words[1:5]
            if (found_side, found_scene) != (side, scene):
                continue
            if slack == "none":
                slacks.setdefault(end, None)
                continue
            value = float(slack)
            if slacks.get(end) is None or value < slacks[end]:
                slacks[end] = value
    if not done:
        fail(f"{path} did not end with 'SLACK report done'")
    if not slacks:
        fail(f"{path} has no {SIDES[side]} slacks in scene {scene}")
    return slacks


def worst(slacks, count):
    return sorted((end for end in slacks if slacks[end] is not None), key=lambda end: slacks[end])[:count]


def endpoints(arguments):
    lines = []
    for entry in arguments.signoff:
        side, path = entry.split("=", 1)
        if side not in SIDES:
            fail(f"side must be max or min, not {side}")
        slacks, starts = read_signoff(path, side)
        lines += [f"{side} {end}" for end in worst(slacks, arguments.count)]
        from_inputs = {end: slack for end, slack in slacks.items() if "/" not in starts[end]}
        to_outputs = {end: slack for end, slack in slacks.items() if "/" not in end}
        for group in (from_inputs, to_outputs):
            lines += [f"{side} {end}" for end in worst(group, arguments.port_count)]
    for entry in arguments.flow or []:
        side, scene, path = entry.split("=", 2)
        if side not in SIDES:
            fail(f"side must be max or min, not {side}")
        slacks = read_flow(path, side, scene)
        lines += [f"{side} {end}" for end in worst(slacks, arguments.count)]
    Path(arguments.out).write_text("".join(sorted(set(line + "\n" for line in lines))))


def table(arguments):
    signoff, starts = read_signoff(arguments.signoff, arguments.side)
    columns = []
    for entry in arguments.flow:
        name, path = entry.split("=", 1)
        columns.append((name, read_flow(path, arguments.side, arguments.scene)))
    ends = set(worst(signoff, arguments.count))
    for _, slacks in columns[:1]:
        ends |= set(worst(slacks, arguments.count))
    ends = sorted(ends, key=lambda end: (signoff.get(end, float("inf")), end))

    rows = []
    missing = 0
    for end in ends:
        row = [f"``{end}``"] + ([f"``{starts.get(end, '')}``"] if arguments.starts else [])
        row.append(f"{signoff[end]:+.1f}" if end in signoff else "not timed")
        for _, slacks in columns:
            value = slacks.get(end)
            if value is None or end not in signoff:
                row += ["missing" if value is None else f"{value:+.1f}", ""]
                missing += value is None
            else:
                row += [f"{value:+.1f}", f"{value - signoff[end]:+.1f}"]
        rows.append(row)

    header = ["Endpoint"] + (["Startpoint"] if arguments.starts else []) + ["Sign-off"]
    for name, _ in columns:
        header += [name, "Difference"]
    widths = [max(len(line[index]) for line in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    if missing:
        fail(f"{missing} endpoints have no flow slack")


def main():
    parser = argparse.ArgumentParser(description="Set the flow's endpoint slacks beside sign-off's.")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("endpoints", help="list sign-off's worst endpoints for compare_slack.tcl")
    listing.add_argument("--signoff", action="append", required=True, metavar="SIDE=STA_TSV")
    listing.add_argument("--flow", action="append", metavar="SIDE=SCENE=LOG")
    listing.add_argument("--count", type=int, default=20)
    listing.add_argument("--port-count", type=int, default=0,
                         help="also list this many worst paths from input ports, and as many to outputs")
    listing.add_argument("--out", required=True)
    listing.set_defaults(run=endpoints)

    report = commands.add_parser("table", help="print a table of sign-off's and the flow's slacks")
    report.add_argument("--signoff", required=True, metavar="STA_TSV")
    report.add_argument("--flow", action="append", required=True, metavar="NAME=LOG")
    report.add_argument("--side", choices=sorted(SIDES), required=True)
    report.add_argument("--scene", required=True)
    report.add_argument("--count", type=int, default=20)
    report.add_argument("--starts", action="store_true", help="add sign-off's startpoint of each endpoint")
    report.set_defaults(run=table)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
