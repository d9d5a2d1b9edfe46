#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : changed register cones and their edits on a layout
# ===========================================================================

import argparse
import random
import re
import sys

from netlist import read_modules

# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.inputs = set()
        self.sequential = False


# Liberty's operators as Python's, on integers used as bit vectors
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = CELL.match(line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                if STATE.search(line):
                    cell.sequential = True
                found = PIN.match(line)
                if found:
                    pin = found.group(1)
                    continue
                found = DIRECTION.match(line)
                if found and pin is not None:
                    if found.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    else:
                        cell.inputs.add(pin)
                    continue
                found = FUNCTION.match(line)
                if found and pin in cell.outputs:
                    cell.outputs[pin] = found.group(1)
    return cells


# Function of a cell, without its drive strength and threshold flavour
def function_of(cell):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", cell)


# ---------------------------------------------------------------------------
# Netlist graph
# ---------------------------------------------------------------------------

class Graph:
    def __init__(self, path, top, cells):
        modules = read_modules([path])
        if top not in modules:
            sys.exit(f"error: {path} has no module {top}")
        module = modules[top]
        self.path = path
        self.cells = cells

        # Fill, decap and tap cells have no signal pins and no timing view
        module.instances = [each for each in module.instances if each.pins or each.cell in cells]
        self.instances = {instance.name: instance for instance in module.instances}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.inputs = set()
        self.outputs = []
        for port in module.ports:
            bits = module.bits(port)
            if module.direction.get(port) == "input":
                self.inputs.update(bits)
            elif module.direction.get(port) == "output":
                self.outputs.extend(bits)
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                sys.exit(f"error: {path}: no library gives cell {instance.cell}")
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    net = self.resolve(bit)
                    key = (instance.name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    if pin in cell.outputs:
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Macros and hardened blocks count as state, as registers do
    def is_state(self, instance):
        cell = self.cells[instance.cell]
        return cell.sequential or "_ASAP7_75t_" not in instance.cell

    def net_of(self, instance_name, pin):
        instance = self.instances[instance_name]
        base = pin.split("[")[0]
        bits = instance.pins.get(base, [])
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            return self.resolve(bits[len(bits) - 1 - index])
        return self.resolve(bits[0]) if bits else None

    # Constants, ports, undriven nets and the outputs of state elements
    # end a cone. Each is named as the other netlists name it.
    def leaf(self, net):
        if net.startswith("const"):
            return "const" + net[5:]
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        if self.is_state(self.instances[name]):
            return f"state:{name}/{pin}"
        return None

    # Every net's value over the same random values of the leaves, as one
    # integer of many bits
    def simulate(self, leaf_value, mask):
        values = {}
        compiled = {}
        for net in list(self.driver) + list(self.inputs):
            stack = [(net, False)]
            open_nets = set()
            while stack:
                current, expanded = stack.pop()
                if current in values:
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    values[current] = leaf_value(leaf)
                    continue
                name, pin = self.driver[current]
                instance = self.instances[name]
                cell = self.cells[instance.cell]
                if cell.outputs.get(pin) is None:
                    sys.exit(f"error: {instance.cell}/{pin} has no function")
                key = (instance.cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(cell.outputs[pin])
                names, code = compiled[key]
                inputs = [self.net_of(name, each) for each in names]
                if not expanded:
                    if current in open_nets:
                        sys.exit(f"error: {self.path}: combinational loop through {name}")
                    open_nets.add(current)
                    stack.append((current, True))
                    stack.extend((each, False) for each in inputs if each not in values)
                    continue
                open_nets.discard(current)
                arguments = {each: values[net_in] for each, net_in in zip(names, inputs)}
                arguments["MASK"] = mask
                values[current] = eval(code, {}, arguments)
        return values

    # Every input pin of a register, latch, clock gate or macro, and every
    # output port, with the net that it reads
    def endpoints(self):
        points = {}
        for instance in self.instances.values():
            if not self.is_state(instance):
                continue
            cell = self.cells[instance.cell]
            for pin, bits in instance.pins.items():
                if pin in cell.outputs:
                    continue
                for index, bit in enumerate(bits):
                    key = f"{instance.name}/{pin}" if len(bits) == 1 else f"{instance.name}/{pin}[{len(bits) - 1 - index}]"
                    points[key] = self.resolve(bit)
        for port in self.outputs:
            points["port:" + port] = self.resolve(port)
        return points

    def is_buffer(self, name):
        return re.match(r"(BUF|HB\d)", function_of(self.instances[name].cell)) is not None


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="changed register cones and their edits on a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout-outputs", nargs="*", default=[], help="output ports that the layout drives anew, as the scan chains' ends")
    parser.add_argument("--bits", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Graph(arguments.old, arguments.top, cells)
    new = Graph(arguments.new, arguments.top, cells)
    routed = Graph(arguments.routed, arguments.top, cells)

    # Registers keep their RTL names in synthesis, so both netlists must hold
    # the same state elements.
    old_state = {name for name, each in old.instances.items() if old.is_state(each)}
    new_state = {name for name, each in new.instances.items() if new.is_state(each)}
    if old_state != new_state:
        extra = sorted(new_state - old_state)[:5]
        lost = sorted(old_state - new_state)[:5]
        sys.exit(f"error: the netlists hold different registers or macros (new {extra}, gone {lost})")

    # Random values at every leaf, the same for each netlist
    mask = (1 << arguments.bits) - 1
    generator = random.Random(arguments.seed)
    leaves = {}

    def leaf_value(leaf):
        if leaf == "const0":
            return 0
        if leaf == "const1":
            return mask
        if leaf not in leaves:
            leaves[leaf] = generator.getrandbits(arguments.bits)
        return leaves[leaf]

    old_values = old.simulate(leaf_value, mask)
    new_values = new.simulate(leaf_value, mask)
    routed_values = routed.simulate(leaf_value, mask)

    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        sys.exit("error: the netlists' register inputs and output ports differ")
    changed = sorted(point for point in new_points
                     if old_values[old_points[point]] != new_values[new_points[point]])
    if not changed:
        sys.exit("error: no register's next state differs between the netlists")

    # The routed layout must hold the frozen netlist's function at every
    # endpoint, scan pins aside, before it is edited.
    routed_points = routed.endpoints()
    layout_outputs = ["port:" + port for port in arguments.layout_outputs]
    differing = [point for point, net in old_points.items()
                 if point.split("[")[0] not in layout_outputs
                 and (point not in routed_points or routed_values[routed_points[point]] != old_values[net])]
    if differing:
        sys.exit(f"error: the routed layout differs from the frozen netlist at {len(differing)} endpoints, such as {differing[:3]}")

    # A net of the new cone whose values equal those of nets in the layout
    # is taken from the layout. Of several such nets (a net and its buffered
    # copies), the one that the old cone of the same endpoint read nearest
    # to the endpoint is taken, since it is routed where the new cone goes.
    routed_by_value = {}
    for net in sorted(routed.driver) + sorted(routed.inputs):
        routed_by_value.setdefault(routed_values[net], []).append(net)

    def old_cone(point):
        depth = {}
        frontier = [routed_points[point]]
        level = 0
        while frontier:
            following = []
            for net in frontier:
                if net not in routed.driver or routed.leaf(net) is not None:
                    continue
                name = routed.driver[net][0]
                if name in depth:
                    continue
                depth[name] = level
                cell = cells[routed.instances[name].cell]
                following += [routed.net_of(name, each) for each in sorted(cell.inputs)]
            frontier = following
            level += 1
        return depth

    def nearest(nets, cone):
        def rank(net):
            depths = [cone[name] for name, _ in routed.loads.get(net, []) if name in cone]
            return (min(depths) if depths else len(cone) + 1, net)
        return min(nets, key=rank)

    made = {}
    new_cells = []
    cone = {}

    def build(net, output_net=None):
        if net in made:
            return made[net]
        existing = routed_by_value.get(new_values[net])
        if existing is not None and output_net is None:
            return nearest(existing, cone)
        if net not in new.driver or new.leaf(net) is not None:
            sys.exit(f"error: {net} of the new netlist has no equal in the layout")
        name, pin = new.driver[net]
        instance = new.instances[name]
        unit = name.rsplit(".", 1)[0] + "." if "." in name else ""
        cell_name = f"{unit}eco_cell_{len(new_cells)}"
        net_name = output_net or f"{unit}eco_net_{len(new_cells)}"
        made[net] = net_name
        connections = []
        cell = cells[instance.cell]
        new_cells.append(None)
        slot = len(new_cells) - 1
        for each in sorted(cell.inputs):
            connections += [each, build(new.net_of(name, each))]
        connections += [pin, net_name]
        new_cells[slot] = (cell_name, instance.cell, connections, name)
        return net_name

    # Each changed endpoint takes the new cone's output. Where the layout's
    # net at the pin comes, through buffers alone, from a gate that feeds
    # this pin only, the new cone's last gate takes that gate's place, so
    # that the buffers stay. Otherwise the pin alone moves to the new net.
    roots = []
    for point in changed:
        if point.startswith("port:"):
            sys.exit(f"error: output {point[5:]} changes, which this ECO does not edit")
        instance_name, pin = point.rsplit("/", 1)
        cone = old_cone(point)
        net = routed_points[point]
        chain = [net]
        while net in routed.driver and routed.leaf(net) is None and routed.is_buffer(routed.driver[net][0]):
            buffer_name = routed.driver[net][0]
            net = routed.net_of(buffer_name, "A")
            chain.append(net)
        loads = set()
        for each in chain:
            loads |= {name for name, _ in routed.loads.get(each, [])}
        buffers = {routed.driver[each][0] for each in chain[:-1]}
        top = chain[-1]
        sole = loads <= buffers | {instance_name} and len(routed.loads.get(chain[0], [])) == 1
        fresh = new_points[point] not in made and new_values[new_points[point]] not in routed_by_value
        if sole and fresh and top in routed.driver and routed.leaf(top) is None:
            driver = routed.driver[top]
            build(new_points[point], output_net=top)
            roots.append(("driver", f"{driver[0]}/{driver[1]}", top, point))
        else:
            source = build(new_points[point])
            roots.append(("pin", point, source, point))

    # ---------------------------------------------------------------------------
    # Outputs
    # ---------------------------------------------------------------------------

    with open(arguments.patch, "w") as stream:
        stream.write("# Generated by scripts/eco_cones.py: the ECO stage's edits\n")
        stream.write(f"set eco_changed {tcl_list(changed)}\n")
        stream.write("set eco_roots {\n")
        for kind, place, net, point in roots:
            stream.write(f"    {kind} {{{place}}} {{{net}}}\n")
        stream.write("}\n")
        stream.write("set eco_cells {\n")
        for cell_name, master, connections, origin in new_cells:
            stream.write(f"    {{{cell_name}}} {master} {tcl_list(connections)}\n")
        stream.write("}\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"frozen netlist   {arguments.old}: {len(old.instances)} cells\n")
        stream.write(f"patched netlist  {arguments.new}: {len(new.instances)} cells\n")
        stream.write(f"routed netlist   {arguments.routed}: {len(routed.instances)} cells\n")
        stream.write(f"simulated values: {arguments.bits} at each of {len(leaves)} leaves, seed {arguments.seed}\n")
        stream.write(f"endpoints compared: {len(new_points)}, next state changed: {len(changed)}\n")
        for point in changed:
            stream.write(f"  changed {point}\n")
        stream.write(f"new cells: {len(new_cells)}\n")
        for cell_name, master, connections, origin in new_cells:
            stream.write(f"  {cell_name} {master} (as {origin}) {' '.join(connections)}\n")
        for kind, place, net, point in roots:
            stream.write(f"  {point}: the new cone drives {net}, in place of {kind} {place}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
