"""Compare the pin positions and layers of two DEF files of the block."""
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1)
                pins[name] = {"layer": None, "place": None}
            layer = re.search(r"LAYER (\S+)", line)
            if layer and name and pins[name]["layer"] is None:
                pins[name]["layer"] = layer.group(1)
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if place and name:
                pins[name]["place"] = (int(place.group(2)), int(place.group(3)))
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()
before = read_pins(arguments.before)
after = read_pins(arguments.after)
if not before or not after:
    sys.exit("FAIL: no PINS section in one of the files")
missing = sorted(set(before) ^ set(after))
moved = sorted(name for name in set(before) & set(after) if before[name] != after[name])
print(f"PINS {len(before)} and {len(after)} pins, {len(missing)} in one file only, {len(moved)} moved or on another layer")
for name in moved:
    print(f"PINS {name} {before[name]['layer']} {before[name]['place']} -> {after[name]['layer']} {after[name]['place']}")
for name in missing:
    print(f"PINS {name} in one file only")
