#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : scan chain lengths and inversions, traced by netlist
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

from netlist import cell_outputs, kit_name, read_modules

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTING    = re.compile(r"^INV")
SCAN_FLOP    = re.compile(r"^SDF")


# ---------------------------------------------------------------------------
# Loads of each net bit
# ---------------------------------------------------------------------------

class Level:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.loads  = defaultdict(list)
        for instance in module.instances:
            if instance.cell in modules:
                block = modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if block.direction.get(pin) != "output":
                        for bit, inner in zip(bits, block.bits(pin)):
                            self.loads[bit].append((instance, inner))
                continue
            model = kit_name(instance.cell)
            if model not in outputs:
                raise ValueError(f"{instance.cell} ({instance.name}) has no model")
            for pin, bits in instance.pins.items():
                if pin not in outputs[model]:
                    for bit in bits:
                        self.loads[bit].append((instance, pin))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads[source].append((None, target))

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if bits else None

    # Chain points seen through buffers and inverters
    def next_points(self, net, modules):
        points = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^scan_out\[\d+\]$", net) and self.module.direction.get("scan_out") == "output":
                points.append(("port", net, inversions, None))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    pending.append((pin, inversions))
                elif instance.cell in modules:
                    if re.match(r"^scan_in\[\d+\]$", pin):
                        points.append(("block", pin, inversions, instance))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    points.append(("flop", pin, inversions, instance))
                elif PASS_THROUGH.match(instance.cell):
                    output = [bits[0] for name, bits in instance.pins.items() if bits and name == "Y"]
                    if output:
                        pending.append((output[0], inversions + (1 if INVERTING.match(instance.cell) else 0)))
        return points


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

# Follows one chain from a scan input to the scan output that it reaches,
# into each partition that it passes.
def trace(levels, modules, module_name, start, prefix):
    level = levels[module_name]
    flops = 0
    inversions = 0
    visited = set()
    blocks = []
    net = start
    while True:
        points = level.next_points(net, modules)
        if len(points) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in points) or "nothing"
            raise ValueError(f"{prefix}{net} leads to {found}")
        kind, name, path_inversions, instance = points[0]
        inversions += path_inversions
        if kind == "port":
            return flops, inversions, name, blocks
        if instance.name in visited:
            raise ValueError(f"{prefix}{instance.name} is reached twice")
        visited.add(instance.name)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = level.net_of(instance, "QN")
        else:
            inner_flops, inner_inversions, end, inner_blocks = trace(
                levels, modules, instance.cell, name, f"{prefix}{instance.name}/")
            flops += inner_flops
            inversions += inner_inversions
            blocks += [f"{prefix}{instance.name}"] + inner_blocks
            position = modules[instance.cell].bits("scan_out").index(end)
            net = instance.pins["scan_out"][position]
        if net is None:
            raise ValueError(f"{prefix}{instance.name} drives nothing")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
        outputs = cell_outputs(arguments.models)
        levels = {name: Level(module, modules, outputs) for name, module in modules.items()}
    except (OSError, ValueError) as error:
        print(f"FAIL trace: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL trace: {arguments.top} is in no netlist")
        return 1

    top = modules[arguments.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        print(f"FAIL trace: {arguments.top} has no scan_in and scan_out buses")
        return 1
    chains = len(top.bits("scan_in"))
    if chains != len(top.bits("scan_out")):
        print(f"FAIL trace: {arguments.top} has {chains} scan inputs and "
              f"{len(top.bits('scan_out'))} scan outputs")
        return 1

    plusargs = [f"+chains={chains}"]
    failures = 0
    for index in range(chains):
        try:
            flops, inversions, end, blocks = trace(levels, modules, arguments.top, f"scan_in[{index}]", "")
        except ValueError as error:
            print(f"FAIL trace chain {index:2d}: {error}")
            failures += 1
            continue
        if end != f"scan_out[{index}]" or flops == 0:
            print(f"FAIL trace chain {index:2d}: scan_in[{index}] arrives at {end} through {flops} flops")
            failures += 1
            continue
        print(f"     trace chain {index:2d}: {flops:5d} flops, {inversions % 2} inversion parity"
              + (f", through {' '.join(blocks)}" if blocks else ""))
        plusargs += [f"+length{index}={flops}", f"+invert{index}={inversions % 2}"]

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
