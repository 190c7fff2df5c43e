#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"swap_links: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: swap_links.py NETLIST CHAIN_LIST POSITION OUTPUT")
netlist_path, chains_path, position, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# two chains of equal length, so that only the patterns can tell them apart
chains = {}
with open(chains_path) as channel:
    for line in channel:
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#"):
            chains.setdefault(int(fields[0]), []).append(fields[2])
pair = None
for first in sorted(chains):
    for second in sorted(chains):
        if first < second and len(chains[first]) == len(chains[second]) > position:
            pair = (first, second)
            break
    if pair:
        break
if pair is None:
    fail(f"no two chains of equal length longer than {position}")

with open(netlist_path) as channel:
    text = channel.read()


# the scan input of one instance, found by name in either Verilog form
def scan_input(name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\s"
    start = re.search(r"^\s+SDFH\S+\s+" + escaped, text, re.MULTILINE)
    if not start:
        fail(f"{name} not found in {netlist_path}")
    end = text.index(";", start.end())
    link = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not link:
        fail(f"{name} has no scan input")
    return link.start(1), link.end(1), link.group(1)


names = [chains[chain][position] for chain in pair]
links = sorted((scan_input(name) for name in names), reverse=True)
later, earlier = links
text = text[:later[0]] + earlier[2] + text[later[1]:]
text = text[:earlier[0]] + later[2] + text[earlier[1]:]
with open(out_path, "w") as channel:
    channel.write(text)
print(f"swap_links: scan inputs of chain {pair[0]} and chain {pair[1]} exchanged at position {position} "
      f"({names[0]}, {names[1]})")
