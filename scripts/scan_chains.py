#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces scan chains and writes the shift bench setup
# ============================================================================
#
# scripts/scan_chains.py <flat netlist json> <top> <output folder>

import json
import re
import sys
from pathlib import Path

LIMIT = 350

json_file, top, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
module = json.load(open(json_file))["modules"][top]
ports = module["ports"]


def port_bits(name):
    port = ports[name]
    bits = port["bits"]
    offset = port.get("offset", 0)
    if port.get("upto"):
        return {offset + len(bits) - 1 - i: bit for i, bit in enumerate(bits)}
    return {offset + i: bit for i, bit in enumerate(bits)}


# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
drivers = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in port_bits(name).items():
            drivers[bit] = ("port", name, index)
for name, cell in module["cells"].items():
    for pin, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                drivers[bit] = ("cell", name, pin)

# scan_en and scan_mode are held at 1 in shift
held_high = {bit for name in ("scan_en", "scan_mode") if name in ports for bit in port_bits(name).values()}


def is_high(bit, depth=0):
    if bit == "1" or bit in held_high:
        return True
    source = drivers.get(bit)
    if depth > 64 or not source or source[0] != "cell":
        return False
    cell = module["cells"][source[1]]
    if re.match(r"(BUF|HB)", cell["type"]):
        return is_high(cell["connections"]["A"][0], depth + 1)
    if re.match(r"TIEHI", cell["type"]):
        return True
    return False


# ----------------------------------------------------------------------------
# Trace from each chain output back to its input
# ----------------------------------------------------------------------------
def trace(bit):
    inverted = 0
    flops = []
    seen = set()
    while True:
        if bit in ("0", "1", "x", "z"):
            return None, f"constant {bit} on the path", flops, inverted
        source = drivers.get(bit)
        if source is None:
            return None, "undriven net on the path", flops, inverted
        if source[0] == "port":
            if source[1] != "scan_in":
                return None, f"reaches input {source[1]}[{source[2]}]", flops, inverted
            flops.reverse()
            return source[2], "", flops, inverted
        name, pin = source[1], source[2]
        if name in seen:
            return None, f"loop at {name}", flops, inverted
        seen.add(name)
        cell = module["cells"][name]
        kind = cell["type"]
        links = cell["connections"]
        if re.match(r"SDF[HL]", kind):
            flops.append((name, kind.startswith("SDFL")))
            inverted ^= pin == "QN"
            bit = links["SI"][0]
        elif re.match(r"(BUF|HB)", kind):
            bit = links["A"][0]
        elif re.match(r"INV", kind):
            inverted ^= 1
            bit = links["A"][0]
        elif re.match(r"N?AND[0-9]", kind):
            inputs = [links[p][0] for p, d in cell["port_directions"].items() if d == "input"]
            open_inputs = [b for b in inputs if not is_high(b)]
            if len(open_inputs) != 1:
                return None, f"gate {name} ({kind}) is not held open by scan_en", flops, inverted
            inverted ^= kind.startswith("NAND")
            bit = open_inputs[0]
        else:
            return None, f"reaches {name} ({kind})", flops, inverted


def cycles(flops):
    # Half periods after the rising edge that launches a bit: a falling-edge
    # flop takes the next odd count, a rising-edge flop the next even one.
    time = 0
    for _, falling in flops:
        time += 1 if (time % 2 == 0) == falling else 2
    return time // 2


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
failures = 0
chains = []
if "scan_out" not in ports or "scan_in" not in ports:
    print(f"FAIL  scan_chains            {top} has no scan_in or scan_out port")
    sys.exit(1)

for out_index, bit in sorted(port_bits("scan_out").items()):
    in_index, problem, flops, inverted = trace(bit)
    label = f"scan_out[{out_index}]"
    if in_index is None:
        failures += 1
        print(f"FAIL  trace  {label:<14} broken after {len(flops)} flops: {problem}")
        continue
    falling = sum(1 for _, f in flops if f)
    too_long = len(flops) > LIMIT
    empty = not flops
    failures += too_long or empty
    verdict = "FAIL" if too_long or empty else "PASS"
    print(f"{verdict}  trace  {label:<14} from scan_in[{in_index}], {len(flops)} flops "
          f"({falling} falling), {'inverting' if inverted else 'non-inverting'}, "
          f"{cycles(flops)} shift cycles (limit {LIMIT} flops)")
    if not empty:
        chains.append((in_index, out_index, cycles(flops), int(inverted), len(flops)))

# ----------------------------------------------------------------------------
# Bench setup
# ----------------------------------------------------------------------------
with open(folder / "chains.mem", "w") as table:
    for chain in chains:
        table.write(" ".join(f"{value:x}" for value in chain) + "\n")

widths = {name: len(port["bits"]) for name, port in ports.items()}
connections = []
for name, port in ports.items():
    width = widths[name]
    if port["direction"] == "output":
        connections.append(f".{name} (" + ("scan_out_bus" if name == "scan_out" else "") + ")")
    elif name == "scan_in":
        connections.append(f".{name} (scan_in_bus)")
    elif re.search(r"clk", name):
        connections.append(f".{name} ({{{width}{{scan_clk}}}})")
    elif name in ("scan_en", "scan_mode") or re.search(r"(rst_n|resetn|_n)$", name):
        connections.append(f".{name} ({{{width}{{1'b1}}}})")
    else:
        connections.append(f".{name} ({width}'d0)")

with open(folder / "scan_bench.svh", "w") as header:
    header.write(f"localparam int CHAINS    = {max(len(chains), 1)};\n")
    header.write(f"localparam int FOUND     = {len(chains)};\n")
    header.write(f"localparam int IN_WIDTH  = {widths['scan_in']};\n")
    header.write(f"localparam int OUT_WIDTH = {widths['scan_out']};\n")
    header.write(f"localparam int LONGEST   = {max([c[2] for c in chains], default=1)};\n")
    header.write(f"`define SCAN_DUT {top} dut ( " + ", ".join(connections) + " );\n")

sys.exit(1 if failures else 0)
