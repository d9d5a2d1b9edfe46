#!/usr/bin/env python3
# ===========================================================================
# eco_spares.py : a functional change bound to a layout's spare cells
# ===========================================================================

import argparse
import math
import random
import re
import sys

from eco_cones import Graph, compile_function, read_liberty

SLACK_ENOUGH = 150.0

SPARE = re.compile(r"^spare_([a-z]+\d*[a-z]*)_(flop|nand2|nor2|inv|aoi22|oai22|xor2|buf)_(\d+)$")

# Spare types by their kit cell, and the pins of each
SPARE_PINS = {
    "nand2": ("A", "B"),
    "nor2":  ("A", "B"),
    "inv":   ("A",),
    "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"),
    "xor2":  ("A", "B"),
    "buf":   ("A",),
}

# A type that no free spare is left of is served by another with its
# inputs paired, as a NOR2 by an AOI22 with A1=A2=a and B1=B2=b, or a
# buffer by an XOR2 whose other input stays tied low
STAND_INS = {
    "nor2":  [("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "nand2": [("oai22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "inv":   [("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"})],
    "buf":   [("xor2", {"A": "A", "B": "tied low"})],
}


# ---------------------------------------------------------------------------
# Change table
# ---------------------------------------------------------------------------

class Gate:
    def __init__(self, name, kind, inputs, line, at=None):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.line = line
        self.at = at
        self.spare = None
        self.served_as = kind
        self.pins = {}
        self.tied = []


def read_table(path):
    lines = []
    block = None
    for number, raw in enumerate(open(path), 1):
        text = raw.split("#", 1)[0].rstrip()
        if not text.strip():
            continue
        target = block[2] if block is not None else lines
        if text[0].isspace() and target and target[-1][1].split()[0] == "net":
            target[-1] = (target[-1][0], target[-1][1] + " " + text.strip())
            continue
        words = text.split()
        if words[0] == "repeat":
            block = (words[1], words[2:], [])
            continue
        if words[0] == "end":
            if block is None:
                sys.exit(f"error: {path}:{number}: end without repeat")
            variable, values, body = block
            for value in values:
                for where, line in body:
                    lines.append((where, line.replace("${" + variable + "}", value)))
            block = None
            continue
        if block is not None:
            block[2].append((number, text.strip()))
        else:
            lines.append((number, text.strip()))
    if block is not None:
        sys.exit(f"error: {path}: repeat without end")

    flops, flop_places, nets, gates, endpoints = {}, {}, {}, {}, {}
    for number, line in lines:
        words = line.split()
        where = f"{path}:{number}"
        at = None
        if words[-1].startswith("at="):
            at = words.pop()[3:]
        if words[0] == "flop" and len(words) == 3:
            flops[words[1]] = words[2]
            flop_places[words[1]] = at
        elif words[0] == "net" and len(words) >= 3:
            nets[words[1]] = line.split(None, 2)[2]
        elif words[0] == "gate" and len(words) >= 4:
            name, kind = words[1], words[2]
            if kind not in SPARE_PINS:
                sys.exit(f"error: {where}: no spare type {kind}")
            inputs = dict(each.split("=", 1) for each in words[3:])
            if sorted(inputs) != sorted(SPARE_PINS[kind]):
                sys.exit(f"error: {where}: {kind} {name} needs pins {SPARE_PINS[kind]}")
            if name in gates:
                sys.exit(f"error: {where}: gate {name} twice")
            gates[name] = Gate(name, kind, inputs, where, at)
        elif words[0] == "endpoint" and len(words) == 3:
            endpoints[words[1]] = words[2]
        else:
            sys.exit(f"error: {where}: unreadable line: {line}")
    return flops, flop_places, nets, gates, endpoints


# ---------------------------------------------------------------------------
# Functions of register outputs
# ---------------------------------------------------------------------------

EXPRESSION = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w.\[\]]*)|(?P<symbol>[!&|^()]))")


