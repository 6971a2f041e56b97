#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

# The model's tables hold the timer's own results at their index points, to
# 0.01 ps, and the SDC's slews of 0 are index points, so two effects remain.
# Clock-to-output is interpolated along the load axis, whose points around
# the SDC's load can lie as far apart as the pin's own capacitance and
# 0.18 pF. Setup pairs the latest arrival at a register's D pin with the
# larger of its setup times for rising and falling data, and hold the earliest
# arrival with the larger of its hold times. On the kit's scan flip-flops at
# the slow corner the hold times differ by up to 24 ps over the slews found
# at the registers, and the setup times by up to 24.5 ps for data slews up to
# 0.5 ns, so the model's setup and hold may lie that much above the routed
# ones and never below them.
TOLERANCE_NS = 0.005
PAIRING_NS = 0.020

MODES = ("func_hi", "func_lo", "scan_shift")

# ports printed one per line, by interface
SHOWN = {
    "west stream": ["in_tvalid", "in_tdata[0]", "in_tdata[31]", "in_tuser", "in_tready"],
    "east stream": ["out_tready", "out_block_start", "out_tvalid", "out_tdata[0]", "out_tdata[31]",
                    "out_tuser", "out_tlast", "out_block_ready"],
    "AHB": ["ahb_hsel", "ahb_haddr[2]", "ahb_hwrite", "ahb_hwdata[0]", "ahb_hready", "ahb_hrdata[0]",
            "ahb_hreadyout", "ahb_hresp", "ahb_irq"],
    "SDRAM and PHY": ["phy_rdata[0]", "phy_rdata[71]", "phy_cs_n", "phy_ras_n", "phy_addr[0]", "phy_ba[0]",
                      "phy_wdata[0]", "phy_wdata_oe", "phy_cke"],
    "clock enables": ["in_clk_en", "out_clk_en", "phy_clk_en"],
    "scan": ["scan_in[0]", "scan_in[7]", "scan_out[0]", "scan_out[7]"],
    "resets": ["rst_core_n", "rst_mem_n", "hresetn"],
}

FUNCTIONAL_CLOCKS = ("clk_core", "clk_mem", "hclk")

# inputs that nothing reads, the AHB slave's unused_inputs
UNREAD = {"ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"}


class ParseError(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\r?\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    found = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"unparsed text at line {line}: {rest[:40]!r}")
            return found
        position = match.end()
        if match.group(1) or match.group(3):
            continue
        found.append(match.group(2) or match.group(4) or match.group(5))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    items = tokens(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            raise ParseError("the file ends inside a group")
        item = items[index]
        if expected is not None and item != expected:
            raise ParseError(f"expected {expected!r}, found {item!r}")
        index += 1
        return item

    def arguments():
        take("(")
        args = []
        while items[index] != ")":
            item = take()
            if item != ",":
                args.append(item)
        take(")")
        return args

    def body(group):
        take("{")
        while items[index] != "}":
            name = take()
            if items[index] == ":":
                take(":")
                group.attributes[name] = take().strip('"')
                take(";")
                continue
            args = arguments()
            if items[index] == "{":
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                take(";")
                group.complex[name] = args
        take("}")

    name = take()
    library = Group(name, arguments())
    body(library)
    if library.kind != "library" or index != len(items):
        raise ParseError("not one library group")
    return library


def numbers(value):
    return [float(number) for number in value.strip('"').split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


class Table:
    def __init__(self, group, templates):
        if group.name() not in templates and group.name() != "scalar":
            raise ParseError(f"table {group.kind} uses an unknown template {group.name()}")
        template = templates.get(group.name(), Group("scalar", []))
        self.variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
        self.axes = []
        for n in (1, 2):
            axis = group.complex.get(f"index_{n}", template.complex.get(f"index_{n}"))
            if self.variables[n - 1] is not None:
                if axis is None:
                    raise ParseError(f"table {group.kind} has no index_{n}")
                self.axes.append(numbers(axis[0]))
        self.rows = [numbers(row) for row in group.complex["values"]]
        if len(self.axes) == 2 and (len(self.rows) != len(self.axes[0])
                                    or any(len(row) != len(self.axes[1]) for row in self.rows)):
            raise ParseError(f"table {group.kind} does not match its index")

    def lookup(self, point):
        if not self.axes:
            return self.rows[0][0]
        values = [point[variable] for variable in self.variables if variable is not None]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], values[0])
        column = [interpolate(self.axes[1], row, values[1]) for row in self.rows]
        return interpolate(self.axes[0], column, values[0])


