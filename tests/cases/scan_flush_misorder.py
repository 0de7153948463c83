# =============================================================================
# scan_flush_misorder.py : bad netlist with two chain neighbours swapped
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) \S+ (\d+)$")
SCAN_DATA = re.compile(r"\.SCD\(([^)]*)\)")

parser = argparse.ArgumentParser(description="Swap the SCD nets of flops P and P+1 of one chain")
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--chains", required=True, type=Path)
parser.add_argument("--output", required=True, type=Path)
parser.add_argument("--chain", required=True, type=int)
parser.add_argument("--position", required=True, type=int)
arguments = parser.parse_args()

# Neighbours from the chains file
names = []
index = None
for line in arguments.chains.read_text().splitlines():
    match = HEADER.match(line)
    if match:
        index = int(match.group(1))
    elif index == arguments.chain:
        names.append(re.sub(r"\\(.)", r"\1", line.strip()))
if not 0 <= arguments.position < len(names) - 1:
    sys.exit(f"scan_flush_misorder: chain {arguments.chain} has no flops {arguments.position} and "
             f"{arguments.position + 1}")
pair = names[arguments.position:arguments.position + 2]

# SCD pins of both instances
lines = arguments.netlist.read_text().splitlines(keepends=True)
found = {}
for name in pair:
    declared = re.compile(r"^\s*\S+\s+(" + re.escape("\\" + name + " ") + "|" + re.escape(name) + r"\s)")
    start = None
    for number, line in enumerate(lines):
        if declared.match(line):
            start = number
            break
    if start is None:
        sys.exit(f"scan_flush_misorder: no instance {name}")
    for number in range(start, len(lines)):
        if SCAN_DATA.search(lines[number]):
            found[name] = number
            break
        if lines[number].rstrip().endswith(");"):
            sys.exit(f"scan_flush_misorder: {name} has no SCD pin")

first, second = (found[name] for name in pair)
first_net = SCAN_DATA.search(lines[first]).group(1)
second_net = SCAN_DATA.search(lines[second]).group(1)
lines[first] = SCAN_DATA.sub(lambda _: f".SCD({second_net})", lines[first], count=1)
lines[second] = SCAN_DATA.sub(lambda _: f".SCD({first_net})", lines[second], count=1)
arguments.output.write_text("".join(lines))
print(f"scan_flush_misorder: chain {arguments.chain} flops {arguments.position} and "
      f"{arguments.position + 1} exchange SCD nets")
print(f"  {pair[0]} now takes {second_net.strip()}")
print(f"  {pair[1]} now takes {first_net.strip()}")
