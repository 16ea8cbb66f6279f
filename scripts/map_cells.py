import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
parser.add_argument("--out", required=True, help="folder for the renamed copies and their file list")
parser.add_argument("--clock-to-output", default="0.05", help="ns added behind every flop and latch output")
arguments = parser.parse_args()

sources = sorted(glob.glob(os.path.join(arguments.kit, "*RVT*.v")))
if not sources:
    sys.exit(f"map_cells: no RVT models in {arguments.kit}")

# STORAGE OUTPUT DELAY
# In a zero-delay simulation a flop behind a deeper clock tree would take its neighbour's new value, so every
# flop and latch output gets a small delay. Clock gate outputs stay at zero delay, like the tree buffers.
storage_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)

os.makedirs(arguments.out, exist_ok=True)
written = []
for vt in ("L", "SL"):
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
        text, count = storage_output.subn(rf"\1buf #({arguments.clock_to_output}) (\2, \3);", text)
        if "SEQ" in source and count == 0:
            sys.exit(f"map_cells: no storage output found in {source}")
        target = os.path.join(arguments.out, os.path.basename(source).replace("_RVT_", f"_{vt}VT_"))
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)

with open(os.path.join(arguments.out, "cells.f"), "w") as handle:
    handle.write("\n".join(written) + "\n")
print(f"map_cells: {len(written)} files, storage outputs delayed by {arguments.clock_to_output} ns")
