"""Count setup endpoints by path class from sign-off's endpoint table, and break the worst path of each class
into cell delay, wire delay and clock skew."""
import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

# PATH CLASSES
# The first class whose start and end patterns match takes the endpoint. A port has no pin part.
CLASSES = [
    ("crossings", r"u_registers\.u_(config|snapshot)_send\.|u_crossing_reset_", r"\.u_sync_(request|acknowledge)\.meta|u_(config|snapshot)_receive\.data"),
    ("ports", r"^[^/]*$", r""),
    ("ports", r"", r"^[^/]*$"),
    ("register file read into the lanes", r"u_state_rf\.", r"u_lanes\."),
    ("lanes into the register-file write", r"u_lanes\.", r"u_state_rf\."),
    ("register file, other", r"u_state_rf\.", r""),
    ("register file, other", r"", r"u_state_rf\."),
    ("lane loop", r"u_lanes\.", r"u_lanes\."),
    ("rotator", r"u_rotator\.", r""),
    ("rotator", r"", r"u_rotator\."),
    ("inverse rotator", r"u_inverse_rotator\.", r""),
    ("inverse rotator", r"", r"u_inverse_rotator\."),
    ("APP and FIFO macros", r"g_macro\[", r""),
    ("APP and FIFO macros", r"", r"g_macro\["),
    ("ranking", r"u_ranking\.", r""),
    ("ranking", r"", r"u_ranking\."),
]


def unit(name):
    """The block a register belongs to, as the first two levels of its name."""
    parts = re.sub(r"\[\d+\]", "", name.split("/")[0]).split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def classify(start, end):
    for label, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return label
    return "other: " + unit(end)


def read_endpoints(path, delay):
    """Setup (max) or hold (min) slack of every endpoint, with its start, from sign-off's sta.tsv."""
    ends = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL: {path}: unread slack line: {line.rstrip()}")
            ends.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not ends:
        sys.exit(f"FAIL: {path}: no {delay} slack lines")
    return ends


def count(ends, below):
    table = collections.defaultdict(lambda: [0, None, None, 0.0])
    for slack, end, start in ends:
        row = table[classify(start, end)]
        if slack < below:
            row[0] += 1
            row[3] += slack - below
        if row[1] is None or slack < row[1]:
            row[1], row[2] = slack, (start, end)
    return table


# PATH DETAIL
# Each worst path is reported in full, clock paths included, in one OpenROAD session on the layout and the
# parasitics that sign-off extracted.
def detail_script(database, spef, libraries, sdc, pairs):
    lines = ["suppress_message STA 1212"]
    lines += [f"read_liberty {lib}" for lib in libraries]
    lines += [f"read_db {database}", f"read_spef {spef}", "set ::clock_tree_built 1", f"read_sdc {sdc}"]
    for start, end in pairs:
        start_pin = f"[get_ports {{{start}}}]" if "/" not in start else f"[get_pins {{{start}}}]"
        end_pin = f"[get_ports {{{end}}}]" if "/" not in end else f"[get_pins {{{end}}}]"
        lines.append(f"puts {{PATH {{{start}}} {{{end}}}}}")
        lines.append(f"report_checks -path_delay max -from {start_pin} -to {end_pin} -format full_clock_expanded "
                     "-fields {input_pins} -digits 2")
        lines.append("puts {END PATH}")
    return "\n".join(lines) + "\n"


LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def split_path(text):
    """Cell and wire delay of the data path, the launch and capture clock latencies, the reconvergence credit and
    the cells, from one full_clock_expanded report. A pin of the instance on the line before is an output, whose
    delay is the cell's; any other pin's delay is the wire's."""
    start = re.search(r"Startpoint: (\S+)", text).group(1)
    end = re.search(r"Endpoint: (\S+)", text).group(1)
    cell = wire = credit = 0.0
    launch = capture = edge = None
    cells = []
    phase = "launch"
    previous = None
    for line in text.splitlines():
        if "data arrival time" in line:
            phase = "capture"
            continue
        if phase == "capture":
            clock = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", line)
            if clock and edge is None:
                edge = float(clock.group(1))
            if "clock reconvergence pessimism" in line:
                credit = float(line.split()[0])
        match = LINE.match(line)
        if not match:
            continue
        delay, time, pin, master = float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)
        instance = pin.rpartition("/")[0]
        if phase == "launch":
            if instance == start or pin == start:
                phase = "data"
                if instance == start:
                    launch = time
                previous = instance or pin
            continue
        if phase == "data":
            if instance and instance == previous:
                cell += delay
                cells.append(master)
            else:
                wire += delay
            previous = instance
        elif phase == "capture" and instance == end and edge is not None:
            capture = time - edge
    return cell, wire, launch, capture, credit, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--below", type=float, default=0.0, help="ps: an endpoint below this slack counts as failing")
    parser.add_argument("--hold", action="store_true", help="count hold (min) endpoints instead of setup")
    parser.add_argument("--database", help="layout database for the path detail")
    parser.add_argument("--spef", help="parasitics of the corner")
    parser.add_argument("--sdc", help="constraints of the mode")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the corner")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--log", help="where the detail session's report goes")
    args = parser.parse_args()

    ends = read_endpoints(args.tsv, "min" if args.hold else "max")
    table = count(ends, args.below)
    total = sum(row[0] for row in table.values())
    print(f"CLASSES {len(ends)} endpoints, {total} below {args.below:+.1f} ps, from {args.tsv}")
    print(f"{'class':40s} {'failing':>8s} {'worst ps':>9s} {'TNS ps':>10s}  worst path")
    ordered = sorted(table.items(), key=lambda item: item[1][1])
    for label, (failing, worst, pair, tns) in ordered:
        print(f"{label:40s} {failing:8d} {worst:9.1f} {tns:10.1f}  {pair[0]} -> {pair[1]}")

    if not args.database:
        return
    for name in ("spef", "sdc"):
        if not getattr(args, name) or not Path(getattr(args, name)).exists():
            sys.exit(f"FAIL: --{name} is missing or absent")
    pairs = [row[2] for label, row in ordered if row[0] > 0]
    script = detail_script(args.database, args.spef, args.liberty, args.sdc, pairs)
    log = Path(args.log or "path_classes.log")
    tcl = log.with_suffix(".tcl")
    tcl.write_text(script)
    result = subprocess.run([args.openroad, "-no_splash", "-no_init", "-exit", str(tcl)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"FAIL: the detail session stopped with status {result.returncode}, see {log}")
    blocks = re.findall(r"PATH \{(.*?)\} \{(.*?)\}\n(.*?)END PATH", result.stdout, re.S)
    if len(blocks) != len(pairs):
        sys.exit(f"FAIL: {len(blocks)} paths reported of {len(pairs)}, see {log}")
    print()
    print(f"{'class':40s} {'slack':>7s} {'cells':>6s} {'cell ps':>8s} {'wire ps':>8s} {'launch':>7s} {'capture':>8s} {'skew':>6s} {'CRPR':>5s}  cells on the path")
    by_pair = {(start, end): text for start, end, text in blocks}
    for label, (failing, worst, pair, tns) in ordered:
        if failing == 0:
            continue
        text = by_pair[pair]
        if "No paths found" in text:
            sys.exit(f"FAIL: no path from {pair[0]} to {pair[1]}, see {log}")
        cell, wire, launch, capture, credit, cells = split_path(text)
        clocks = f"{'':>7s} {'':>8s} {'':>6s}" if launch is None or capture is None else \
            f"{launch:7.1f} {capture:8.1f} {capture - launch:6.1f}"
        counts = collections.Counter(re.sub(r"_ASAP7_75t_", "_", master) for master in cells)
        summary = ", ".join(f"{n}x {m}" for m, n in counts.most_common(6))
        print(f"{label:40s} {worst:7.1f} {len(cells):6d} {cell:8.1f} {wire:8.1f} {clocks} {credit:5.1f}  {summary}")


if __name__ == "__main__":
    main()
