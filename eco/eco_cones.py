#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : functional patch of the routed top from a new netlist
# ============================================================================
"""Finds the registers whose next state differs between the routed
release and the patched RTL's netlist, and writes an odb script that brings
their fan-in cones from the patched netlist into the routed top.

Functions are compared by simulating both netlists on the same random
values of every register output, input port and macro output. A gate of a
cone whose output already exists in the routed netlist with the same values
is not copied: the cone is joined to the existing net instead. The sign-off
equivalence check proves the result. New registers become scan flops,
clocked from the leaf net of a register of the same module and clock, and
are inserted into that register's scan chain next to it.
"""

import argparse
import collections
import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)

CELL_NAME = re.compile(r"^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|cps_tile)")
REGISTER = re.compile(r"^(DFF|SDF)")
PASS_THROUGH = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")
EQUAL_GROUPS = re.compile(r"^(AO|OA|AOI|OAI)(\d)\1*$")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_concat(text):
    inner = text.strip()[1:-1]
    return [strip_name(part) for part in inner.split(",")]


class Netlist:
    def __init__(self, path, pins):
        self.cells = {}
        self.conns = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = strip_name(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"{path}: assign statements are not handled")
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, body_text in statement.findall(body):
            if cell in ("module", "input", "output", "wire", "inout", "endmodule"):
                continue
            name = strip_name(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|\{[^}]*\}|[^()]*?)\s*\)", body_text):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = split_concat(net)
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = bit
                else:
                    connections[pin] = strip_name(net)
            self.cells[name] = cell
            self.conns[name] = connections
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        for name, cell in self.cells.items():
            self.inputs[name] = {}
            directions = pins.get(cell)
            if directions is None:
                sys.exit(f"{path}: no LEF for cell {cell} of {name}")
            for pin, net in self.conns[name].items():
                direction = directions.get(pin)
                if direction is None:
                    sys.exit(f"{path}: {cell} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name][pin] = net


def read_pins(lef_paths):
    pins = collections.defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def function_of(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else cell


# ----------------------------------------------------------------------------
# Functional signatures
# ----------------------------------------------------------------------------
NEW_NET = "new::"
INVERTED = "~"
WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def read_functions(lib_paths):
    """Output functions of the kit's cells, as Python expressions on pins."""
    functions = collections.defaultdict(dict)
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[cell][pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"([A-Za-z_]\w*)\s*'", r"(~\1)", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


class Simulation:
    """Values of every net on WIDTH random patterns, with registers, ports and
    macros as free leaves drawn by name."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.memo = {}
        self.compiled = {}
        self.substituted = {}
        self.new_values = None

    def leaf(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def of(self, net):
        value = self.memo.get(net)
        if value is not None:
            return value
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, wanted = self.evaluate(current)
            if wanted:
                stack.extend(wanted)
                if len(stack) > 200000:
                    sys.exit(f"combinational loop through {current}")
            else:
                self.memo[current] = value
                stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return 0, None
        if net in ("1'b1", "1'h1"):
            return MASK, None
        if net not in netlist.driver:
            return self.leaf(("port", net)), None
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if BOUNDARY.match(cell):
            return self.leaf(("boundary", name, pin)), None
        inputs = self.substituted.get(name, netlist.inputs[name])
        for n in inputs.values():
            if n.startswith(NEW_NET) and n not in self.memo:
                source = n[len(NEW_NET):]
                if source.startswith(INVERTED):
                    self.memo[n] = ~self.new_values.of(source[len(INVERTED):]) & MASK
                else:
                    self.memo[n] = self.new_values.of(source)
        wanted = [n for n in inputs.values() if n not in self.memo]
        if wanted:
            return None, wanted
        key = (cell, pin)
        if key not in self.compiled:
            expression = self.functions.get(cell, {}).get(pin)
            if expression is None:
                sys.exit(f"no function for {cell}/{pin}")
            self.compiled[key] = compile(expression, key[0], "eval")
        values = {p: self.memo[n] for p, n in inputs.items()}
        return eval(self.compiled[key], {}, {"v": values}) & MASK, None


# ----------------------------------------------------------------------------
# Placement of the release
# ----------------------------------------------------------------------------
def read_locations(def_path):
    locations = {}
    units = 1000
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed release")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--tcl", required=True, help="odb script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--sweep", action="store_true", help="remove the gates left without loads")
    parser.add_argument("--reuse-depth", type=int, default=2, help="deepest existing net that a cone may reuse")
    parser.add_argument("--buffer", default="BUFx4f_ASAP7_75t_SL", help="buffer of the existing nets that cones read")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_SL", help="inverter of a new net that a kept gate reads")
    options = parser.parse_args()

    pins = read_pins(options.lef)
    functions = read_functions(options.lib)
    new = Netlist(options.new, pins)
    layout = Netlist(options.layout, pins)
    locations = read_locations(options.def_path)

    # Both netlists on the same leaves
    new_signatures = Simulation(new, functions, 1)
    layout_signatures = Simulation(layout, functions, 1)

    # Endpoints: register and macro inputs and output ports
    def endpoints(netlist):
        points = {}
        for name, cell in netlist.cells.items():
            if BOUNDARY.match(cell) and not cell.startswith("ICG"):
                for pin, net in netlist.inputs[name].items():
                    if pin not in ("CLK", "SE", "SI", "clk", "ring_clk", "scan_en") \
                            and not pin.startswith("scan_in"):
                        points[(name, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    old_points = endpoints(layout)
    new_points = endpoints(new)
    changed = []
    added = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            added.append(key)
        elif new_signatures.of(net) != layout_signatures.of(old_points[key]):
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)
    if removed:
        sys.exit(f"endpoints of the release are gone in the new netlist: {removed[:10]}")
    new_registers = sorted({name for name, _ in added if name != "port"})
    for name in new_registers:
        if not REGISTER.match(new.cells[name]):
            sys.exit(f"new endpoint {name} ({new.cells[name]}) is not a register")
        if name in layout.cells:
            sys.exit(f"new register {name} already exists in the layout")
    for name, pin in changed:
        if name == "port" or not REGISTER.match(new.cells[name]):
            sys.exit(f"changed endpoint {name}/{pin} is not a register input")

    # Nets of the layout by their values: input ports first, then nets driven
    # by registers and macros, then gates, so that a cone ends at the leaf
    # itself where it can
    layout_net = collections.defaultdict(list)
    for port, direction in layout.ports.items():
        if direction == "input":
            layout_net[layout_signatures.of(port)].append(port)
    for net, (name, _) in layout.driver.items():
        if not layout.cells[name].startswith(("TIEHI", "TIELO")) and net not in layout.ports:
            layout_net[layout_signatures.of(net)].append(net)

    # Logic depth of each net of the layout, buffers and inverters not
    # counted. Deep nets of the old cones arrive late, so a new cone reuses
    # only nets near its leaves and copies the rest.
    depth_memo = {}

    def depth_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth_memo:
                stack.pop()
                continue
            if current not in layout.driver or BOUNDARY.match(layout.cells[layout.driver[current][0]]):
                depth_memo[current] = 0
                stack.pop()
                continue
            name = layout.driver[current][0]
            missing = [n for n in layout.inputs[name].values() if n not in depth_memo]
            if missing:
                stack.extend(missing)
                continue
            step = 0 if function_of(layout.cells[name]) in PASS_THROUGH | {"INV"} else 1
            depth_memo[current] = step + max((depth_memo[n] for n in layout.inputs[name].values()), default=0)
            stack.pop()
        return depth_memo[net]

    for signature in list(layout_net):
        kept = [net for net in layout_net[signature] if depth_of(net) <= options.reuse_depth]
        if kept:
            layout_net[signature] = kept
        else:
            del layout_net[signature]

    # Of the nets with the values wanted, the one driven nearest the
    # register that the cone feeds, so that new loads go on local copies
    def nearest(candidates, near):
        def distance(net):
            if net not in layout.driver or near is None:
                return 1e9
            where = locations.get(layout.driver[net][0])
            if where is None:
                return 1e9
            return abs(where[0] - near[0]) + abs(where[1] - near[1])
        return min(candidates, key=distance)

    # Leaves of new registers: their QN nets are new
    new_register_net = {}
    for name in new_registers:
        for pin, net in new.conns[name].items():
            if pins[new.cells[name]].get(pin) == "OUTPUT":
                new_register_net[net] = f"{options.prefix}{name}_{pin}"

    # Copy the cones, from each endpoint back to existing nets
    copies = []
    copy_of_net = {}
    ties = {}

    def bring(net, near):
        if net in copy_of_net:
            return copy_of_net[net]
        if net in new_register_net:
            result = new_register_net[net]
        elif net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            value = net.endswith("1")
            if value not in ties:
                tie_name = f"{options.prefix}tie_{'high' if value else 'low'}"
                ties[value] = f"{tie_name}_net"
                copies.append((tie_name, "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L",
                               {"H" if value else "L": ties[value]}))
            result = ties[value]
        else:
            signature = new_signatures.of(net)
            if signature in layout_net:
                result = nearest(layout_net[signature], near)
            else:
                if net not in new.driver:
                    sys.exit(f"net {net} of the new netlist has no driver and no match in the layout")
                name, out_pin = new.driver[net]
                cell = new.cells[name]
                if BOUNDARY.match(cell):
                    sys.exit(f"{name}/{out_pin} ({cell}) has no match in the layout")
                copy_name = f"{options.prefix}{len(copies)}"
                connections = {}
                copies.append((copy_name, cell, connections))
                for pin, pin_net in new.conns[name].items():
                    if pins[cell].get(pin) == "OUTPUT":
                        connections[pin] = f"{copy_name}_{pin}"
                        copy_of_net[pin_net] = f"{copy_name}_{pin}"
                result = copy_of_net[net]
                for pin, pin_net in new.conns[name].items():
                    if pins[cell].get(pin) != "OUTPUT":
                        connections[pin] = bring(pin_net, near)
                return result
        copy_of_net[net] = result
        return result

    # A changed register whose old cone differs from the new one only in a
    # net that the new netlist computes keeps its cone: the gate that reads
    # the old net reads the new one instead. Inverters and buffers on the way
    # are kept and passed through.
    def cone_nets(netlist, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.driver:
                name, _ = netlist.driver[current]
                if not BOUNDARY.match(netlist.cells[name]):
                    stack.extend(netlist.inputs[name].values())
        return seen

    def gate_value(name, pin, values):
        cell = layout.cells[name]
        key = (cell, pin)
        if key not in layout_signatures.compiled:
            layout_signatures.compiled[key] = compile(functions[cell][pin], cell, "eval")
        return eval(layout_signatures.compiled[key], {}, {"v": values}) & MASK

    # Deep first: the new net enters at the root of the buffers and
    # inverters that fan the old one out, which then carry it on
    def substitute(reader, reader_pin, want, by_value, deep):
        net = layout.inputs[reader][reader_pin]
        if deep and net in layout.driver:
            name, _ = layout.driver[net]
            function = function_of(layout.cells[name])
            found = None
            if function in PASS_THROUGH:
                found = substitute(name, "A", want, by_value, deep)
            elif function == "INV":
                found = substitute(name, "A", ~want & MASK, by_value, deep)
            if found:
                return found
        if want in by_value:
            return [(reader, reader_pin, by_value[want])]
        inverse = ~want & MASK
        if inverse in by_value:
            return [(reader, reader_pin, INVERTED + by_value[inverse])]
        return None

    # Gates of the new netlist that bringing a net into the layout would copy:
    # its cone down to nets whose values the layout already has. Of the
    # substitutions that give a kept gate the new function, the one that
    # copies the fewest gates is taken. The first one found was often the
    # new netlist's whole register input, whose copy then put the FIFO's
    # write decode in front of the kept mux gate (run 125).
    copy_memo = {}

    def copy_cost(net):
        if net in copy_memo:
            return copy_memo[net]
        gates = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in new_register_net or current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                continue
            if current not in new.driver or new_signatures.of(current) in layout_net:
                continue
            name, _ = new.driver[current]
            if BOUNDARY.match(new.cells[name]):
                continue
            gates.add(name)
            stack.extend(new.inputs[name].values())
        copy_memo[net] = frozenset(gates)
        return copy_memo[net]

    def plan_cost(plan):
        gates = set()
        inverters = 0
        for _, _, new_net in plan:
            if new_net.startswith(INVERTED):
                inverters += 1
                new_net = new_net[len(INVERTED):]
            gates |= copy_cost(new_net)
        return len(gates) + inverters

    def rewire(net, target, by_value, deep, depth=0):
        if layout_signatures.of(net) == target:
            return []
        if net not in layout.driver or depth > 6:
            return None
        name, out_pin = layout.driver[net]
        cell = layout.cells[name]
        if BOUNDARY.match(cell):
            return None
        function = function_of(cell)
        inputs = layout.inputs[name]
        if function in PASS_THROUGH:
            return rewire(inputs["A"], target, by_value, deep, depth + 1)
        if function == "INV":
            return rewire(inputs["A"], ~target & MASK, by_value, deep, depth + 1)
        values = {pin: layout_signatures.of(n) for pin, n in inputs.items()}
        groups = collections.defaultdict(list)
        for pin, pin_net in inputs.items():
            groups[pin_net].append(pin)
        best = None
        for pin_net, group in groups.items():
            for want in list(by_value) + [~value & MASK for value in by_value]:
                trial = dict(values)
                for pin in group:
                    trial[pin] = want
                if gate_value(name, out_pin, trial) != target:
                    continue
                plan = []
                for pin in group:
                    found = substitute(name, pin, want, by_value, deep)
                    if not found:
                        break
                    plan.extend(found)
                else:
                    plan = sorted(set(plan))
                    cost = plan_cost(plan)
                    if best is None or cost < best[0]:
                        best = (cost, plan)
        return best[1] if best else None

    candidates = {}
    for name, pin in changed:
        new_net = new.conns[name][pin]
        by_value = {}
        for candidate in sorted(cone_nets(new, new_net)):
            if candidate in new.driver and not BOUNDARY.match(new.cells[new.driver[candidate][0]]):
                by_value.setdefault(new_signatures.of(candidate), candidate)
        candidates[(name, pin)] = by_value

    def plan_for(key, deep):
        name, pin = key
        return rewire(layout.conns[name][pin], new_signatures.of(new.conns[name][pin]), candidates[key], deep)

    rewired = {}
    depth_mode = {}
    for key in changed:
        plan = plan_for(key, True)
        if plan:
            rewired[key] = plan
            depth_mode[key] = True

    # Every plan is checked on the whole netlist at once: changed registers
    # must get the new values and all other ends keep theirs. Plans whose
    # gates feed an end that comes out wrong are dropped, and the rest are
    # checked again.
    changed_set = set(changed)
    edits = {}
    for _ in range(20):
        edits = {}
        clashing = set()
        for key, plan in rewired.items():
            for gate, gate_pin, new_net in plan:
                if edits.get((gate, gate_pin), new_net) != new_net:
                    clashing.add((gate, gate_pin))
                edits[(gate, gate_pin)] = new_net
        if clashing:
            for key in [k for k, plan in rewired.items() if any((g, p) in clashing for g, p, _ in plan)]:
                del rewired[key]
                if depth_mode.get(key):
                    depth_mode[key] = False
                    plan = plan_for(key, False)
                    if plan:
                        rewired[key] = plan
            continue
        if not edits:
            break
        check = Simulation(layout, functions, 1)
        check.new_values = new_signatures
        for (gate, gate_pin), new_net in edits.items():
            check.substituted.setdefault(gate, dict(layout.inputs[gate]))[gate_pin] = NEW_NET + new_net
        wrong = []
        for key, net in old_points.items():
            if key in changed_set and key not in rewired:
                continue
            wanted = new_signatures.of(new_points[key]) if key in rewired else layout_signatures.of(net)
            if check.of(net) != wanted:
                wrong.append(key)
        if not wrong:
            break
        bad_gates = set()
        for key in wrong:
            for net in cone_nets(layout, old_points[key]):
                if net in layout.driver:
                    bad_gates.add(layout.driver[net][0])
        dropped = [k for k, plan in rewired.items() if any(g in bad_gates for g, _, _ in plan)]
        if not dropped:
            sys.exit(f"the rewired netlist gives {wrong[0][0]}/{wrong[0][1]} the wrong value")
        for key in dropped:
            del rewired[key]
            if depth_mode.get(key):
                depth_mode[key] = False
                plan = plan_for(key, False)
                if plan:
                    rewired[key] = plan
    else:
        sys.exit("the rewiring plans did not settle")

    reconnect = []
    rewire_edits = []
    inverted_copy = {}
    for (gate, gate_pin), new_net in sorted(edits.items()):
        near = locations.get(gate)
        if new_net.startswith(INVERTED):
            source = new_net[len(INVERTED):]
            if source not in inverted_copy:
                inverter = f"{options.prefix}inverter_{len(inverted_copy)}"
                inverted_copy[source] = f"{inverter}_Y"
                copies.append((inverter, options.inverter, {"A": bring(source, near), "Y": inverted_copy[source]}))
            rewire_edits.append((gate, gate_pin, inverted_copy[source], layout.inputs[gate][gate_pin]))
        else:
            rewire_edits.append((gate, gate_pin, bring(new_net, near), layout.inputs[gate][gate_pin]))
    for name, pin in changed:
        if (name, pin) not in rewired:
            reconnect.append((name, pin, bring(new.conns[name][pin], locations.get(name)), layout.conns[name][pin]))
    def anchor_of(name):
        clock = new.conns[name]["CLK"]
        module = name.rsplit(".", 1)[0] if "." in name else ""
        best = None
        for candidate, cell in layout.cells.items():
            if not cell.startswith("SDFH") or candidate not in new.cells:
                continue
            if new.conns[candidate].get("CLK") != clock:
                continue
            prefix = len(_common_prefix(candidate, name))
            if candidate.startswith(module) and (best is None or prefix > best[0]):
                best = (prefix, candidate)
        if best is None:
            sys.exit(f"no register of the layout shares the module and clock of {name}")
        return best[1]

    register_inputs = {}
    for name in new_registers:
        near = locations[anchor_of(name)]
        register_inputs[name] = {pin: bring(net, near) for pin, net in new.conns[name].items()
                                 if pins[new.cells[name]].get(pin) == "INPUT" and pin != "CLK"}

    # Each existing net that the cones read is buffered once, so that the new
    # loads and their wire hang on a buffer near them, not on the release's
    # driver
    buffered = {}
    new_nets = set(new_register_net.values()) | set(ties.values())
    for copy_name, cell, connections in list(copies):
        for pin, net in connections.items():
            if pins[cell].get(pin) == "OUTPUT" or net in new_nets or net.startswith(options.prefix):
                continue
            if options.buffer == "none" or net not in layout.driver \
                    or BOUNDARY.match(layout.cells[layout.driver[net][0]]):
                continue
            if net not in buffered:
                buffer_name = f"{options.prefix}buffer_{len(buffered)}"
                buffered[net] = f"{buffer_name}_Y"
                copies.append((buffer_name, options.buffer, {"A": net, "Y": buffered[net]}))
            connections[pin] = buffered[net]

    # Gates of the layout left without loads once the changed inputs move
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    used = set()
    for copy_name, cell, connections in copies:
        used.update(connections.values())
    for _, _, new_net, _ in reconnect + rewire_edits:
        used.add(new_net)
    for inputs in register_inputs.values():
        used.update(inputs.values())
    dead = []
    pending = [old_net for _, _, new_net, old_net in reconnect + rewire_edits if new_net != old_net]
    for net in pending:
        load_count[net] -= 1
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net in used or net in layout.ports or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        if name in dead or BOUNDARY.match(layout.cells[name]):
            continue
        outputs = [n for p, n in layout.conns[name].items() if pins[layout.cells[name]].get(p) == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 or n in used for n in outputs):
            continue
        dead.append(name)
        for pin, pin_net in layout.conns[name].items():
            if pins[layout.cells[name]].get(pin) != "OUTPUT":
                load_count[pin_net] -= 1
                pending.append(pin_net)

    # Clock, scan and place of each new register, from an anchor register of
    # the same module and clock in the layout
    # Chain order of the layout: the flop whose SI is fed by each QN
    next_in_chain = {}
    for name, cell in layout.cells.items():
        if cell.startswith("SDFH"):
            si = layout.conns[name].get("SI")
            if si in layout.driver:
                driver, _ = layout.driver[si]
                while driver and function_of(layout.cells[driver]) in PASS_THROUGH:
                    source = layout.conns[driver]["A"]
                    driver = layout.driver[source][0] if source in layout.driver else None
                if driver:
                    next_in_chain[driver] = name

    # Each new register goes right after its anchor, or after the anchor's
    # predecessor where the anchor ends its chain, so that no chain gets a
    # new last flop
    previous_in_chain = {after: before for before, after in next_in_chain.items()}
    scan_in = {name: layout.conns[name]["SI"] for name, cell in layout.cells.items()
               if cell.startswith("SDFH")}
    new_register_names = set(new_registers)
    scan = []
    for name in new_registers:
        anchor = anchor_of(name)
        previous = anchor if anchor in next_in_chain else previous_in_chain.get(anchor)
        if previous is None:
            sys.exit(f"{anchor} has no neighbour in its chain for {name}")
        following = next_in_chain[previous]
        scan_in[name] = scan_in[following]
        scan_in[following] = f"{options.prefix}{name}_QN"
        next_in_chain[previous] = name
        next_in_chain[name] = following
        previous_in_chain[following] = name
        previous_in_chain[name] = previous
        scan.append((name, anchor, previous, following))

    # Places: new registers beside their anchors, gates at the mean of their
    # neighbours, relaxed a few times
    position = {}
    for name, anchor, _, _ in scan:
        position[name] = locations[anchor]
    net_members = collections.defaultdict(list)
    for copy_name, cell, connections in copies:
        for net in connections.values():
            net_members[net].append(copy_name)
    for net, members in list(net_members.items()):
        if net in layout.driver:
            members.append(layout.driver[net][0])
        for load, _ in layout.loads.get(net, []):
            members.append(load)
    # The kept gates that read the new nets pull the cones toward them too
    for name, pin, new_net, _ in reconnect + rewire_edits:
        net_members[new_net].append(name)
    for name, inputs in register_inputs.items():
        for net in inputs.values():
            net_members[net].append(name)
    for net, register in ((f"{options.prefix}{n}_QN", n) for n in new_registers):
        net_members[net].append(register)
    neighbours = collections.defaultdict(set)
    for net, members in net_members.items():
        if len(members) > 40:
            continue
        for member in members:
            neighbours[member].update(m for m in members if m != member)
    fixed = dict(locations)
    fixed.update(position)
    for copy_name, _, _ in copies:
        position[copy_name] = None
    for _ in range(20):
        for copy_name, _, _ in copies:
            points = [fixed.get(m) or position.get(m) for m in sorted(neighbours[copy_name])]
            points = [p for p in points if p]
            if points:
                position[copy_name] = (sum(p[0] for p in points) / len(points),
                                       sum(p[1] for p in points) / len(points))
    for copy_name, _, _ in copies:
        if position[copy_name] is None:
            sys.exit(f"{copy_name} has no placed neighbour")

    # ------------------------------------------------------------------------
    # odb script
    # ------------------------------------------------------------------------
    lines = ["# generated by eco/eco_cones.py from the release's and the patched netlists",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set dbu [$block getDbUnitsPerMicron]",
             "proc eco_net {name} {",
             "  set block [ord::get_db_block]",
             "  set net [$block findNet $name]",
             "  if {$net eq \"NULL\"} { set net [$block findNet [string map {\\\\ {}} $name]] }",
             f"  if {{$net eq \"NULL\"}} {{",
             f"    if {{![string match {{{options.prefix}*}} $name]}} {{ error \"no net $name\" }}",
             "    set net [odb::dbNet_create $block $name]",
             "  }",
             "  return $net",
             "}",
             "proc eco_inst {name master} {",
             "  set block [ord::get_db_block]",
             "  set lib_master [[ord::get_db] findMaster $master]",
             "  if {$lib_master eq \"NULL\"} { error \"no master $master\" }",
             "  return [odb::dbInst_create $block $lib_master $name]",
             "}",
             "proc eco_connect {inst pin net} {",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} { error \"[$inst getName] has no pin $pin\" }",
             "  $iterm disconnect",
             "  $iterm connect [eco_net $net]",
             "}",
             "proc eco_find {name} {",
             "  set inst [[ord::get_db_block] findInst $name]",
             "  if {$inst eq \"NULL\"} { set inst [[ord::get_db_block] findInst [string map {\\\\ {}} $name]] }",
             "  if {$inst eq \"NULL\"} { error \"no instance $name\" }",
             "  return $inst",
             "}",
             "set eco_new_insts {}",
             ""]

    def tcl(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    def place(inst_var, name):
        x, y = position[name]
        lines.append(f"$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append("lappend eco_new_insts $inst")

    lines.append("# Cones")
    for copy_name, cell, connections in copies:
        lines.append(f"set inst [eco_inst {tcl(copy_name)} {cell}]")
        for pin, net in connections.items():
            lines.append(f"eco_connect $inst {pin} {tcl(net)}")
        place("inst", copy_name)

    lines.append("")
    lines.append("# New registers as scan flops")
    for name, anchor, previous, following in scan:
        cell = new.cells[name].replace("DFFHQN", "SDFH")
        anchor_conns = layout.conns[anchor]
        lines.append(f"set inst [eco_inst {tcl(name)} {cell}]")
        lines.append(f"eco_connect $inst CLK {tcl(anchor_conns['CLK'])}")
        lines.append(f"eco_connect $inst SE {tcl(anchor_conns['SE'])}")
        for pin, net in register_inputs[name].items():
            lines.append(f"eco_connect $inst {pin} {tcl(net)}")
        lines.append(f"eco_connect $inst QN {tcl(options.prefix + name + '_QN')}")
        place("inst", name)

    lines.append("")
    lines.append("# Scan chains through the new registers")
    for name, _, _, _ in scan:
        lines.append(f"eco_connect [eco_find {tcl(name)}] SI {tcl(scan_in[name])}")
    for following in sorted({following for _, _, _, following in scan}):
        if following not in new_register_names:
            lines.append(f"eco_connect [eco_find {tcl(following)}] SI {tcl(scan_in[following])}")

    lines.append("")
    lines.append("# Changed registers")
    for name, pin, new_net, old_net in reconnect:
        lines.append(f"eco_connect [eco_find {tcl(name)}] {pin} {tcl(new_net)}")
    lines.append("")
    lines.append("# Gates of the old cones that read the new nets")
    for name, pin, new_net, old_net in rewire_edits:
        lines.append(f"eco_connect [eco_find {tcl(name)}] {pin} {tcl(new_net)}")

    # The old cones' gates that nothing reads any more go, with the nets that
    # only they drove
    lines.append("")
    lines.append("# Dead gates of the old cones")
    lines.append("set eco_removed {}")
    lines.append("set eco_touched_nets {}")
    for name in (dead if options.sweep else []):
        lines.append(f"set inst [eco_find {tcl(name)}]")
        lines.append("foreach iterm [$inst getITerms] {")
        lines.append("  set net [$iterm getNet]")
        lines.append("  $iterm disconnect")
        lines.append("  if {$net eq \"NULL\"} { continue }")
        lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
        lines.append("    odb::dbNet_destroy $net")
        lines.append("  } else {")
        lines.append("    lappend eco_touched_nets [$net getName]")
        lines.append("  }")
        lines.append("}")
        lines.append("lappend eco_removed [$inst getName]")
        lines.append("odb::dbInst_destroy $inst")
    touched = sorted({name for name, _, _, _ in reconnect + rewire_edits} |
                     {following for _, _, _, following in scan if following not in new_register_names})
    lines.append("")
    lines.append("set eco_touched_insts [list " + " ".join(tcl(name) for name in touched) + "]")
    open(options.tcl, "w").write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    with open(options.report, "w") as report:
        report.write("# generated by eco/eco_cones.py\n")
        report.write(f"changed_registers {len({n for n, _ in changed})}\n")
        report.write(f"rewired_registers {len(rewired)}\n")
        report.write(f"rewired_pins {len(rewire_edits)}\n")
        report.write(f"new_registers {len(new_registers)}\n")
        report.write(f"copied_gates {len(copies) - len(buffered)}\n")
        report.write(f"buffers {len(buffered)}\n")
        report.write(f"dead_gates {len(dead)}\n")
        for name, pin in changed:
            report.write(f"changed {name}/{pin}\n")
        for name, anchor, previous, following in scan:
            report.write(f"new {name} anchor {anchor} scan_after {previous} scan_before {following}\n")
        cells = collections.Counter(function_of(cell) for _, cell, _ in copies)
        for function, count in sorted(cells.items()):
            report.write(f"copied {function} {count}\n")
        for name in dead:
            report.write(f"dead {name} {layout.cells[name]}\n")
    print(f"changed registers {len({n for n, _ in changed})}, new registers {len(new_registers)}, "
          f"copied gates {len(copies)}, dead gates {len(dead)}")


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