def parse_expression(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        found = EXPRESSION.match(text, position)
        if not found:
            sys.exit(f"error: unreadable function at: {text[position:position + 30]}")
        tokens.append(found.group("name") or found.group("symbol"))
        position = found.end()

    # Precedence from low to high: |, ^, &, !
    def parse(index, level):
        if level == 3:
            if tokens[index] == "!":
                node, index = parse(index + 1, 3)
                return ("not", node), index
            if tokens[index] == "(":
                node, index = parse(index + 1, 0)
                if tokens[index] != ")":
                    sys.exit(f"error: unbalanced function: {text}")
                return node, index + 1
            return ("leaf", tokens[index]), index + 1
        operator = "|^&"[level]
        node, index = parse(index, level + 1)
        while index < len(tokens) and tokens[index] == operator:
            right, index = parse(index + 1, level + 1)
            node = (operator, node, right)
        return node, index

    node, index = parse(0, 0)
    if index != len(tokens):
        sys.exit(f"error: unread text in function: {text}")
    return node


def leaves_of(node):
    if node[0] == "leaf":
        return {node[1]}
    return set().union(*(leaves_of(each) for each in node[1:]))


def evaluate(node, value, mask):
    kind = node[0]
    if kind == "leaf":
        return value[node[1]]
    if kind == "not":
        return mask ^ evaluate(node[1], value, mask)
    left = evaluate(node[1], value, mask)
    right = evaluate(node[2], value, mask)
    return left & right if kind == "&" else left | right if kind == "|" else left ^ right


# ---------------------------------------------------------------------------
# Nets by function
# ---------------------------------------------------------------------------

# A net qualifies when every leaf of its cone is one of the function's
# registers or ports; all their values are then simulated, which proves the
# net equal to the function.
def leaf_key(graph, state, name):
    if name in state:
        return f"state:{state[name]}/QN"
    if name in graph.inputs:
        return "port:" + name
    sys.exit(f"error: {name} is neither a register nor a port of {graph.path}")


def supports(graph):
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        memo[net] = None
        leaf = graph.leaf(net)
        if leaf is not None:
            result = frozenset() if leaf.startswith("const") else frozenset([leaf])
        else:
            instance, pin = graph.driver[net]
            cell = graph.cells[graph.instances[instance].cell]
            names, _ = compile_function(cell.outputs[pin])
            result = frozenset()
            for each in names:
                part = support(graph.net_of(instance, each))
                if part is None:
                    sys.exit(f"error: combinational loop through {instance}")
                result |= part
        memo[net] = result
        return result

    sys.setrecursionlimit(100000)
    for net in sorted(set(graph.driver) | set(graph.inputs)):
        support(net)
    return memo


SUPPORTS = {}


def nets_carrying(graph, state, text):
    if id(graph) not in SUPPORTS:
        SUPPORTS[id(graph)] = supports(graph)
    support = SUPPORTS[id(graph)]
    node = parse_expression(text)
    names = sorted(leaves_of(node))
    keys = [leaf_key(graph, state, each) for each in names]
    if len(keys) > 22:
        sys.exit(f"error: {text} reads {len(keys)} registers and ports, too many to enumerate")
    size = 1 << len(keys)
    mask = (1 << size) - 1
    pattern = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        word = 0
        for start in range(1 << index, size, 2 << index):
            word |= block << start
        pattern[key] = word
    value = {each: pattern[key] if key.startswith("port:") else mask ^ pattern[key] for each, key in zip(names, keys)}
    target = evaluate(node, value, mask)
    allowed = frozenset(keys)
    candidates = [net for net in sorted(support) if support[net] and support[net] <= allowed]
    values = {}

    def simulate(net):
        if net in values:
            return values[net]
        leaf = graph.leaf(net)
        if leaf is not None:
            result = 0 if leaf == "const0" else mask if leaf == "const1" else pattern[leaf]
        else:
            instance, pin = graph.driver[net]
            cell = graph.cells[graph.instances[instance].cell]
            input_names, code = compile_function(cell.outputs[pin])
            inputs = {each: simulate(graph.net_of(instance, each)) for each in input_names}
            inputs["MASK"] = mask
            result = eval(code, {}, inputs)
        values[net] = result
        return result

    equal = [net for net in candidates if simulate(net) == target]
    return {"nets": equal, "leaves": len(keys), "candidates": len(candidates), "constant": target in (0, mask)}


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_places(path):
    places = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = COMPONENT.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                places[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units, found.group(5))
    if not places:
        sys.exit(f"error: {path} holds no placed components")
    return places


# Random bits that are 1 with a probability of 1/2, 3/4, 1/4, 15/16 or 1/16
def biased_word(generator, bits):
    words = [generator.getrandbits(bits) for _ in range(4)]
    choice = generator.randrange(5)
    if choice == 0:
        return words[0]
    if choice == 1:
        return words[0] | words[1]
    if choice == 2:
        return words[0] & words[1]
    if choice == 3:
        return words[0] | words[1] | words[2] | words[3]
    return words[0] & words[1] & words[2] & words[3]


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    return (sum(each[0] for each in points) / len(points), sum(each[1] for each in points) / len(points))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="a functional change bound to a layout's spare cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="netlist synthesized from the base's RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="the change on spare types")
    parser.add_argument("--slack", help="worst setup slack at each net's driver in the base (net,driver,slack_ps)")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance from a gate's pins to its spare, um")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flops, flop_places, net_functions, gates, endpoints = read_table(arguments.table)
    cells = read_liberty(arguments.liberty)
    old = Graph(arguments.old, arguments.top, cells)
    new = Graph(arguments.new, arguments.top, cells)
    routed = Graph(arguments.routed, arguments.top, cells)
    places = read_places(arguments.def_path)
    findings = []

    # Of equal nets, one with enough setup slack in the base is tapped (at
    # least SLACK_ENOUGH, or the most that any has), since its new load
    # slows every path through it, and of those the nearest.
    net_slack = {}
    if arguments.slack:
        for line in open(arguments.slack).read().splitlines()[1:]:
            name, _, value = line.rsplit(",", 2)
            net_slack[name] = float("inf") if value == "inf" else float(value)
        if not net_slack:
            sys.exit(f"error: {arguments.slack} holds no nets")

    def slack_of(net):
        if not net_slack:
            return 0.0
        if net not in net_slack:
            sys.exit(f"error: net {net} has no slack in {arguments.slack}")
        return net_slack[net]

    # -----------------------------------------------------------------------
    # Registers of the two synthesized netlists
    # -----------------------------------------------------------------------

    def register_name(instance):
        return instance.split("$")[0]

    old_state = {register_name(name): name for name, each in old.instances.items() if old.is_state(each)}
    new_state = {register_name(name): name for name, each in new.instances.items() if new.is_state(each)}
    gone = sorted(set(old_state) - set(new_state))
    added = sorted(set(new_state) - set(old_state))
    if gone:
        sys.exit(f"error: the patched netlist lacks registers of the base: {gone[:5]}")
    if sorted(flops) != added:
        sys.exit(f"error: the table binds {sorted(flops)}, and the patched netlist adds {added}")

    # Register outputs of the base layout, and the leaves of each netlist
    routed_state = {register_name(name): name for name, each in routed.instances.items() if routed.is_state(each)}

    # Both synthesized netlists and the layout give registers an inverted
    # output alone, so a register's value is the complement of that leaf.
    for graph, state in ((new, new_state), (routed, routed_state)):
        for register, instance in state.items():
            cell = graph.cells[graph.instances[instance].cell]
            if cell.sequential and "Q" in cell.outputs and graph.net_of(instance, "Q"):
                sys.exit(f"error: register {instance} drives Q, where the change reads QN")

    # -----------------------------------------------------------------------
    # Spares of the layout
    # -----------------------------------------------------------------------

    spares = {}
    for name, (master, x, y, orient) in places.items():
        found = SPARE.match(name)
        if found:
            spares[name] = {"cluster": found.group(1), "type": found.group(2), "master": master, "place": (x, y), "used": False}
    if not spares:
        sys.exit("error: the layout has no spare cells")
    for name, spare in spares.items():
        if name not in routed.instances:
            sys.exit(f"error: spare {name} is in the DEF but not in the netlist")
        cell = routed.cells[routed.instances[name].cell]
        for pin in cell.outputs:
            net = routed.net_of(name, pin)
            if spare["type"] != "flop" and net is not None and routed.loads.get(net):
                sys.exit(f"error: spare {name} drives {net}, so it is not free")
        for pin in sorted(cell.inputs):
            net = routed.net_of(name, pin)
            leaf = routed.leaf(net) if net else None
            if spare["type"] == "flop" and pin != "D":
                continue
            if net is None or net not in routed.driver or not re.match(r"TIE(LO|HI)", routed.instances[routed.driver[net][0]].cell):
                sys.exit(f"error: spare {name} pin {pin} is not tied ({net}, {leaf})")

    # -----------------------------------------------------------------------
    # Existing nets by function
    # -----------------------------------------------------------------------

    existing = {}
    for name, text in net_functions.items():
        entry = nets_carrying(routed, routed_state, text)
        if not entry["nets"]:
            sys.exit(f"error: no net of the layout carries {name} ({entry['candidates']} nets read only its {entry['leaves']} leaves)")
        if entry["constant"]:
            sys.exit(f"error: net {name} is a constant")
        existing[name] = entry

    # -----------------------------------------------------------------------
    # Signals and positions
    # -----------------------------------------------------------------------

    def place_of(instance):
        if instance not in places:
            sys.exit(f"error: {instance} has no place in the DEF")
        return places[instance][1:3]

    def net_points(net):
        points = []
        if net in routed.driver:
            points.append(place_of(routed.driver[net][0]))
        points += [place_of(name) for name, _ in routed.loads.get(net, []) if name in places]
        return points

    SIGNAL = re.compile(r"^(qn|net|pin)\((.+)\)$")

    def signal_kind(text):
        found = SIGNAL.match(text)
        if found:
            return found.group(1), found.group(2)
        if text in gates:
            return "gate", text
        sys.exit(f"error: unknown signal {text}")

    for register, gate_name in flops.items():
        if gate_name not in gates:
            sys.exit(f"error: flop {register} takes D from unknown gate {gate_name}")
    for point, gate_name in endpoints.items():
        if gate_name not in gates:
            sys.exit(f"error: endpoint {point} takes unknown gate {gate_name}")

    # Fixed points of each signal in the base layout (None for a gate's or a
    # bound flop's output, whose place follows the binding)
    def fixed_points(text):
        kind, name = signal_kind(text)
        if kind == "qn":
            if name in flops:
                return None
            if name not in routed_state:
                sys.exit(f"error: no register {name} in the layout")
            return [place_of(routed_state[name])]
        if kind == "net":
            if name not in existing:
                sys.exit(f"error: net({name}) has no function in the table")
            return [place_of(routed.driver[net][0]) for net in existing[name]["nets"] if net in routed.driver]
        if kind == "pin":
            instance = name.rsplit("/", 1)[0]
            instance = routed_state.get(instance, instance)
            return [place_of(instance)]
        return None

    # -----------------------------------------------------------------------
    # Binding, nearest first
    # -----------------------------------------------------------------------

    # Each gate's anchor is the centre of the fixed pins that it reads and
    # drives; a gate with none takes the centre of its neighbours' anchors.
    readers = {name: [] for name in gates}
    for gate in gates.values():
        for text in gate.inputs.values():
            kind, name = signal_kind(text)
            if kind == "gate":
                readers[name].append(gate.name)
    driven_points = {name: [] for name in gates}
    for register, gate_name in flops.items():
        driven_points[gate_name].append(("flop", register))
    for point, gate_name in endpoints.items():
        instance = point.rsplit("/", 1)[0]
        driven_points[gate_name].append(("fixed", place_of(routed_state.get(instance, instance))))

    # A gate or flop that names a register (at=) stands by it.
    def register_place(name):
        found = re.match(r"^net\((.+)\)$", name)
        if found:
            nets = existing[found.group(1)]["nets"]
            tapped = max(sorted(nets), key=slack_of)
            return place_of(routed.driver[tapped][0])
        if name not in routed_state:
            sys.exit(f"error: no register {name} in the layout to place by")
        return place_of(routed_state[name])

    anchors = {}
    for gate in gates.values():
        if gate.at:
            anchors[gate.name] = register_place(gate.at)
            continue
        points = []
        for text in gate.inputs.values():
            fixed = fixed_points(text)
            if fixed:
                points.append(centroid(fixed))
        points += [each[1] for each in driven_points[gate.name] if each[0] == "fixed"]
        if points:
            anchors[gate.name] = centroid(points)
    for _ in range(len(gates)):
        for gate in gates.values():
            if gate.name in anchors:
                continue
            neighbours = [signal_kind(text)[1] for text in gate.inputs.values() if signal_kind(text)[0] == "gate"]
            neighbours += readers[gate.name]
            known = [anchors[each] for each in neighbours if each in anchors]
            if known:
                anchors[gate.name] = centroid(known)
    unplaced = sorted(set(gates) - set(anchors))
    if unplaced:
        sys.exit(f"error: gates with no fixed pin near them: {unplaced}")

    # Nearest first: of all pairs of an unbound gate and a free spare of its
    # type within reach, the closest pair is bound, and so on. New flops
    # come first, at the centre of the gates that they feed and the gate
    # that drives D. A type with no free spare in reach is served by a
    # stand-in with paired inputs.
    def bind(items, kind_of):
        pairs = []
        for item, anchor in items:
            kind = kind_of(item)
            for name, spare in spares.items():
                if spare["type"] == kind and not spare["used"]:
                    gap = distance(spare["place"], anchor)
                    if gap <= arguments.reach:
                        pairs.append((gap, item, name))
        pairs.sort()
        bound = {}
        for gap, item, name in pairs:
            if item in bound or spares[name]["used"]:
                continue
            spares[name]["used"] = True
            bound[item] = name
        return bound

    bound_flops = {}
    flop_anchors = []
    for register in sorted(flops):
        if flop_places[register]:
            flop_anchors.append((register, register_place(flop_places[register])))
            continue
        users = [gate.name for gate in gates.values() if f"qn({register})" in gate.inputs.values()]
        flop_anchors.append((register, centroid([anchors[each] for each in users + [flops[register]]])))
    bound_flops = bind(flop_anchors, lambda item: "flop")
    for register, anchor in flop_anchors:
        if register not in bound_flops:
            sys.exit(f"error: no free spare flop within {arguments.reach:.0f} um of ({anchor[0]:.1f}, {anchor[1]:.1f}) for {register}")

    order = sorted(gates.values(), key=lambda gate: gate.name)
    bound = bind([(gate.name, anchors[gate.name]) for gate in order], lambda item: gates[item].kind)
    for gate in order:
        if gate.name in bound:
            gate.spare = bound[gate.name]
            gate.pins = dict(gate.inputs)
            continue
        for kind, pin_map in STAND_INS.get(gate.kind, []):
            stand_in = bind([(gate.name, anchors[gate.name])], lambda item: kind)
            if stand_in:
                gate.spare = stand_in[gate.name]
                gate.served_as = kind
                gate.pins = {pin: gate.inputs[source] for pin, source in pin_map.items() if source != "tied low"}
                gate.tied = [pin for pin, source in pin_map.items() if source == "tied low"]
                for pin in gate.tied:
                    net = routed.net_of(gate.spare, pin)
                    if net not in routed.driver or not routed.instances[routed.driver[net][0]].cell.startswith("TIELO"):
                        sys.exit(f"error: {gate.spare} pin {pin} is not tied low, so it cannot stand in for a {gate.kind}")
                how = "with its other input tied low" if gate.tied else "with paired inputs"
                findings.append(f"{gate.name}: no free {gate.kind} within {arguments.reach:.0f} um, served by {kind} {gate.spare} {how}")
                break
        if gate.spare is None:
            anchor = anchors[gate.name]
            free = sorted((distance(each["place"], anchor), name) for name, each in spares.items()
                          if each["type"] == gate.kind and not each["used"])
            nearest = f"the nearest free one is {free[0][1]} at {free[0][0]:.1f} um" if free else "none is free"
            sys.exit(f"error: no free spare of type {gate.kind} (or its stand-ins) within {arguments.reach:.0f} um of {gate.name} at "
                     f"({anchor[0]:.1f}, {anchor[1]:.1f}), {nearest}; this change needs a type that no cluster in reach has")

    # -----------------------------------------------------------------------
    # Nets of the edit
    # -----------------------------------------------------------------------

    gate_net = {gate.name: f"eco_{gate.name}" for gate in gates.values()}

    def spare_point(gate):
        return spares[gate.spare]["place"]

    def resolve(text, near):
        kind, name = signal_kind(text)
        if kind == "gate":
            return gate_net[name]
        if kind == "qn" and name in flops:
            return routed.net_of(bound_flops[name], "QN")
        if kind in ("qn", "net"):
            # A register's inverted output may also be taken from a buffered
            # copy of it.
            if kind == "qn":
                if name not in inverted:
                    inverted[name] = nets_carrying(routed, routed_state, f"!{name}")["nets"]
                    if routed.net_of(routed_state[name], "QN") not in inverted[name]:
                        sys.exit(f"error: the inverted output of {name} is not among the nets equal to it")
                nets = inverted[name]
            else:
                nets = existing[name]["nets"]
            enough = min(SLACK_ENOUGH, max(slack_of(net) for net in nets))
            nets = [net for net in nets if slack_of(net) >= enough]
            return min(nets, key=lambda net: (min(distance(point, near) for point in net_points(net)), net))
        instance, pin = name.rsplit("/", 1)
        return routed.net_of(routed_state.get(instance, instance), pin)

    inverted = {}
    connections = []
    chosen = {}
    for gate in order:
        for pin, text in sorted(gate.pins.items()):
            net = resolve(text, spare_point(gate))
            connections.append((gate.spare, pin, net))
            if signal_kind(text)[0] == "net":
                chosen.setdefault(signal_kind(text)[1], set()).add(net)
        connections.append((gate.spare, "Y", gate_net[gate.name]))
    for register, gate_name in sorted(flops.items()):
        connections.append((bound_flops[register], "D", gate_net[gate_name]))
    endpoint_edits = []
    for point, gate_name in sorted(endpoints.items()):
        instance, pin = point.rsplit("/", 1)
        endpoint_edits.append((routed_state.get(instance, instance), pin, gate_net[gate_name]))

    # Spare flops keep their clock, scan input and scan enable, and their
    # QN nets (scan hops in the base) gain the new loads.
    for spare in bound_flops.values():
        if routed.net_of(spare, "QN") is None:
            sys.exit(f"error: spare flop {spare} has no QN net, so it is not on a scan chain")

    # -----------------------------------------------------------------------
    # The change simulated against the patched netlist
    # -----------------------------------------------------------------------

    # Random leaf values, with each leaf biased in each round, so that wide
    # terms are seen true: the new registers' next state and each changed
    # endpoint must match the patched netlist in every round.
    generator = random.Random(arguments.seed)
    mask = (1 << arguments.bits) - 1
    compared = {f"{register} D": [0, 0] for register in flops}
    compared.update({f"{point}": [0, 0] for point in endpoints})
    compiled = {}

    def cell_value(kind, inputs):
        cell = {"nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R",
                "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R",
                "buf": "BUFx2_ASAP7_75t_R"}[kind]
        if cell not in compiled:
            compiled[cell] = compile_function(cells[cell].outputs["Y"])
        names, code = compiled[cell]
        values = dict(inputs)
        values["MASK"] = mask
        return eval(code, {}, values)

    for round_index in range(arguments.rounds):
        bias = {}

        def leaf_value(leaf):
            if leaf == "const0":
                return 0
            if leaf == "const1":
                return mask
            if leaf not in bias:
                bias[leaf] = biased_word(generator, arguments.bits)
            return bias[leaf]

        new_values = new.simulate(leaf_value, mask)
        routed_values = routed.simulate(leaf_value, mask)
        new_points = new.endpoints()
        signal_values = {}

        def value_of(text):
            if text in signal_values:
                return signal_values[text]
            kind, name = signal_kind(text)
            if kind == "gate":
                gate = gates[name]
                inputs = {pin: value_of(source) for pin, source in gate.pins.items()}
                inputs.update({pin: 0 for pin in gate.tied})
                result = cell_value(gate.served_as, inputs)
            elif kind == "qn" and name in flops:
                result = leaf_value(f"state:{new_state[name]}/QN")
            else:
                result = routed_values[resolve(text, (0, 0))]
            signal_values[text] = result
            return result

        for register, gate_name in flops.items():
            expected = new_values[new_points[f"{new_state[register]}/D"]]
            got = value_of(gate_name)
            if expected != got:
                sys.exit(f"error: round {round_index}: the spares' next state of {register} differs from the patched netlist's")
            compared[f"{register} D"][0] += bin(got).count("1")
            compared[f"{register} D"][1] += arguments.bits
        for point, gate_name in endpoints.items():
            instance, pin = point.rsplit("/", 1)
            expected = new_values[new_points[f"{new_state[instance]}/{pin}"]]
            got = value_of(gate_name)
            if expected != got:
                sys.exit(f"error: round {round_index}: {point} differs from the patched netlist's")
            compared[point][0] += bin(got).count("1")
            compared[point][1] += arguments.bits

    # Every other endpoint of the patched netlist must keep the base's
    # function; an endpoint that reads a new register is a changed one.
    changed = []
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_leaves = {f"state:{new_state[register]}/QN" for register in flops}
    for point in sorted(old_points):
        if point not in new_points:
            sys.exit(f"error: endpoint {point} of the base is not in the patched netlist")
    generator = random.Random(arguments.seed + 1)
    for round_index in range(8):
        bias = {}

        def leaf_value(leaf):
            if leaf in ("const0", "const1"):
                return 0 if leaf == "const0" else mask
            if leaf not in bias:
                bias[leaf] = biased_word(generator, arguments.bits)
            return bias[leaf]

        old_values = old.simulate(leaf_value, mask)
        new_values = new.simulate(leaf_value, mask)
        for point in old_points:
            if old_values[old_points[point]] != new_values[new_points[point]] and point not in changed:
                changed.append(point)
    for point in sorted(endpoints):
        instance, pin = point.rsplit("/", 1)
        key = f"{new_state[instance]}/{pin}"
        if key not in changed:
            changed.append(key)
    expected_changes = sorted(f"{new_state[point.rsplit('/', 1)[0]]}/{point.rsplit('/', 1)[1]}" for point in endpoints)
    if sorted(changed) != expected_changes:
        sys.exit(f"error: the patched netlist changes {sorted(changed)}, and the table edits {expected_changes}")

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------

    def tcl(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    gaining = sorted({net for _, _, net in connections if not net.startswith("eco_")})
    with open(arguments.patch, "w") as stream:
        stream.write(f"# Generated by scripts/eco_spares.py from {arguments.table}: the ECO stage's edits\n")
        stream.write("set eco_connections {\n")
        for instance, pin, net in connections:
            stream.write(f"    {tcl([instance, pin, net])}\n")
        stream.write("}\n")
        stream.write("set eco_endpoints {\n")
        for instance, pin, net in endpoint_edits:
            stream.write(f"    {tcl([instance, pin, net])}\n")
        stream.write("}\n")
        stream.write(f"set eco_gaining {tcl(gaining)}\n")

    used = {}
    for gate in order:
        cluster = spares[gate.spare]["cluster"]
        used.setdefault((spares[gate.spare]["type"], cluster), 0)
        used[(spares[gate.spare]["type"], cluster)] += 1
    for register, spare in bound_flops.items():
        used.setdefault(("flop", spares[spare]["cluster"]), 0)
        used[("flop", spares[spare]["cluster"])] += 1

    with open(arguments.report, "w") as stream:
        stream.write(f"base netlist      {arguments.old}: {len(old.instances)} cells\n")
        stream.write(f"patched netlist   {arguments.new}: {len(new.instances)} cells\n")
        stream.write(f"layout            {arguments.routed}: {len(routed.instances)} cells, {len(spares)} spares\n")
        stream.write(f"new registers     {len(flops)}\n")
        for register, spare in sorted(bound_flops.items()):
            stream.write(f"  {register:52s} {spare}\n")
        stream.write(f"changed endpoints {len(changed)}\n")
        for point in sorted(changed):
            stream.write(f"  {point}\n")
        stream.write(f"existing nets     {len(existing)}\n")
        for name, entry in existing.items():
            taken = sorted(chosen.get(name, []))
            slacks = " ".join(f"{net} ({slack_of(net):.1f} ps)" for net in taken) if net_slack else " ".join(taken)
            stream.write(f"  {name:16s} {len(entry['nets'])} equal nets over {entry['leaves']} leaves, taken {slacks}\n")
        stream.write(f"gates             {len(gates)}\n")
        for gate in order:
            spare = spares[gate.spare]
            stream.write(f"  {gate.name:28s} {gate.kind:6s} {gate.spare:26s} {distance(spare['place'], anchors[gate.name]):6.1f} um from its pins' centre"
                         f"{'' if gate.served_as == gate.kind else ' (as ' + gate.served_as + ')'}\n")
        stream.write("spares used by type and cluster\n")
        for (kind, cluster), count in sorted(used.items()):
            stream.write(f"  {kind:6s} {cluster:8s} {count}\n")
        stream.write(f"spares used       {sum(used.values())} of {len(spares)}\n")
        stream.write(f"nets gaining loads {len(gaining)}, new nets {len(gates)}, endpoint pins moved {len(endpoint_edits)}\n")
        stream.write(f"simulated         {arguments.rounds} rounds of {arguments.bits} biased values against the patched netlist\n")
        for name, (ones, total) in compared.items():
            stream.write(f"  {name:56s} equal, true in {ones} of {total}\n")
        for finding in findings:
            stream.write(f"finding: {finding}\n")
    for name, (ones, total) in compared.items():
        if ones == 0 or ones == total:
            sys.exit(f"error: {name} was {'never' if ones == 0 else 'always'} true in the simulation, so the comparison shows nothing")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