def read_model(path):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            timings = []
            for timing in pin.children("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                timings.append((timing.attributes, tables))
            pins[pin.name()] = {"direction": pin.attributes.get("direction"), "attributes": pin.attributes,
                                "timings": timings}
    return library.name(), cell.name(), pins


CONSTRAINT_TYPES = {"setup_rising": "setup", "recovery_rising": "setup",
                    "hold_rising": "hold", "removal_rising": "hold"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def model_arcs(pins, conditions):
    # The model's load axis counts the pin's own capacitance, and its delays
    # carry no derate, so both are added here as the chip's timer adds them.
    arcs = {}
    for port, pin in pins.items():
        for attributes, tables in pin["timings"]:
            kind = attributes.get("timing_type")
            clock = attributes.get("related_pin", "")
            if kind in CLOCK_TYPES:
                continue
            if kind in CONSTRAINT_TYPES:
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                values = [tables[name].lookup(point) for name in ("rise_constraint", "fall_constraint") if name in tables]
                if not values:
                    raise ParseError(f"pin {port} has a {kind} arc without a constraint table")
                value = max(values)
                key = (port, CONSTRAINT_TYPES[kind], clock)
                arcs[key] = max(value, arcs.get(key, value))
                continue
            if kind == "rising_edge":
                early = "sdf_cond" in attributes
                values = []
                for table, capacitance in (("cell_rise", "rise_capacitance"), ("cell_fall", "fall_capacitance")):
                    load = conditions["load"] + float(pin["attributes"][capacitance])
                    values.append(tables[table].lookup({"input_net_transition": 0.0,
                                                         "total_output_net_capacitance": load}))
                if early:
                    key = (port, "output_min", clock)
                    value = min(values) * conditions["early"]
                    arcs[key] = min(value, arcs.get(key, value))
                else:
                    key = (port, "output_max", clock)
                    value = max(values) * conditions["late"]
                    arcs[key] = max(value, arcs.get(key, value))
                continue
            raise ParseError(f"pin {port} has an arc of type {kind}, which the comparison does not read")
    return arcs


def read_conditions(path):
    with open(path) as handle:
        text = handle.read()
    for refused in ("set_driving_cell", "set_input_transition", "set_load -pin_load", "set_clock_transition"):
        if refused in text:
            raise ParseError(f"{path} has {refused}, which the comparison does not model")
    loads = re.findall(r"^set_load (\S+) \[all_outputs\]$", text, re.M)
    if len(loads) != 1 or len(re.findall(r"^\s*set_load", text, re.M)) != 1:
        raise ParseError(f"{path} must set one load on all outputs")
    derates = {}
    for line in re.findall(r"^\s*set_timing_derate.*$", text, re.M):
        match = re.fullmatch(r"\s*set_timing_derate -(early|late) (\S+) -(cell_delay|net_delay)", line)
        if not match:
            raise ParseError(f"{path}: unread derate: {line.strip()}")
        derates[(match.group(1), match.group(3))] = float(match.group(2))
    factors = {}
    for side in ("early", "late"):
        cell = derates.get((side, "cell_delay"), 1.0)
        if derates.get((side, "net_delay"), 1.0) != cell:
            raise ParseError(f"{path}: the {side} cell and net derates differ, so the model's delays cannot be scaled")
        factors[side] = cell
    sources = {}
    for line in re.findall(r"^\s*create_(?:generated_)?clock .*$", text, re.M):
        name = re.search(r"-name (\S+)", line)
        generated = re.search(r"-source \[get_ports (\w+)\]", line)
        port = re.search(r"\[get_ports (\w+)\]\s*$", line)
        if not name or not (generated or port):
            raise ParseError(f"{path}: unread clock: {line.strip()}")
        sources[name.group(1)] = (generated or port).group(1)
    # ports that a maximum delay bounds instead of a clock
    bounded = set()
    for ports in re.findall(r"^\s*set_max_delay [^\n]*-from \[get_ports \{([^}]*)\}\]", text, re.M):
        bounded.update(ports.split())
    return {"load": float(loads[0]), "early": factors["early"], "late": factors["late"], "sources": sources,
            "bounded": bounded}


def read_routed(path, mode, corner, sources):
    arcs = {}
    ports = {}
    session = None
    total = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["session"] and len(fields) == 5:
                session = fields[1:3]
            elif fields[:1] == ["port"] and len(fields) == 4 and fields[2] in ("input", "output"):
                ports[fields[1]] = fields[2]
            elif fields[:1] == ["arc"] and len(fields) == 6 and fields[2] in (
                    "setup", "hold", "output_max", "output_min"):
                if fields[3] not in sources:
                    raise ParseError(f"{path}:{number}: clock {fields[3]} is not in the SDC")
                key = (fields[1], fields[2], sources[fields[3]])
                value = float(fields[4])
                if key in arcs:
                    previous = arcs[key][0]
                    worse = min if fields[2] == "output_min" else max
                    if worse(value, previous) == previous:
                        continue
                arcs[key] = (value, fields[5], fields[3])
            elif fields[:1] == ["ports"] and len(fields) == 2:
                total = int(fields[1])
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if session != [mode, corner]:
        raise ParseError(f"{path} was timed as {session}, not {mode} {corner}")
    if total is None or total != len(ports):
        raise ParseError(f"{path} is incomplete: {len(ports)} ports listed, {total} counted")
    return arcs, ports


def excluded(mode, port, bounded):
    if mode != "scan_shift" and port.startswith("scan_out["):
        return "the model keeps scan_out, which the mode's false path takes out of timing"
    if mode != "scan_shift" and port in ("rst_core_n", "rst_mem_n", "hresetn") and port in bounded:
        return "the resets are bounded by set_max_delay, not timed to a clock"
    return None


def window(kind):
    return -TOLERANCE_NS, TOLERANCE_NS + (PAIRING_NS if kind in ("setup", "hold") else 0.0)


def compare(mode, corner, library_path, routed_path, sdc_path, show_all):
    problems = []
    beyond = []
    conditions = read_conditions(sdc_path)
    library, cell, pins = read_model(library_path)
    if library != f"uvite_ctc_{mode}_{corner}" or cell != "uvite_ctc":
        problems.append(f"missing: {library_path} names library {library} and cell {cell}")
    model = model_arcs(pins, conditions)
    routed, ports = read_routed(routed_path, mode, corner, conditions["sources"])

    for port in sorted(set(ports) - set(pins)):
        problems.append(f"missing port: {port} is in the routed database, not in the model")
    for port in sorted(set(pins) - set(ports)):
        problems.append(f"missing port: {port} is in the model, not in the routed database")

    shown = {port for group in SHOWN.values() for port in group}
    for port in sorted(shown - set(pins)):
        problems.append(f"missing port: {port} is not in the model")

    print(f"{mode} {corner}: {library_path} against {routed_path}")
    print(f"  load {conditions['load']} pF on every output, model delays scaled by "
          f"{conditions['late']} (late) and {conditions['early']} (early)")
    low, high = window("output_max")
    print(f"  tolerance {low * 1000:+.0f} to {high * 1000:+.0f} ps, setup and hold to {window('setup')[1] * 1000:+.0f} ps "
          f"(model minus routed)")
    print(f"  {'interface':<14} {'port':<16} {'arc':<10} {'clock':<9} {'model':>9} {'routed':>9} {'diff':>8}")
    compared = 0
    spread = {}
    worst = (0.0, None)
    keys = sorted(set(model) | set(routed))
    skipped = {}
    for key in keys:
        port, kind, clock = key
        reason = excluded(mode, port, conditions["bounded"])
        if reason:
            skipped.setdefault(reason, set()).add(port)
            continue
        if key not in model:
            problems.append(f"missing arc: {kind} of {port} against {clock} is in the routed timing, not in the model")
            continue
        if key not in routed:
            problems.append(f"missing arc: {kind} of {port} against {clock} is in the model, not in the routed timing")
            continue
        value = model[key]
        timed = routed[key][0]
        difference = value - timed
        compared += 1
        spread.setdefault(kind, []).append(difference)
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        verdict = "ok"
        low, high = window(kind)
        if not low <= difference <= high:
            verdict = "BEYOND"
            beyond.append(key)
        interface = next((name for name, group in SHOWN.items() if port in group), None)
        if interface or show_all or verdict != "ok":
            print(f"  {interface or '':<14} {port:<16} {kind:<10} {clock:<9} {value:9.4f} {timed:9.4f} "
                  f"{difference * 1000:+7.1f}p {verdict}")
    for reason, names in skipped.items():
        print(f"  not compared, {len(names)} ports ({', '.join(sorted(names)[:3])}{' ...' if len(names) > 3 else ''}): {reason}")

    for interface, group in SHOWN.items():
        if interface == "scan" and mode != "scan_shift":
            continue
        if interface == "resets" and mode != "scan_shift":
            continue
        if not any(key[0] in group for key in model if key in routed):
            problems.append(f"missing arc: no {interface} port has an arc in both the model and the routed timing")

    for kind in ("setup", "hold", "output_max", "output_min"):
        if kind in spread:
            print(f"  {kind:<10} {len(spread[kind]):4d} arcs, model minus routed {min(spread[kind]) * 1000:+.1f} "
                  f"to {max(spread[kind]) * 1000:+.1f} ps")
    label = f"{worst[1][0]} {worst[1][1]}" if worst[1] else "none"
    print(f"  {compared} arcs compared, largest difference {worst[0] * 1000:+.1f} ps ({label}), "
          f"{len(beyond)} beyond tolerance")
    return model, routed, problems, beyond


def hold_growth(results, corner):
    # The divided clocks pass the divider and its mux ahead of the trees, so an
    # input held against them shows more hold in func_lo than in func_hi.
    problems = []
    low_model, low_routed = results[("func_lo", corner)]
    high_model, _ = results[("func_hi", corner)]
    print(f"hold, func_lo against func_hi, {corner}")
    for group in ("west stream", "east stream", "SDRAM and PHY", "AHB"):
        for port in SHOWN[group]:
            keys = [key for key in low_model if key[0] == port and key[1] == "hold"]
            for key in keys:
                if key not in high_model or key not in low_routed:
                    problems.append(f"missing arc: hold of {port} against {key[2]} in func_hi or func_lo")
                    continue
                divided = low_routed[key][2] != key[2]
                growth = low_model[key] - high_model[key]
                if divided:
                    verdict = "ok" if growth > TOLERANCE_NS else "NOT LARGER"
                else:
                    verdict = "ok" if abs(growth) <= TOLERANCE_NS else "CHANGED"
                if verdict != "ok":
                    problems.append(f"hold of {port} in func_lo against func_hi: {growth * 1000:+.1f} ps, {verdict}")
                print(f"  {port:<16} {key[2]:<9} {'divided' if divided else 'pad':<8} func_hi {high_model[key]:.4f} "
                      f"func_lo {low_model[key]:.4f} {growth * 1000:+7.1f}p {verdict}")
    return problems


def required_arcs(mode, pins):
    required = {}
    for port, pin in pins.items():
        base = re.sub(r"\[\d+\]$", "", port)
        if port in UNREAD or base == "test_mode" or base in FUNCTIONAL_CLOCKS + ("scan_clk",):
            continue
        if base == "scan_en" and mode != "scan_shift":
            continue
        if mode == "scan_shift":
            clocks = ["scan_clk"]
        elif base.startswith("scan_") or base in ("rst_core_n", "rst_mem_n", "hresetn"):
            continue
        elif base.startswith("ahb_"):
            clocks = ["hclk"]
        elif base.startswith("phy_"):
            clocks = ["clk_mem"]
        else:
            clocks = ["clk_core"]
        kinds = ("setup", "hold") if pin["direction"] == "input" else ("output_max", "output_min")
        required[port] = {(kind, clock) for kind in kinds for clock in clocks}
    return required


def check_arcs(mode, path):
    library, cell, pins = read_model(path)
    problems = []
    if cell != "uvite_ctc" or not library.startswith("uvite_ctc_" + mode + "_"):
        problems.append(f"library {library}, cell {cell}")
    found = {}
    for port, pin in pins.items():
        for attributes, _ in pin["timings"]:
            kind = attributes.get("timing_type")
            if kind in CLOCK_TYPES:
                found.setdefault(port, set()).add(("clock", attributes.get("related_pin", port)))
                continue
            if kind in CONSTRAINT_TYPES:
                kind = CONSTRAINT_TYPES[kind]
            elif kind == "rising_edge":
                kind = "output_min" if "sdf_cond" in attributes else "output_max"
            found.setdefault(port, set()).add((kind, attributes.get("related_pin")))
    required = required_arcs(mode, pins)
    for port, arcs in sorted(required.items()):
        for kind, clock in sorted(arcs - found.get(port, set())):
            problems.append(f"{port} has no {kind} arc against {clock}")
    clocks = ("scan_clk",) if mode == "scan_shift" else FUNCTIONAL_CLOCKS
    for clock in clocks:
        if ("clock", clock) not in found.get(clock, set()):
            problems.append(f"clock pin {clock} has no period or pulse-width arc")
    still = ["test_mode"] + sorted(UNREAD) + ([] if mode == "scan_shift" else ["scan_en"])
    still += list(FUNCTIONAL_CLOCKS) if mode == "scan_shift" else ["scan_clk"] + [p for p in pins if p.startswith("scan_in[")]
    for port in still:
        if port not in pins:
            problems.append(f"no pin {port}")
        elif found.get(port):
            problems.append(f"{port} has arcs ({', '.join(sorted(k for k, _ in found[port]))}), though the mode holds it still or nothing reads it")
    for port, arcs in found.items():
        for kind, clock in arcs:
            if kind != "clock" and clock not in clocks:
                problems.append(f"{port} has a {kind} arc against {clock}, which is not a clock of {mode}")
    count = sum(len(arcs) for arcs in required.values())
    return problems, count


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("mode", choices=MODES)
    arcs.add_argument("library")
    run = commands.add_parser("compare")
    run.add_argument("--case", nargs=5, action="append", required=True,
                     metavar=("MODE", "CORNER", "LIBRARY", "ROUTED", "SDC"))
    run.add_argument("--all", action="store_true", help="print every compared arc")
    options = parser.parse_args()

    if options.command == "arcs":
        try:
            problems, count = check_arcs(options.mode, options.library)
        except (ParseError, OSError, KeyError, ValueError) as error:
            print(f"model arcs: {options.library}: {error}")
            return 1
        for problem in problems:
            print(f"model arcs: {problem}")
        if problems:
            print(f"model arcs: FAIL, {len(problems)} problems in {options.library}")
            return 1
        print(f"model arcs: {options.mode}, all {count} required arcs present")
        return 0

    problems = []
    beyond = 0
    results = {}
    for mode, corner, library, routed, sdc in options.case:
        if mode not in MODES:
            problems.append(f"unparsed: no mode {mode}")
            continue
        try:
            model, timed, found, outside = compare(mode, corner, library, routed, sdc, options.all)
        except (ParseError, OSError, KeyError, ValueError) as error:
            problems.append(f"unparsed: {mode} {corner}: {error}")
            continue
        results[(mode, corner)] = (model, timed)
        problems += found
        beyond += len(outside)
    corners = sorted({corner for _, corner in results})
    for corner in corners:
        if ("func_hi", corner) in results and ("func_lo", corner) in results:
            problems += hold_growth(results, corner)

    for problem in problems:
        print(f"model-compare: {problem}")
    cases = len(options.case)
    limit = (f"{TOLERANCE_NS * 1000:.0f} ps, setup and hold up to {(TOLERANCE_NS + PAIRING_NS) * 1000:.0f} ps "
             f"above the routed value")
    if problems or beyond:
        reasons = []
        if beyond:
            reasons.append(f"{beyond} arcs beyond tolerance ({limit})")
        if problems:
            reasons.append(f"{len(problems)} other problems")
        print(f"model-compare: FAIL, {cases} models: {', '.join(reasons)}")
        return 1
    print(f"model-compare: PASS, {cases} models, every arc within {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
