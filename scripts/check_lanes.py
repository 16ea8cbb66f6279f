import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lane_reach  # noqa: E402

BEATS = 33
# The alias count asks more of the vectors than the specification does, so it is printed as a figure and never
# fails the check.
REPORTED = ("alias",)
REACH = re.compile(r"^REACH (\w+) (\d+) (\w+) ([0-9a-f]+)$")


def expected_items():
    found = {name: [lane_reach.bit(name, item) for item in lane_reach.items(name)] for name in lane_reach.CLASSES}
    found["iteration"] = [0]
    found["unload"] = list(range(BEATS))
    return found


def label(name, position):
    if name == "iteration":
        return "a decode past iteration 32"
    if name == "unload":
        return f"beat {position}"
    item = next(item for item in lane_reach.items(name) if lane_reach.bit(name, item) == position)
    return lane_reach.item_name(name, item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="write every item's count of cases here")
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
        seen = 0
        for number, line in enumerate(lines, 1):
            if not line.startswith("REACH"):
                continue
            match = REACH.match(line)
            if not match or match.group(3) not in expected:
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
            seen += 1
        if seen == 0:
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
            shown = ", ".join(label(name, position) for position in missing[:12])
            more = f" and {len(missing) - 12} more" if len(missing) > 12 else ""
            problems.append(f"{name}: {len(missing)} items reached by no case: {shown}{more}")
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
