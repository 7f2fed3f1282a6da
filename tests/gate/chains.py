#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="trace the scan chains of a gate-level netlist of lce")
parser.add_argument("netlist")
parser.add_argument("cells", help="simulation library, read for the output pins of each cell")
parser.add_argument("--table", required=True, help="chain table written for the shift testbench")
args = parser.parse_args()

CHAINS = 16
MANAGEMENT_CHAIN = 15
CLOCK_CODES = {"clk": 0, "mgmt_clk": 1}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


# output pins of every cell
outputs = {}
with open(args.cells) as cells:
    for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule\b", cells.read(), re.S | re.M):
        pins = set()
        for chunk in re.findall(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|;|\))", body, re.S):
            pins.update(re.findall(r"\b[A-Za-z_]\w*\b", chunk))
        outputs[module] = pins - {"reg", "wire"}

with open(args.netlist) as netlist:
    text = netlist.read()

# instances, drivers and loads
cell_of = {}
pins_of = {}
driver = {}
loads = defaultdict(list)
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
for found in instance.finditer(text):
    cell, name, body = found.group(1), net_name(found.group(2)), found.group(3)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    cell_of[name] = cell
    pins = {pin: net_name(net) for pin, net in connection.findall(body) if net.strip()}
    pins_of[name] = pins
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

aliases = {}
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    aliases[net_name(right)] = net_name(left)

unknown = sorted({cell for cell in cell_of.values() if cell not in outputs})
if unknown:
    sys.exit("no model for " + " ".join(unknown))

scan_flops = {name for name, cell in cell_of.items() if cell.startswith("SDF")}
if not scan_flops:
    sys.exit("no scan flops in the netlist")


def clock_of(flop):
    net = pins_of[flop].get("CLK")
    for _ in range(64):
        if net is None:
            return "none"
        if net in CLOCK_CODES:
            return net
        if net not in driver:
            return "undriven"
        source, _pin = driver[net]
        cell = cell_of[source]
        if cell.startswith("ICG"):
            net = pins_of[source].get("CLK")
        elif PASS_THROUGH.match(cell):
            net = pins_of[source].get("A")
        else:
            return source
    return "too deep"


# the next SI pin or the chain's port, across buffers and inverters
def successors(net, port):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen or len(seen) > 256:
            continue
        seen.add(net)
        if net == port or aliases.get(net) == port:
            found.append(("port", port, inverted))
        for name, pin in loads[net]:
            cell = cell_of[name]
            if pin == "SI" and name in scan_flops:
                found.append(("flop", name, inverted))
            elif PASS_THROUGH.match(cell) and pin == "A":
                output = pins_of[name].get("Y")
                if output:
                    pending.append((output, inverted + cell.startswith("INV")))
    return found


chains = []
chained = defaultdict(list)
failures = 0
for chain in range(CHAINS):
    expected = "mgmt_clk" if chain == MANAGEMENT_CHAIN else "clk"
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    clocks = set()
    problem = ""
    while True:
        found = successors(net, port)
        if len(found) != 1:
            problem = f"{net} continues to {len(found)} places" + (
                "" if not found else " (" + ", ".join(item[1] for item in found[:4]) + ")")
            break
        kind, name, inverted = found[0]
        inverters += inverted
        if kind == "port":
            break
        if name in flops:
            problem = f"loop at {name}"
            break
        flops.append(name)
        chained[name].append(chain)
        clocks.add(clock_of(name))
        net = pins_of[name].get("QN")
        if net is None:
            problem = f"{name}/QN is open"
            break
    if not problem and clocks != {expected}:
        problem = "clocks " + " ".join(sorted(clocks)) + f", expected {expected}"
    if not problem and not flops:
        problem = "no flops"
    clock = " ".join(sorted(clocks)) or "-"
    parity = (len(flops) + inverters) % 2
    chains.append((chain, clock, len(flops), inverters, parity, problem))
    failures += bool(problem)

loose = sorted(scan_flops - set(chained))
shared = sorted(name for name, owners in chained.items() if len(owners) > 1)

print(f"{'chain':>5}  {'clock':<9} {'flops':>6} {'inverters':>9} {'inverting':>9}  trace")
for chain, clock, length, inverters, parity, problem in chains:
    print(f"{chain:>5}  {clock:<9} {length:>6} {inverters:>9} {'yes' if parity else 'no':>9}  "
          f"{'FAIL ' + problem if problem else 'pass'}")
print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}, on none: {len(loose)}, on several: {len(shared)}")
for name in loose[:10]:
    print(f"FAIL  {name} is on no chain ({clock_of(name)})")
failures += bool(loose) + bool(shared)

# one line a chain for $readmemh: length, inverting, clock code
with open(args.table, "w") as table:
    for chain, clock, length, inverters, parity, problem in chains:
        table.write(f"{length:04x} {parity:x} {CLOCK_CODES.get(clock, 15):x}\n")

if failures:
    print(f"scan trace FAIL: {failures} problems")
    sys.exit(1)
print("scan trace pass")
