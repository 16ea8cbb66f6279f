import argparse
import collections
import fnmatch
import os
import re
import statistics
import sys

ROUTING_COMMANDS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")

# Data groups in order of precedence, each by the modules at the two ends of a net's logic cone.
DATA_GROUPS = [
    ("APP read", lambda ends: {"app read", "app register"} >= ends),
    ("forward rotator", lambda ends: "rotator" in ends or "app register" in ends),
    ("inverse rotator", lambda ends: "inverse_rotator" in ends),
    ("APP write", lambda ends: "app write" in ends or "app macro" in ends),
    ("V2C FIFO", lambda ends: "fifo" in ends),
    ("lanes and register file", lambda ends: ends & {"lanes", "state_rf", "state_memory"}),
]


def fail(message):
    sys.exit(f"congestion_nets: {message}")


def read_lefs(paths):
    pins = {}
    sizes = {}
    blocks = set()
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                pin = None if words[1] == pin else pin
                master = None if words[1] == master else master
    if not pins:
        fail("no MACRO in the LEF files")
    return pins, sizes, blocks


def read_report(path):
    text = open(path).read()
    entries = re.findall(r"violation type: (Horizontal|Vertical) congestion\n\s*srcs:([^\n]*)\n"
                         r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(entries) != text.count("violation type:"):
        fail(f"{path}: parsed {len(entries)} of {text.count('violation type:')} entries")
    if not entries:
        fail(f"{path}: no congested gcell edge")
    return [{"direction": kind[0], "nets": [name.replace("\\", "") for name in re.findall(r"net:(\S+)", nets)],
             "capacity": int(capacity), "usage": int(usage), "overflow": int(overflow),
             "box": [float(value) for value in box]}
            for kind, nets, capacity, usage, overflow, *box in entries]


def read_def(path):
    design = {"components": {}, "ports": {}, "nets": {}, "gcell": {}}
    declared = {}
    section = None
    statement = []
    for line in open(path):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[k]) for k in (2, 3, 6, 7)]
            elif words[0] == "GCELLGRID":
                design["gcell"][words[1]] = int(words[6])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[:2] == ["END", section]:
            read = len(design[{"COMPONENTS": "components", "PINS": "ports", "NETS": "nets"}[section]])
            if read != declared[section]:
                fail(f"{path}: read {read} of {declared[section]} {section}")
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            place = statement.index("(") if "(" in statement else None
            location = (int(statement[place + 1]), int(statement[place + 2])) if place else None
            design["components"][statement[1]] = {"master": statement[2], "location": location}
        elif section == "PINS":
            fields = dict(zip(statement, statement[1:]))
            placed = [k for k, word in enumerate(statement) if word in ("PLACED", "FIXED")]
            location = (int(statement[placed[0] + 2]), int(statement[placed[0] + 3])) if placed else None
            design["ports"][statement[1]] = {"net": fields["NET"], "direction": fields.get("DIRECTION"),
                                             "location": location}
        else:
            design["nets"][statement[1]] = read_net(statement)
        statement = []
    if "units" not in design or "die" not in design or set(design["gcell"]) != {"X", "Y"}:
        fail(f"{path}: no UNITS, DIEAREA or GCELLGRID")
    if set(declared) != {"COMPONENTS", "PINS", "NETS"} or section:
        fail(f"{path}: no complete COMPONENTS, PINS and NETS sections")
    return design


def read_net(words):
    net = {"pins": [], "use": "SIGNAL", "wires": []}
    k = 2
    while k < len(words) and words[k] == "(":
        net["pins"].append((words[k + 1], words[k + 2]))
        k += 4
    layer = None
    points = []
    while k < len(words):
        word = words[k]
        if word in ROUTING_COMMANDS or word in ("+", ";"):
            add_wire(net, layer, points)
            layer, points = None, []
            if word in ROUTING_COMMANDS:
                layer = words[k + 1]
                k += 1
            elif word == "+" and words[k + 1] == "USE":
                net["use"] = words[k + 2]
        elif word == "(" and layer:
            end = words.index(")", k)
            points.append(words[k + 1:end])
            k = end
        elif word == "RECT":
            k = words.index(")", k)
        k += 1
    return net


