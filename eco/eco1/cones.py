#!/usr/bin/env python3
"""Calw-ME ECO 1 logic patch"""

# Registers are matched by name. Every other net is matched by function: both netlists are
# simulated on the same random values of the registers, ports and macro outputs, and a net of
# the patched netlist is taken to be a released net when it reads the same registers and ports
# and its 1,024 values equal the released net's. A quarter of the values are drawn with each of
# the probabilities 1/2, 1/4, 3/4 and 15/16 of a one, so that wide decodes, which are almost
# always 0 on even values, still tell apart. Sign-off's equivalence check proves the edited
# netlist against the patched RTL afterwards.

import collections
import hashlib
import os
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
FLOP = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
BITS = 1024
MASK = (1 << BITS) - 1
QUARTER = (1 << (BITS // 4)) - 1


def log(text):
    print(f"cones: {text}", flush=True)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def bus_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def random_value(key):
    words = [int.from_bytes(hashlib.shake_256(f"{key}:{index}".encode()).digest(BITS // 32), "little")
             for index in range(4)]
    even = words[0]
    quarter = words[0] & words[1]
    three_quarters = words[0] | words[1]
    fifteen_sixteenths = words[0] | words[1] | words[2] | words[3]
    return (even | quarter << (BITS // 4) | three_quarters << (BITS // 2)
            | fifteen_sixteenths << (3 * BITS // 4)) & MASK


def liberty_cells(path):
    """Output pins of each cell, with their functions compiled where they are combinational"""
    cells = {}
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        outputs = {}
        for pin, attributes in PIN.findall(text, start, end):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
            if not direction or direction.group(1) != "output":
                continue
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", attributes)
            code = None
            if function and not re.search(r"\b(IQN?|int_\w+|CLK)\b", function.group(1)):
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                code = compile(f"({expression}) & {MASK}", f"{cell}/{pin}", "eval")
            outputs[pin] = code
        cells[cell] = outputs
    return cells


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        for width, names in re.findall(r"^\s*input\s+(\[[^\]]*\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.ports.add(name)
        for kind, name, pins in STATEMENT.findall(body):
            if kind in ("wire", "input", "output", "assign", "module"):
                continue
            name = net_name(name)
            connections = {pin: bus_nets(nets) for pin, nets in CONNECTION.findall(pins)}
            self.cells[name] = (kind, connections)
            outputs = library.get(kind, {})
            for pin, nets in connections.items():
                is_output = pin in outputs or (kind.startswith("RM_") and pin.startswith("A_DOUT"))
                for bit, net in enumerate(nets):
                    if is_output:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin))
        self.values = {}
        self.supports = {}
        self.alias = {}

    def support(self, net):
        """Registers, ports and macro outputs that a net reads"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if self.leaf(current) is not None:
                if current in self.ports or current not in self.driver:
                    self.supports[current] = frozenset([current])
                elif "tie" in self.cells[self.driver[current][0]][0]:
                    self.supports[current] = frozenset()
                else:
                    cell, pin, _ = self.driver[current]
                    self.supports[current] = frozenset([f"{self.alias.get(cell, cell)}:{pin}"])
                stack.pop()
                continue
            cell, pin, _ = self.driver[current]
            kind, connections = self.cells[cell]
            inputs = [nets[0] for name, nets in connections.items() if name not in self.library[kind]]
            missing = [net for net in inputs if net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.supports[current] = frozenset().union(*[self.supports[net] for net in inputs])
        return self.supports[net]

    def leaf(self, net):
        """A register, macro, clock gate, port or undriven net starts the logic"""
        if net in self.ports or net not in self.driver:
            return random_value(f"net:{net}")
        cell, pin, bit = self.driver[net]
        kind, _ = self.cells[cell]
        code = self.library.get(kind, {}).get(pin)
        if code is None and not kind.startswith("RM_") and not FLOP.match(kind) and "lgcp" not in kind:
            if kind in ("sg13g2_tiehi", "sg13g2_tielo"):
                return MASK if kind == "sg13g2_tiehi" else 0
            sys.exit(f"cones: no function for {kind}/{pin} of {cell}")
        return None if code is not None else random_value(f"state:{self.alias.get(cell, cell)}:{pin}:{bit}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            start = self.leaf(current)
            if start is not None:
                self.values[current] = start
                stack.pop()
                continue
            cell, pin, _ = self.driver[current]
            kind, connections = self.cells[cell]
            inputs = {name: nets[0] for name, nets in connections.items() if name not in self.library[kind]}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            variables = {name: self.values[net] for name, net in inputs.items()}
            self.values[current] = eval(self.library[kind][pin], {}, {"v": variables})
        return self.values[net]


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    final_path, patched_path, out_path = sys.argv[1:4]
    scopes = tuple(f"{scope}." for scope in sys.argv[4:])
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    library = liberty_cells(liberty)
    log(f"{len(library)} cells read from {liberty}")
    final = Netlist(final_path, library)
    patched = Netlist(patched_path, library)
    log(f"{len(final.cells)} cells in {final_path}, {len(patched.cells)} in {patched_path}")

    # Index the released nets by function
    for net in final.driver:
        final.value(net)
    by_value = collections.defaultdict(list)
    for net in final.driver:
        kind = final.cells[final.driver[net][0]][0]
        if net not in final.ports and "tie" not in kind:
            by_value[final.values[net]].append(net)
    log(f"{len(final.values)} released nets simulated, {len(by_value)} distinct functions")

    # Take each register that synthesis named differently, outside the patched instances, to be
    # the released register with the same next state
    by_next = collections.defaultdict(list)
    for name, (kind, connections) in final.cells.items():
        if FLOP.match(kind):
            by_next[(final.value(connections["D"][0]), final.support(connections["D"][0]))].append(name)
    renamed = [name for name, (kind, _) in patched.cells.items()
               if FLOP.match(kind) and name not in final.cells and not name.startswith(scopes)]
    for _ in range(4):
        patched.values.clear()
        patched.supports.clear()
        before = dict(patched.alias)
        for name in renamed:
            connections = patched.cells[name][1]
            equals = by_next.get((patched.value(connections["D"][0]), patched.support(connections["D"][0])))
            if equals:
                patched.alias[name] = sorted(equals)[0]
        if patched.alias == before:
            break
    patched.values.clear()
    patched.supports.clear()
    log(f"{len(patched.alias)} of {len(renamed)} registers named otherwise by synthesis matched to released ones")

    # Find the registers of the patched instances whose inputs changed, and the new ones. Registers
    # elsewhere may be merged under other names by synthesis, which equivalence checking allows.
    changed = []
    added = []
    for name, (kind, connections) in sorted(patched.cells.items()):
        if not FLOP.match(kind) or not name.startswith(scopes):
            continue
        if name not in final.cells:
            added.append(name)
            continue
        released = final.cells[name][1]
        if any(patched.value(connections[pin][0]) != final.value(released[pin][0]) for pin in ("D", "RESET_B")):
            changed.append(name)
    log(f"{len(changed)} registers changed: {' '.join(changed)}")
    log(f"{len(added)} registers added: {' '.join(added)}")
    if not changed and not added:
        sys.exit("cones: the patched netlist changes no register")

    # Copy each cone down to the nets that the released design already has
    new_cells = {}
    mapped = {}
    reused = {}
    scope_of = {}

    def map_net(net, scope):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = patched.value(current)
            equals = [net for net in by_value.get(value, []) if final.support(net) == patched.support(current)]
            if equals:
                mapped[current] = f"eco1_net_{len(mapped)}"
                reused[mapped[current]] = sorted(equals)
                scope_of[mapped[current]] = scope
                stack.pop()
                continue
            if current not in patched.driver or current in patched.ports:
                sys.exit(f"cones: {current} has no equal in the released netlist")
            cell, pin, _ = patched.driver[current]
            kind, connections = patched.cells[cell]
            if FLOP.match(kind):
                if cell not in added:
                    sys.exit(f"cones: register {cell} has no equal in the released netlist")
                mapped[current] = f"eco1_net_{len(mapped)}"
                stack.pop()
                continue
            inputs = [nets[0] for name, nets in connections.items() if name not in library[kind]]
            missing = [net for net in inputs if net not in mapped]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            mapped[current] = f"eco1_net_{len(mapped)}"
            scope_of[f"eco1_cell_{len(new_cells)}"] = scope
            new_cells[f"eco1_cell_{len(new_cells)}"] = (kind, {
                name: mapped[current] if name == pin else mapped[nets[0]] for name, nets in connections.items()})

    registers = []
    for name in changed + added:
        kind, connections = patched.cells[name]
        scope = name[:name.rindex(".")]
        for pin in ("D", "RESET_B", "Q"):
            map_net(connections[pin][0], scope)
        if name in added and connections["Q"][0] in reused:
            sys.exit(f"cones: the new register {name} drives a net that the released design has")
        clock_mates = [other for other, (_, pins) in patched.cells.items()
                       if other in final.cells and FLOP.match(final.cells[other][0]) and pins.get("CLK") == connections["CLK"]]
        clock_mates.sort(key=lambda other: (not other.startswith(scope + "."), other))
        if not clock_mates:
            sys.exit(f"cones: no released register shares the clock of {name}")
        registers.append((name, "added" if name in added else "changed", kind,
                          {pin: mapped[connections[pin][0]] for pin in ("D", "RESET_B", "Q")}, clock_mates[:64]))
    log(f"{len(new_cells)} logic cells to add, {len(reused)} released nets reused")
    for kind, count in sorted(collections.Counter(kind for kind, _ in new_cells.values()).items()):
        log(f"  {kind:24s} {count}")

    # Write the edits for eco.tcl
    with open(out_path, "w") as script:
        script.write(f"# Generated by eco/eco1/cones.py from {final_path} and {patched_path}. Do not edit.\n")
        script.write("set eco1_reused {\n")
        for net, candidates in reused.items():
            script.write(f"  {net} {{{scope_of[net]}}} {tcl_list(candidates)}\n")
        script.write("}\n")
        script.write("set eco1_registers {\n")
        for name, state, kind, pins, mates in registers:
            script.write(f"  {{{{{name}}} {state} {kind} {pins['D']} {pins['RESET_B']} {pins['Q']} {tcl_list(mates)}}}\n")
        script.write("}\n")
        script.write("set eco1_cells {\n")
        for name, (kind, connections) in new_cells.items():
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(connections.items()))
            script.write(f"  {{{name} {kind} {{{scope_of[name]}}} {{{pins}}}}}\n")
        script.write("}\n")
    log(f"wrote {out_path}")


if __name__ == "__main__":
    main()
