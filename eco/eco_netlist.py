#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Compares every register input and output port of the resynthesized netlist
with the routed one by random simulation over the registers and input ports
that both share. An endpoint counts as changed where the values differ or
where it reads a new register. A difference that random values rarely reach
would be missed here, and the sign-off equivalence check, which proves the
result, then fails. Writes the edit that brings the changed fan-in cones of
the resynthesized netlist into the routed database: new cells and nets, the
pins that move to them, and the cells that are left without a load.

usage: eco_netlist.py LIBERTY[,LIBERTY...] ROUTED.v PATCHED.v OUT.tcl REPORT.txt
"""

import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1
PREFIX = "eco11_"
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = bool(re.search(r"\n\s*(ff|latch|memory|clock_gating_integrated_cell)\s*[\(:]", body)) \
            or name.startswith("RM_")
        pins = {}
        for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[bus.end():])
            pins[bus.group(1)] = (direction.group(1) if direction else None, None)
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            tail = body[pin.end():]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", tail)
            function = re.match(r"(?:(?!\n\s*pin\s*\().)*?function\s*:\s*\"([^\"]*)\"", tail, re.S)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[()\[\],;.:={}]|\d+", text)
    ports = {}
    instances = {}
    assigns = []
    position = 0

    # an escaped name is kept as the database keeps it, with its hierarchy
    # and index characters escaped
    def name(token):
        if token.startswith("\\"):
            return re.sub(r"([/\[\]])", r"\\\1", token[1:])
        return token

    def bus_range():
        nonlocal position
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            low = int(tokens[position + 3])
            position += 5
            return high, low
        return None

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = bus_range()
            while tokens[position] != ";":
                if tokens[position] != ",":
                    signal = name(tokens[position])
                    if token != "wire":
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{signal}[{bit}]"] = token
                        else:
                            ports[signal] = token
                position += 1
            position += 1
        elif token == "assign":
            left = name(tokens[position + 1])
            right = name(tokens[position + 3])
            assigns.append((left, right))
            position += 5
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
        elif re.match(r"sg13g2_\w+|RM_\w+", token):
            master = token
            instance = name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == "{":
                        bits = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] != ",":
                                bits.append(name(tokens[position]))
                            position += 1
                        position += 1
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                        position += 1
                        continue
                    net = None
                    if tokens[position] != ")":
                        net = name(tokens[position])
                        position += 1
                        if tokens[position] == "[":
                            net = f"{net}[{tokens[position + 1]}]"
                            position += 3
                    pins[pin] = net
                    position += 1
                else:
                    position += 1
            position += 2
            instances[instance] = (master, pins)
        else:
            position += 1
    return ports, instances, assigns


def pin_direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin][0]
    return cell["pins"].get(pin.split("[")[0], (None, None))[0]


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances, assigns = read_verilog(path)
        self.alias = {left: right for left, right in assigns}
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            cell = liberty[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                direction = pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        return self.resolve(self.instances[instance][1][pin])

    def sequential(self, instance):
        return self.liberty[self.instances[instance][0]]["sequential"]

    def endpoints(self):
        points = {}
        for instance, (master, pins) in self.instances.items():
            cell = self.liberty[master]
            if not cell["sequential"]:
                continue
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction == "input" and net is not None and pin not in ("CLK", "SCD", "SCE", "GATE_N"):
                    points[(instance, pin)] = self.resolve(net)
        for port, direction in self.ports.items():
            # the scan outputs are tied low in the RTL and driven by the chains after placement
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = self.resolve(port)
        return points

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            result = frozenset()
        elif net in self.ports and self.ports[net] == "input":
            result = frozenset([("port", net)]) if net not in ("scan_en", "test_mode") else frozenset()
        else:
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            if self.liberty[master]["sequential"]:
                result = frozenset([(instance, pin)])
            else:
                result = frozenset()
                for input_pin, input_net in pins.items():
                    if pin_direction(self.liberty[master], input_pin) == "input" and input_net is not None:
                        result |= self.support(self.resolve(input_net), memo)
        memo[net] = result
        return result

    def evaluate(self, net, boundary, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        if net in self.ports and self.ports[net] == "input":
            value = boundary(("port", net))
        elif net in self.driver:
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            cell = self.liberty[master]
            if cell["sequential"]:
                value = boundary((instance, pin))
            else:
                function = cell["pins"][pin][1]
                if function is None:
                    raise SystemExit(f"eco-netlist: {master} pin {pin} has no function")
                names = set(re.findall(r"[A-Za-z_]\w*", function))
                values = {input_pin: self.evaluate(self.resolve(pins[input_pin]), boundary, memo)
                          for input_pin in names}
                value = eval(python_function(function), {}, values) & MASK if function not in ("0", "1") \
                    else (MASK if function == "1" else 0)
        else:
            raise SystemExit(f"eco-netlist: net {net} has no driver")
        memo[net] = value
        return value


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    liberty_path, routed_path, patched_path, tcl_path, report_path = sys.argv[1:]
    liberty = {}
    for path in liberty_path.split(","):
        liberty.update(read_liberty(path))
    routed = Netlist(routed_path, liberty)
    patched = Netlist(patched_path, liberty)
    generator = random.Random(11)
    report = []

    # registers and ports both netlists share, by name
    shared_registers = {instance for instance in patched.instances
                        if patched.sequential(instance) and instance in routed.instances}
    new_registers = sorted(instance for instance in patched.instances
                           if patched.sequential(instance) and instance not in routed.instances)
    lost_registers = sorted(instance for instance in routed.instances
                            if routed.sequential(instance) and instance not in patched.instances
                            and not instance.startswith("scan_lockup"))
    if lost_registers:
        raise SystemExit(f"eco-netlist: registers of the routed netlist not in the patched one: {lost_registers[:5]}")
    for port, direction in patched.ports.items():
        if routed.ports.get(port) != direction:
            raise SystemExit(f"eco-netlist: port {port} differs")

    # random simulation of every endpoint of the patched netlist
    patched_points = patched.endpoints()
    routed_points = routed.endpoints()
    changed = set()
    values = {}

    def boundary(key):
        if key in (("port", "scan_en"), ("port", "test_mode")):
            return 0
        if key[0] != "port" and key[0] not in shared_registers:
            return values.setdefault(("new",) + key, generator.getrandbits(VECTORS))
        return values.setdefault(key, generator.getrandbits(VECTORS))

    patched_memo = {}
    routed_memo = {}
    patched_support = {}
    for point, net in sorted(patched_points.items()):
        if point[0] in new_registers:
            changed.add(point)
            continue
        if point not in routed_points:
            raise SystemExit(f"eco-netlist: endpoint {point} is not in the routed netlist")
        ours = patched.evaluate(net, boundary, patched_memo)
        theirs = routed.evaluate(routed_points[point], boundary, routed_memo)
        reads_new = any(key[0] in new_registers for key in patched.support(net, patched_support))
        if ours != theirs or reads_new:
            changed.add(point)
    report.append(f"endpoints compared: {len(patched_points)}, changed: {len(changed)}")
    for point in sorted(changed):
        report.append(f"  changed {point[0]}/{point[1]}")

    # nets of the routed database that stand for the patched netlist's boundary
    def port_net(port):
        net = routed.resolve(port)
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and TRANSPARENT.match(routed.instances[loads[0][0]][0]):
            return routed.net(loads[0][0], "X")
        return net

    created_cells = []
    created_nets = {}
    mapped = {}

    def new_net(name):
        created_nets[name] = True
        return name

    for instance in new_registers:
        master, pins = patched.instances[instance]
        for pin, net in pins.items():
            if pin_direction(liberty[master], pin) == "output" and net is not None:
                net = patched.resolve(net)
                if net in routed.driver or net in routed.loads:
                    raise SystemExit(f"eco-netlist: new register net {net} is taken in the routed netlist")
                mapped[net] = new_net(net)

    def copy_cone(net):
        if net in mapped:
            return mapped[net]
        if net in patched.ports and patched.ports[net] == "input":
            mapped[net] = port_net(net)
            return mapped[net]
        instance, pin = patched.driver[net]
        master, pins = patched.instances[instance]
        if patched.sequential(instance):
            mapped[net] = routed.net(instance, pin)
            return mapped[net]
        if TRANSPARENT.match(master):
            mapped[net] = copy_cone(patched.resolve(pins["A"]))
            return mapped[net]
        output = new_net(f"{PREFIX}n{len(created_nets)}")
        mapped[net] = output
        connections = {}
        for cell_pin, cell_net in pins.items():
            if pin_direction(liberty[master], cell_pin) == "output":
                connections[cell_pin] = output
            else:
                connections[cell_pin] = copy_cone(patched.resolve(cell_net))
        created_cells.append((f"{PREFIX}c{len(created_cells)}", master, connections))
        return output

    # each changed endpoint gets its cone; pins move to the cone's output
    moves = []
    registers = []
    for point in sorted(changed):
        instance, pin = point
        source = copy_cone(patched_points[point])
        if instance in new_registers:
            continue
        if instance == "port":
            load = ("port", pin)
            net = routed.resolve(pin)
        else:
            load = point
            net = routed.net(instance, pin)
        # hold cells and buffers ahead of the pin stay, with the new cone at their input
        while len(routed.loads.get(net, [])) + (1 if net in routed.ports else 0) == 1 and net in routed.driver:
            driver, driver_pin = routed.driver[net]
            if not TRANSPARENT.match(routed.instances[driver][0]):
                break
            load = (driver, "A")
            net = routed.net(driver, "A")
        moves.append((load, net, source))

    for instance in new_registers:
        master, pins = patched.instances[instance]
        connections = {}
        for pin, net in pins.items():
            net = patched.resolve(net)
            if pin == "CLK":
                connections[pin] = ("clock", net)
            elif pin_direction(liberty[master], pin) == "output":
                connections[pin] = mapped[net]
            else:
                connections[pin] = copy_cone(net)
        registers.append((instance, master, connections))

    # cells of the routed netlist left without a load
    loads = {net: list(items) for net, items in routed.loads.items()}
    for load, net, _ in moves:
        if load[0] != "port":
            loads[net].remove(load)
    for name, master, connections in created_cells + registers:
        for pin, net in connections.items():
            if pin_direction(liberty[master], pin) == "input" and isinstance(net, str):
                loads.setdefault(net, []).append((name, pin))
    for _, _, net in moves:
        loads.setdefault(net, []).append(("moved", "pin"))
    removed = []
    work = [net for _, net, _ in moves]
    while work:
        net = work.pop()
        if loads.get(net) or net in routed.ports or net not in routed.driver:
            continue
        instance, _ = routed.driver[net]
        if instance in removed or routed.sequential(instance):
            continue
        master, pins = routed.instances[instance]
        outputs = [routed.resolve(n) for p, n in pins.items()
                   if pin_direction(liberty[master], p) == "output" and n is not None]
        if any(loads.get(output) or output in routed.ports for output in outputs):
            continue
        removed.append(instance)
        for pin, cell_net in pins.items():
            if pin_direction(liberty[master], pin) == "input" and cell_net is not None:
                cell_net = routed.resolve(cell_net)
                loads[cell_net].remove((instance, pin))
                work.append(cell_net)

    # the clock of each new register, from a register of the same clock in both netlists
    clock_of = {}
    for instance, master, connections in registers:
        net = connections["CLK"][1]
        siblings = sorted(load for load, pin in patched.loads.get(net, [])
                          if pin == "CLK" and load in shared_registers
                          and "D" in liberty[patched.instances[load][0]]["pins"])
        if not siblings:
            raise SystemExit(f"eco-netlist: no register shares the clock of {instance}")
        clock_of[instance] = siblings

    with open(tcl_path.rsplit(".", 1)[0] + "_endpoints.txt", "w") as out:
        for instance in sorted({point[0] for point in changed if point[0] != "port"}):
            out.write(instance.replace("\\", "") + "\n")
    with open(tcl_path, "w") as tcl:
        tcl.write("# generated by eco/eco_netlist.py from the routed and the patched netlist; do not edit\n")
        tcl.write(f"set eco_new_cells {{{' '.join('{' + c[0] + '}' for c in created_cells)}}}\n")
        tcl.write(f"set eco_new_registers {{{' '.join('{' + r[0] + '}' for r in registers)}}}\n")
        tcl.write(f"set eco_removed {{{' '.join('{' + r + '}' for r in removed)}}}\n")
        for net in created_nets:
            tcl.write(f"eco_net {{{net}}}\n")
        for name, master, connections in created_cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            tcl.write(f"eco_cell {{{name}}} {master} {{{pins}}}\n")
        for instance, master, connections in registers:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()) if pin != "CLK")
            tcl.write(f"eco_register {{{instance}}} {master} {{{pins}}}\n")
            siblings = " ".join("{" + sibling + "}" for sibling in clock_of[instance])
            tcl.write(f"eco_clock {{{instance}}} {{{siblings}}}\n")
        for (instance, pin), old, new in moves:
            tcl.write(f"eco_move {{{instance}}} {pin} {{{old}}} {{{new}}}\n")
        for instance in removed:
            tcl.write(f"eco_remove {{{instance}}}\n")

    report.append(f"new registers: {len(registers)}")
    for instance, master, _ in registers:
        report.append(f"  {master} {instance} (clock of {len(clock_of[instance])} registers, such as {clock_of[instance][0]})")
    report.append(f"new logic cells: {len(created_cells)}")
    masters = {}
    for _, master, _ in created_cells:
        masters[master] = masters.get(master, 0) + 1
    for master in sorted(masters):
        report.append(f"  {masters[master]:4d} {master}")
    report.append(f"pins moved to the new cones: {len(moves)}")
    for (instance, pin), old, new in moves:
        report.append(f"  {instance}/{pin}: {old} -> {new}")
    report.append(f"cells left without a load, removed: {len(removed)}")
    for instance in sorted(removed):
        report.append(f"  {routed.instances[instance][0]} {instance}")
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
