import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--show", required=True, help="pattern of the bench's lines to print")
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    sys.exit("run_bench: no command")

with open(arguments.log, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
with open(arguments.log, errors="replace") as log:
    lines = [line.rstrip("\n") for line in log]

for line in lines:
    if re.match(arguments.show, line) or line.startswith("BENCH"):
        print(line)

# A run passes only when the simulator exits cleanly and the bench's own last word is a pass. A crash, an
# error or a failed assertion ends it otherwise.
last = next((line for line in reversed(lines) if line.strip()), "")
if status != 0 or last != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
    print(f"FAIL: exit {status}, last line '{last}', log {arguments.log}")
    sys.exit(1)
