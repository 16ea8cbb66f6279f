import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} is not in the netlist's port list")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port's drivers stay on a wire of the same name, which nothing reads.
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def link_tree(source, target):
    os.makedirs(target)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isdir(path):
            link_tree(path, os.path.join(target, name))
            continue
        try:
            os.link(path, os.path.join(target, name))
        except OSError:
            shutil.copy2(path, os.path.join(target, name))


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--template", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--hold", nargs="*", default=[], help="input=value, held in the comparison")
parser.add_argument("--remove-port", nargs="*", default=[])
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=3600)
parser.add_argument("--synthesis", default="gatesyn")
parser.add_argument("--checker", default="eqcheck")
args = parser.parse_args()

# INPUTS
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# work folder with everything it reads one folder below.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
for path in [args.netlist, args.template, *args.rtl, *args.lib]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if not os.path.isfile(os.path.join(args.stages, "ladder.txt")):
    fail(f"no synthesis stages in {args.stages}")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# REFERENCE
reference = [args.synthesis, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
             "--findings", os.path.join(inputs, "ref.findings")]
for library in args.lib:
    reference += ["--lib", library]
for port in args.remove_port:
    reference += ["--remove-port", port]
with open(os.path.join(work, "ref.log"), "w") as log:
    status = subprocess.run(reference + args.rtl, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
    fail(f"the reference was not written (exit {status}), see {work}/ref.log")

# NETLIST
with open(args.netlist) as source:
    netlist = remove_ports(source.read(), args.top, args.remove_port)
with open(os.path.join(inputs, "net.v"), "w") as target:
    target.write(netlist)
link_tree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

# JOB
constants = []
for hold in args.hold:
    name, _, value = hold.partition("=")
    if value not in ("0", "1"):
        fail(f"bad held input {hold}")
    constants.append(f"{name}: {value}")
with open(args.template) as source:
    job = string.Template(source.read()).substitute(
        top=args.top,
        libraries=quoted(os.path.realpath(library) for library in args.lib),
        clocks=quoted(args.clock),
        constants=", ".join(constants),
        threads=args.threads,
        budget=args.budget)
with open(os.path.join(work, "job.yaml"), "w") as target:
    target.write(job)

# CHECK
print(f"equivalence of {args.netlist} against the RTL in {work}")
start = time.time()
with open(os.path.join(work, "eqcheck.out"), "w") as log:
    status = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work, stdout=log,
                            stderr=subprocess.STDOUT).returncode
elapsed = time.time() - start

# RESULT
# Only exit 0 is a proof. Exit 2 (no answer within the budget) fails like a difference.
with open(os.path.join(work, "eqcheck.out")) as log:
    lines = log.read().splitlines()
for line in lines:
    if "Verdict:" in line or "Found difference" in line or "diagnosis:" in line:
        print(line.split("] ", 3)[-1])
report_path = os.path.join(work, "report.json")
if os.path.isfile(report_path):
    with open(report_path) as source:
        report = json.load(source)
    resources = report.get("resources") or {}
    counted = report.get("counted") or {}
    print(f"EQUIVALENCE exit {status}, wall {resources.get('wall_s', elapsed):.0f} s, "
          f"cpu {resources.get('cpu_s', 0):.0f} s, peak {resources.get('peak_rss_mb', 0)} MB, "
          f"outputs {counted.get('outputs_compared')}, macro pins {counted.get('box_pins_compared')}")
else:
    print(f"EQUIVALENCE exit {status}, wall {elapsed:.0f} s, no report")
if status != 0:
    print(f"FAIL: not proved equivalent, see {work}/eqcheck.log")
sys.exit(1 if status < 0 else status)