def add_wire(net, layer, points):
    if not layer or len(points) < 2:
        return
    x, y = int(points[0][0]), int(points[0][1])
    for point in points[1:]:
        next_x = x if point[0] == "*" else int(point[0])
        next_y = y if point[1] == "*" else int(point[1])
        if (next_x, next_y) != (x, y):
            net["wires"].append((layer, min(x, next_x), min(y, next_y), max(x, next_x), max(y, next_y)))
        x, y = next_x, next_y


# The APP memory's read side (macro outputs and read register) and write side (write register and macro
# inputs) feed different rotators, so they are told apart. Other modules go by their instance names.
def endpoint(inst, pin, components, pins):
    if inst == "PIN":
        return "port"
    parts = inst.split(".")
    if len(parts) < 2 or re.match("BUF|HB", components[inst]["master"]):
        return None
    module = (parts[1] if parts[0] in ("u_decoder", "u_registers") else parts[0]).removeprefix("u_")
    if module != "app":
        return module
    if parts[-1] == "u_macro":
        return "app read" if pins[components[inst]["master"]].get(pin) == "OUTPUT" else "app macro"
    return "app register" if parts[-1].startswith("app_q") else "app write"


def classifier(design, pins, sizes, middle_pattern):
    components, ports, nets = design["components"], design["ports"], design["nets"]
    middle_x = (design["die"][0] + design["die"][2]) / 2

    # CONNECTIVITY
    driver = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            direction = ports[pin]["direction"] if inst == "PIN" else pins[components[inst]["master"]].get(pin)
            if direction == ("INPUT" if inst == "PIN" else "OUTPUT"):
                driver[name] = (inst, pin)
                outputs[inst].append(name)
            elif direction in ("INPUT", "OUTPUT"):
                sinks[name].append((inst, pin))
                inputs[inst].append(name)

    def is_buffer(inst, pattern="BUF|HB"):
        return inst != "PIN" and re.match(pattern, components[inst]["master"]) is not None

    def leaves(name):
        found = []
        for inst, pin in sinks[name]:
            found.extend([leaf for out in outputs[inst] for leaf in leaves(out)] if is_buffer(inst) else [(inst, pin)])
        return found

    def root(name):
        inst, pin = driver.get(name, (None, None))
        while inst is not None and is_buffer(inst):
            inst, pin = driver.get(inputs[inst][0], (None, None))
        return inst, pin

    # MODULE CONES
    # Synthesized gates carry no hierarchy in their names, so a net takes the modules of the named cells (flops,
    # macros) and ports at the far ends of its logic cone.
    cones = {}

    def cone(name, backward):
        if (name, backward) in cones:
            return cones[(name, backward)]
        cones[(name, backward)] = frozenset()
        ends = [driver[name]] if backward and name in driver else [] if backward else sinks[name]
        found = set()
        for inst, pin in ends:
            module = endpoint(inst, pin, components, pins)
            if module:
                found.add(module)
            else:
                for net in inputs[inst] if backward else outputs[inst]:
                    found |= cone(net, backward)
        cones[(name, backward)] = frozenset(found)
        return cones[(name, backward)]

    # NET KINDS
    distances = {}
    for name, component in components.items():
        if fnmatch.fnmatchcase(name, middle_pattern) and component["location"]:
            center = component["location"][0] + sizes[component["master"]][0] * design["units"] / 2
            distances[name] = abs(center - middle_x)
    if not distances:
        fail(f"no placed macro matches {middle_pattern}")
    middle_macro = min(distances, key=distances.get)
    scan_enable = set()
    if "scan_en" not in ports:
        fail("no scan_en port in the DEF")
    frontier = [ports["scan_en"]["net"]]
    while frontier:
        name = frontier.pop()
        scan_enable.add(name)
        frontier.extend(out for inst, pin in sinks[name] if is_buffer(inst, "BUF|HB|INV") for out in outputs[inst])

    def is_scan(inst, pin):
        return pin.startswith("scan_out") if inst == "PIN" else pin == "SI" or inst.startswith("scan_")

    def kind(name):
        if nets[name]["use"] == "CLOCK":
            return "clock", "clock"
        ends = leaves(name)
        start_inst, start_pin = root(name)
        if name in scan_enable or (ends and all(pin == "SE" for inst, pin in ends)):
            return "scan_en tree", "scan_en"
        if (start_inst == "PIN" and start_pin.startswith("scan_in")) or (ends and all(is_scan(*end) for end in ends)):
            return "scan chains", "scan chain"
        if middle_macro in [start_inst] + [inst for inst, pin in ends]:
            return "middle state macro pins", "middle state macro"
        source = cone(name, True)
        target = cone(name, False)
        pair = " ".join(sorted(source)) + " > " + " ".join(sorted(target))
        for group, test in DATA_GROUPS:
            if test(source | target):
                return group, pair
        return "control and other", pair

    kinds = {}

    def kind_of(name):
        if name not in kinds:
            kinds[name] = kind(name)
        return kinds[name]

    return kind_of, middle_macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--middle-macro", default="*state*u_macro")
    parser.add_argument("--pairs", type=int, default=15)
    parser.add_argument("--banks", default=r"u_decoder\.u_(app|rotator|inverse_rotator)\.\w+")
    args = parser.parse_args()
    for path in [args.def_file, args.report] + args.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    pins, sizes, blocks = read_lefs(args.lef)
    entries = read_report(args.report)
    design = read_def(args.def_file)
    components, ports, nets = design["components"], design["ports"], design["nets"]
    units = design["units"]
    step = design["gcell"]["X"]
    middle_x = (design["die"][0] + design["die"][2]) / 2
    middle_y = (design["die"][1] + design["die"][3]) / 2
    missing = sorted({c["master"] for c in components.values()} - set(pins))
    if missing:
        fail(f"no LEF for {len(missing)} masters, such as {missing[0]}")
    unknown = sorted({name for entry in entries for name in entry["nets"]} - set(nets))
    if unknown:
        fail(f"{len(unknown)} nets of the report are not in the DEF, such as {unknown[0]}")
    kind_of, middle_macro = classifier(design, pins, sizes, args.middle_macro)

    def crosses_middle(name):
        xs = [ports[pin]["location"][0] if inst == "PIN" else
              components[inst]["location"][0] + sizes.get(components[inst]["master"], (0, 0))[0] * units / 2
              for inst, pin in nets[name]["pins"]
              if (ports[pin]["location"] if inst == "PIN" else components[inst]["location"])]
        return bool(xs) and min(xs) < middle_x < max(xs)

    # REGIONS
    macro_boxes = []
    for name, component in components.items():
        if component["master"] in blocks and component["location"]:
            width, height = sizes[component["master"]]
            lx, ly = component["location"]
            label = re.sub(r"u_decoder\.u_(\w+)\.g_macro\[(\d+)\].*", r"\1 macro \2", name)
            macro_boxes.append((lx, ly, lx + width * units, ly + height * units, "over " + label))

    row_bottom = min(ly for lx, ly, ux, uy, label in macro_boxes if ly > middle_y)
    row_top = max(uy for lx, ly, ux, uy, label in macro_boxes)

    def region(entry):
        x = (entry["box"][0] + entry["box"][2]) / 2 * units
        y = (entry["box"][1] + entry["box"][3]) / 2 * units
        for lx, ly, ux, uy, label in macro_boxes:
            if lx <= x <= ux and ly <= y <= uy:
                return label
        return "north band" if y > row_top else "between row macros" if y > row_bottom else "below the macro row"

    # CONGESTED EDGES
    # A wire counts once on each congested gcell edge that it crosses, per net, layer and track.
    hot = {}
    for entry in entries:
        hot[(entry["direction"], round(entry["box"][0] * units / step), round(entry["box"][1] * units / step))] = entry
    tracks = collections.defaultdict(set)
    for name, net in nets.items():
        for layer, x1, y1, x2, y2 in net["wires"]:
            if y1 == y2:
                for column in range(x1 // step, x2 // step + 1):
                    if x1 <= (column + 1) * step <= x2 and ("H", column, y1 // step) in hot:
                        tracks[("H", column, y1 // step)].add((name, layer, y1))
            else:
                for row in range(y1 // step, y2 // step + 1):
                    if y1 <= (row + 1) * step <= y2 and ("V", x1 // step, row) in hot:
                        tracks[("V", x1 // step, row)].add((name, layer, x1))
    if not tracks:
        fail("no routed wire crosses a congested gcell edge")
    middle_cut = collections.Counter()
    for name, net in nets.items():
        levels = {(layer, y1) for layer, x1, y1, x2, y2 in net["wires"] if y1 == y2 and x1 <= middle_x <= x2}
        if levels:
            middle_cut[kind_of(name)[0]] += len(levels)

    # SHARES
    listed = collections.Counter()
    listed_nets = collections.defaultdict(set)
    for entry in entries:
        for name in entry["nets"]:
            listed[kind_of(name)[0]] += 1
            listed_nets[kind_of(name)[0]].add(name)
    routed = collections.Counter()
    layer_total = collections.Counter()
    crossing = collections.Counter()
    by_region = collections.Counter()
    region_total = collections.Counter()
    pairs = collections.Counter()
    for key, used in tracks.items():
        place = region(hot[key])
        for name, layer, coordinate in used:
            group, pair = kind_of(name)
            routed[(group, layer + " " + key[0])] += 1
            routed[group] += 1
            layer_total[layer + " " + key[0]] += 1
            crossing[group] += crosses_middle(name)
            by_region[(place, group)] += 1
            region_total[place] += 1
            pairs[pair] += 1

    total = sum(layer_total.values())
    print(f"report: {len(entries)} congested gcell edges, {sum(e['direction'] == 'H' for e in entries)} horizontal, "
          f"{sum(e['overflow'] for e in entries)} tracks over, usage {sum(e['usage'] for e in entries)} "
          f"of capacity {sum(e['capacity'] for e in entries)}, {sum(listed.values())} net crossings listed")
    print(f"routed: {total} tracks cross those edges; middle state macro {middle_macro}")
    layers = sorted(layer_total)
    groups = sorted({group for place, group in by_region}, key=lambda g: -routed[g])
    print(f"\n{'group':26s} {'nets':>5s} {'listed':>7s} {'routed':>7s} {'middle':>7s} {'cut':>5s}" +
          "".join(f" {layer:>7s}" for layer in layers))
    for group in groups:
        print(f"{group:26s} {len(listed_nets[group]):5d} {100 * listed[group] / sum(listed.values()):6.1f}% "
              f"{100 * routed[group] / total:6.1f}% {100 * crossing[group] / max(routed[group], 1):6.1f}% "
              f"{middle_cut[group]:5d}" +
              "".join(f" {100 * routed[(group, layer)] / layer_total[layer]:6.1f}%" for layer in layers))
    print(f"{'tracks':26s} {'':5s} {sum(listed.values()):7d} {total:7d} {'':7s} {sum(middle_cut.values()):5d}" +
          "".join(f" {layer_total[layer]:7d}" for layer in layers))

    places = sorted(region_total, key=lambda p: -region_total[p])
    print(f"\n{'region':26s} {'edges':>6s} {'over':>5s} {'tracks':>7s}" + "".join(f" {g[:9]:>9s}" for g in groups))
    for place in places:
        chosen = [entry for entry in entries if region(entry) == place]
        print(f"{place:26s} {len(chosen):6d} {sum(e['overflow'] for e in chosen):5d} {region_total[place]:7d}" +
              "".join(f" {100 * by_region[(place, g)] / region_total[place]:8.1f}%" for g in groups))

    print(f"\n{'source modules > sink modules':70s} {'routed':>7s}")
    for pair, count in pairs.most_common(args.pairs):
        print(f"{pair[:70]:70s} {100 * count / total:6.1f}%")

    # REGISTER BANKS
    banks = collections.defaultdict(list)
    for name, component in components.items():
        match = re.fullmatch(rf"({args.banks})\[\d+\]\$_\w+", name)
        if match and component["location"]:
            banks[match.group(1)].append(component["location"])
    if not banks:
        fail(f"no register matches {args.banks}")
    print(f"\n{'register bank':40s} {'bits':>5s} {'x 10%':>7s} {'x 50%':>7s} {'x 90%':>7s} {'y 50%':>7s}")
    for bank, places in sorted(banks.items()):
        xs = statistics.quantiles([x / units for x, y in places], n=10)
        print(f"{bank:40s} {len(places):5d} {xs[0]:7.1f} {xs[4]:7.1f} {xs[8]:7.1f} "
              f"{statistics.median(y / units for x, y in places):7.1f}")


if __name__ == "__main__":
    main()
