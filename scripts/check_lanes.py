import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lane_reach  # noqa: E402

BEATS = 33
LANES = 96
# The alias count asks more of the vectors than the specification does, so it is printed as a figure and never
# fails the check.
REPORTED = ("alias",)
# Pins by polarity are also counted by lane, whatever the slot
BY_LANE = {"negative_lane": "negative", "positive_lane": "positive"}
SHOWN = 8
REACH = re.compile(r"^REACH (\w+) (\d+) (\w+) ([0-9a-f]+)$")
RUN = re.compile(r"^run (\w+), seed")


def expected_items():
    found = {name: [lane_reach.bit(name, item) for item in lane_reach.items(name)] for name in lane_reach.CLASSES}
    found["iteration"] = [0]
    found["unload"] = list(range(BEATS))
    for name in BY_LANE:
        found[name] = list(range(LANES))
    return found


def label(name, position):
    if name == "iteration":
        return "a decode past iteration 32"
    if name == "unload":
        return f"beat {position}"
    if name in BY_LANE:
        return f"lane {position}"
    item = next(item for item in lane_reach.items(name) if lane_reach.bit(name, item) == position)
    return lane_reach.item_name(name, item)


def summary(name, missing):
    # Unreached pins grouped by slot, with the first few positions of each
    if name in ("pin",) + lane_reach.POLARITIES:
        groups = []
        for slot in range(lane_reach.PIN_SLOTS):
            positions = [position - LANES * slot for position in missing if position // LANES == slot]
            if positions:
                more = f" and {len(positions) - SHOWN} more" if len(positions) > SHOWN else ""
                groups.append(f"c{slot} at {len(positions)} positions "
                              f"({', '.join(str(p) for p in positions[:SHOWN])}{more})")
        return "; ".join(groups)
    more = f" and {len(missing) - 12} more" if len(missing) > 12 else ""
    return ", ".join(label(name, position) for position in missing[:12]) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="write every item's count of cases here")
    parser.add_argument("--quiet", action="append", default=[], metavar="RUN",
                        help="a run whose suites hold no reach file, which may print no REACH line")
    parser.add_argument("logs", nargs="+", help="bench logs, one a run")
    arguments = parser.parse_args()

    expected = expected_items()
    counts = {name: Counter() for name in expected}
    problems = []

    # RUN LOGS
    for path in arguments.logs:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        last = next((line for line in reversed(lines) if line.strip()), "")
        if last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
            problems.append(f"{path}: the run did not pass (last line '{last}')")
        run = next((match.group(1) for match in map(RUN.match, lines) if match), None)
        if run is None:
            problems.append(f"{path}: no line names the run")
        seen = 0
        for number, line in enumerate(lines, 1):
            if not line.startswith("REACH"):
                continue
            match = REACH.match(line)
            if not match or match.group(3) not in expected or match.group(3) in BY_LANE:
                problems.append(f"{path}:{number}: unparsed line '{line[:80]}'")
                continue
            name, mask = match.group(3), int(match.group(4), 16)
            allowed = set(expected[name])
            stray = [position for position in range(mask.bit_length()) if mask >> position & 1 and position not in allowed]
            if stray or mask == 0:
                problems.append(f"{path}:{number}: {name} mask holds no item or bits outside the class")
                continue
            for position in allowed:
                if mask >> position & 1:
                    counts[name][position] += 1
            for lane_name, name_by_slot in BY_LANE.items():
                if name == name_by_slot:
                    for lane in {position % LANES for position in allowed if mask >> position & 1}:
                        counts[lane_name][lane] += 1
            seen += 1
        print(f"LANES run {run}: {seen} REACH lines ({path})")
        if seen == 0 and run not in arguments.quiet:
            problems.append(f"{path}: no REACH line")

    # COUNT BY CLASS
    table = []
    for name, positions in expected.items():
        missing = [position for position in positions if counts[name][position] == 0]
        fewest = min(counts[name][position] for position in positions)
        note = " (reported, not checked)" if name in REPORTED else ""
        print(f"LANES {name}: {len(positions) - len(missing)} of {len(positions)} reached, "
              f"fewest cases at one item {fewest}, most {max(counts[name][p] for p in positions)}{note}")
        if missing and name not in REPORTED:
            problems.append(f"{name}: {len(missing)} items reached by no case: {summary(name, missing)}")
        table += [f"{name},{label(name, position)},{counts[name][position]}" for position in positions]

    if arguments.table:
        Path(arguments.table).write_text("class,item,cases\n" + "\n".join(table) + "\n")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("LANES every checked class reached at every lane, slot and position")


if __name__ == "__main__":
    main()
