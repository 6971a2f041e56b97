import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func_hi", "func_lo", "scan_shift"]
CORNERS = ["slow", "fast"]
PORTS = ["clk_core", "clk_mem", "hclk", "scan_clk"]
NUMBER = r"-?\d+\.\d{3}"
SUMMARY = rf"sinks (\d+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) skew ({NUMBER})"
IR_FIGURES = ["ir_drop_pct", "ir_drop_mv"]
POWER_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
]

failures = []


def fail(text):
    failures.append(text)


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``"


def shown(path, database):
    try:
        return str(Path(path).relative_to(database))
    except ValueError:
        return str(path)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return []


# clock sessions
def clock_reports(work):
    clocks, ports, references = {}, {}, {}
    patterns = {
        "annotation": re.compile(r"^integration_annotation (\S+) (\S+) clock_drivers_without_wires (\d+)$"),
        "clock": re.compile(rf"^integration_clock (\S+) (\S+) (\S+) (\S+) (?:{SUMMARY}|sinks 0)$"),
        "port": re.compile(rf"^integration_port (\S+) (\S+) (\S+) (?:{SUMMARY}|sinks 0)$"),
        "reference": re.compile(rf"^integration_reference (\S+) (\S+) (\S+) (\S+) arrival ({NUMBER}) ports (\S+)$"),
        "missing": re.compile(r"^integration_(missing|unannotated) (\S+) (\S+) (.*)$"),
        "end": re.compile(r"^integration_session (\S+) (\S+) end$"),
    }
    for mode in MODES:
        for corner in CORNERS:
            path = work / f"{mode}_{corner}.rpt"
            lines = read_lines(path)
            if not lines:
                fail(f"{mode} {corner}: no clock report {path}")
                continue
            ended = False
            for line in lines:
                kind, found = next(((k, p.match(line)) for k, p in patterns.items() if p.match(line)), (None, None))
                if kind is None:
                    fail(f"{path.name}: unparsed line: {line[:200]}")
                    continue
                if (found.group(1), found.group(2)) != (mode, corner) and kind != "missing":
                    fail(f"{path.name}: line of another session: {line[:200]}")
                    continue
                if kind == "annotation" and found.group(3) != "0":
                    fail(f"{mode} {corner}: {found.group(3)} clock drivers without wires in the SPEF")
                elif kind == "clock":
                    clocks[(mode, corner, found.group(3), found.group(4))] = summary(found.groups()[4:])
                elif kind == "port":
                    ports[(mode, corner, found.group(3))] = summary(found.groups()[3:])
                elif kind == "reference":
                    references[(mode, corner, found.group(3))] = (found.group(4), float(found.group(5)), found.group(6).split(","))
                elif kind == "missing":
                    fail(f"{path.name}: {found.group(1)} {found.group(4)}")
                elif kind == "end":
                    ended = True
            if not ended:
                fail(f"{path.name}: report incomplete")
            for port in PORTS:
                if (mode, corner, port) not in ports:
                    fail(f"{mode} {corner}: no figure for the clock port {port}")
    return clocks, ports, references


def summary(groups):
    if groups[0] is None:
        return None
    count, low, mean, high, skew = groups
    return {"sinks": int(count), "min": low, "mean": mean, "max": high, "skew": skew}


def interface(port):
    if port in ("in_clk_en", "out_clk_en", "phy_clk_en"):
        return literal(port)
    for prefix, name in (("in_", "west"), ("out_", "east"), ("phy_", "south"), ("ahb_", "north"), ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    if port in ("rst_core_n", "rst_mem_n", "hresetn"):
        return "resets"
    return literal(port)


def clock_tables(clocks, ports, references, label, inputs):
    text = []
    for corner in CORNERS:
        rows = []
        for port in PORTS:
            for mode in MODES:
                own = [(clock, figures) for (m, c, p, clock), figures in clocks.items()
                       if (m, c, p) == (mode, corner, port) and figures]
                whole = ports.get((mode, corner, port))
                if not whole:
                    rows.append([literal(port), literal(mode), "none", 0, "", "", "", ""])
                    continue
                for clock, figures in own:
                    rows.append([literal(port), literal(mode), literal(clock), figures["sinks"],
                                 figures["min"], figures["mean"], figures["max"], figures["skew"]])
                if len(own) > 1:
                    rows.append([literal(port), literal(mode), "all", whole["sinks"],
                                 whole["min"], whole["mean"], whole["max"], whole["skew"]])
        text.append(table(
            f"Insertion delay in ns, {corner} corner ({label}; {inputs[corner]})",
            ["port", "mode", "clock", "sinks", "min", "mean", "max", "skew"], rows))
    rows = []
    for mode in MODES:
        clocks_of_mode = sorted({clock for (m, c, clock) in references if m == mode})
        for clock in clocks_of_mode:
            served = {}
            cells = []
            for corner in CORNERS:
                if (mode, corner, clock) not in references:
                    fail(f"{mode} {corner}: no reference register for {clock}")
                    cells += ["", ""]
                    continue
                pin, arrival, port_list = references[(mode, corner, clock)]
                for port in port_list:
                    served.setdefault(interface(port), set()).add(port)
                cells += [literal(pin), f"{arrival:.3f}"]
            groups = ", ".join(f"{name} ({len(members)})" for name, members in sorted(served.items()))
            rows.append([literal(mode), literal(clock), groups] + cells)
    text.append(table(
        f"Registers of the port budgets and their insertion delay in ns ({label}; {inputs['slow']}, {inputs['fast']})",
        ["mode", "clock", "ports (count)", "register, slow", "slow", "register, fast", "fast"], rows))
    return text


# supply stripes
def layout_report(path):
    shapes, nets, die, scan = [], {}, None, {}
    ended = False
    scan_inputs = None
    for line in read_lines(path):
        if found := re.match(r"^integration_die (\S+) (\S+) (\S+) (\S+)$", line):
            die = [float(value) for value in found.groups()]
        elif found := re.match(r"^integration_net (\S+) (\S+)$", line):
            nets[found.group(1)] = found.group(2)
        elif found := re.match(r"^integration_shape (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", line):
            net, layer, kind = found.group(1, 2, 3)
            shapes.append((net, layer, kind, *[float(value) for value in found.groups()[3:]]))
        elif found := re.match(r"^integration_scan (\S+) (SCD|D|port) (\S+) (\S+) (\d+)$", line):
            scan[found.group(1)] = (found.group(2), found.group(3), found.group(4), int(found.group(5)))
        elif found := re.match(r"^integration_scan_inputs (\d+)$", line):
            scan_inputs = int(found.group(1))
        elif line == "integration_layout end":
            ended = True
        else:
            fail(f"{path.name}: unparsed line: {line[:200]}")
    if not ended:
        fail(f"{path.name}: report incomplete")
    if die is None:
        fail(f"{path.name}: no die area")
    return shapes, nets, die, scan, scan_inputs


def supply_tables(shapes, nets, die, label, def_path):
    rows, positions_rows = [], []
    for net in ("VDD", "VSS"):
        if nets.get(net) not in ("POWER", "GROUND"):
            fail(f"supply: no special net {net} in {def_path}")
            continue
        stripes = sorted((s for s in shapes if s[0] == net and s[1] == "TopMetal1" and s[2] == "STRIPE"),
                         key=lambda s: s[3])
        if not stripes:
            fail(f"supply: no TopMetal1 stripes on {net} in {def_path}")
            continue
        widths = {round(s[5] - s[3], 3) for s in stripes}
        vertical = all(s[6] - s[4] > s[5] - s[3] for s in stripes)
        if len(widths) != 1 or not vertical:
            fail(f"supply: {net} stripes on TopMetal1 are not upright stripes of one width: {sorted(widths)}")
            continue
        centres = [round((s[3] + s[5]) / 2, 3) for s in stripes]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        pitch = f"{steps.pop():.3f}" if len(steps) == 1 else "not uniform"
        low = min(s[4] for s in stripes)
        high = max(s[6] for s in stripes)
        rows.append([net, len(stripes), f"{widths.pop():.3f}", pitch, f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                     f"{low:.3f} to {high:.3f}"])
        positions_rows.append([net, ", ".join(f"{x:.3f}" for x in centres)])
    text = [table(f"TopMetal1 supply stripes in um ({label}; special nets of {def_path})",
                  ["net", "stripes", "width", "pitch", "first centre x", "last centre x", "y extent"], rows),
            table(f"Centre x of each TopMetal1 stripe in um ({label}; {def_path})",
                  ["net", "centres"], positions_rows, widths=[10, 90])]
    top = [s for s in shapes if s[1] == "TopMetal2"]
    if die:
        area = (die[2] - die[0]) * (die[3] - die[1])
        rows = [["TopMetal2 shapes of the block's supply nets", len(top)],
                ["die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {area:,.1f} um2"],
                ["TopMetal2 the chip must draw over the die, 25% (TM2.c)", f"{0.25 * area:,.1f} um2 or more"]]
        text.append(table(f"TopMetal2 over the block ({label}; {def_path})", ["item", "value"], rows))
    return text


# scan chains
def read_chains(path):
    chains, current = [], None
    lengths = lockup_total = None
    for line in read_lines(path):
        if found := re.match(r"^chain (\d+): (\d+) flops$", line):
            current = {"index": int(found.group(1)), "declared": int(found.group(2)), "items": [],
                       "scan_in": None, "scan_out": None}
            chains.append(current)
        elif found := re.match(r"^  (scan_in\[\d+\])$", line):
            current["scan_in"] = found.group(1)
        elif found := re.match(r"^  (scan_out\[\d+\])$", line):
            current["scan_out"] = found.group(1)
        elif found := re.match(r"^  (\S+) \(lockup from (\S+) to (\S+)\)$", line):
            current["items"].append(("lockup", found.group(1), found.group(2), found.group(3)))
        elif found := re.match(r"^  (\S+) (\S+)$", line):
            current["items"].append(("flop", found.group(1), found.group(2)))
        elif found := re.match(r"^lengths: ([\d ]+)$", line):
            lengths = [int(value) for value in found.group(1).split()]
        elif found := re.match(r"^lockup latches: (\d+)$", line):
            lockup_total = int(found.group(1))
        else:
            fail(f"{path}: unparsed line: {line[:200]}")
    return chains, lengths, lockup_total


def check_chains(chains, lengths, lockup_total, scan, scan_inputs, chains_path):
    if not chains:
        fail(f"scan: no chain in {chains_path}")
        return
    flops = [item for chain in chains for item in chain["items"] if item[0] == "flop"]
    if lengths != [sum(1 for item in chain["items"] if item[0] == "flop") for chain in chains]:
        fail(f"scan: the lengths line of {chains_path} does not match its chains")
    if lockup_total != sum(1 for chain in chains for item in chain["items"] if item[0] == "lockup"):
        fail(f"scan: the lockup count of {chains_path} does not match its chains")
    if scan_inputs != len(flops):
        fail(f"scan: the routed layout has {scan_inputs} scan flip-flops, {chains_path} lists {len(flops)}")
    for chain in chains:
        flop_count = sum(1 for item in chain["items"] if item[0] == "flop")
        if flop_count != chain["declared"]:
            fail(f"scan: chain {chain['index']} declares {chain['declared']} flip-flops and lists {flop_count}")
        if not chain["scan_in"] or not chain["scan_out"]:
            fail(f"scan: chain {chain['index']} has no scan_in or scan_out")
            continue
        previous = chain["scan_in"]
        for item in chain["items"]:
            name = item[1]
            expected_pin = "SCD" if item[0] == "flop" else "D"
            traced = scan.get(name)
            if traced is None or traced[0] != expected_pin:
                fail(f"scan: chain {chain['index']}: {name} not found in the routed layout")
            elif traced[1] != previous or traced[3] % 2:
                fail(f"scan: chain {chain['index']}: {name} takes {traced[1]} ({traced[3]} inversions), the order gives {previous}")
            previous = name
        traced = scan.get(chain["scan_out"])
        if traced is None or traced[1] != previous or traced[3] % 2:
            fail(f"scan: chain {chain['index']}: {chain['scan_out']} is driven by {traced[1] if traced else 'nothing'}, the order gives {previous}")


def scan_table(chains, label, chains_path, def_path):
    rows = []
    for chain in chains:
        domains = []
        for item in chain["items"]:
            if item[0] == "flop" and (not domains or domains[-1] != item[2]):
                domains.append(item[2])
        lockups = [item[1] for item in chain["items"] if item[0] == "lockup"]
        rows.append([chain["index"], literal(chain["scan_in"] or "none"), literal(chain["scan_out"] or "none"),
                     sum(1 for item in chain["items"] if item[0] == "flop"),
                     ", ".join(literal(d) for d in domains), ", ".join(literal(l) for l in lockups) or "none"])
    return table(f"Scan chains ({label}; {chains_path}, checked link by link against {def_path})",
                 ["chain", "in", "out", "flip-flops", "clock domains in shift order", "lockup latches"], rows)


def write_order(chains, path, chains_path, def_path):
    lines = ["# scan chains of uvite_ctc in shift order",
             f"# generated by scripts/integration_figures.py from {chains_path}, checked against {def_path}",
             "# position 1 takes the bit from scan_in, the last position drives scan_out",
             "# a lockup line stands between two positions and holds no bit of its own",
             "# columns: position, instance, functional clock domain"]
    for chain in chains:
        count = sum(1 for item in chain["items"] if item[0] == "flop")
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} length {count}")
        position = 0
        for item in chain["items"]:
            if item[0] == "flop":
                position += 1
                lines.append(f"{position} {item[1]} {item[2]}")
            else:
                lines.append(f"lockup {item[1]} {item[2]} {item[3]}")
    Path(path).write_text("\n".join(lines) + "\n")


# sign-off figures
def signoff_table(report_path, label, report_name):
    title = f"Static IR drop and power ({label}; sign-off report {report_name})"
    if report_path == "none":
        return table(title, ["figure", "value", "check"],
                     [["not read", "SIGNOFF_REPORT=none was given, so no sign-off figures are shown", ""]])
    path = Path(report_path)
    if not path.is_file():
        fail(f"sign-off report {report_path} is absent")
        return table(title, ["figure", "value", "check"],
                     [["not read", f"{report_path} is absent, so the IR drop and power are not known", "FAIL"]])
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
    except (ValueError, KeyError) as error:
        fail(f"sign-off report {report_path} cannot be read: {error}")
        return table(title, ["figure", "value", "check"], [["not read", "unreadable report", "FAIL"]])
    rows = []
    for check, names in (("ir", IR_FIGURES), ("power", POWER_FIGURES)):
        entry = checks.get(check)
        if not isinstance(entry, dict):
            fail(f"sign-off report: no {check} check")
            rows.append([check, "check not in the report", "FAIL"])
            continue
        status = entry.get("status")
        if status != "pass":
            fail(f"sign-off report: {check} check is {status}")
        for name in names:
            figure = entry.get("figures", {}).get(name)
            if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
                fail(f"sign-off report: no figure {name} in the {check} check")
                rows.append([literal(name), "absent", status])
                continue
            digits = 4 if name == "ir_drop_pct" else 3
            rows.append([literal(name), f"{figure['value']:.{digits}f}", status])
        for item in entry.get("items", []):
            if check == "ir" or item.get("name") == "total":
                rows.append([literal(f"{check} {item.get('name')}"), item.get("text", ""), item.get("status", "")])
        for note in entry.get("notes", []):
            rows.append([literal(f"{check} note"), note, ""])
    failed = [name for name, entry in checks.items() if isinstance(entry, dict) and entry.get("status") not in ("pass", "n/a")]
    rows.append(["run verdict", f"{report.get('verdict')} ({report.get('name')}; not passed: {', '.join(failed) or 'none'})", ""])
    return table(title, ["figure", "value", "check"], rows, widths=[25, 60, 15])


# abstract
def abstract_table(lef_path, label, lef_name):
    lines = read_lines(lef_path)
    obstructions, pins, pin, in_obs, layer = [], {}, None, False, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif words[0] == "RECT":
            if in_obs:
                obstructions.append((layer, " ".join(words[1:5])))
            elif pin in ("VDD", "VSS"):
                pins.setdefault((pin, layer), 0)
                pins[(pin, layer)] += 1
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if not obstructions:
        fail(f"abstract: no blockage in {lef_path}")
    rows = [[layer, "blockage", rect] for layer, rect in obstructions]
    rows += [[layer, f"{net} pin", f"{count} rectangles"] for (net, layer), count in sorted(pins.items())]
    return table(f"Abstract ({label}; {lef_name})", ["layer", "kind", "extent (um) or count"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--order", required=True)
    options = parser.parse_args()
    work = Path(options.work)
    for line in read_lines(options.sessions):
        if line.strip():
            fail(line.strip())

    clocks, ports, references = clock_reports(work)
    shapes, nets, die, scan, scan_inputs = layout_report(work / "layout.rpt")
    chains, lengths, lockup_total = read_chains(options.chains)
    check_chains(chains, lengths, lockup_total, scan, scan_inputs, options.chains)

    database = options.database
    def_name = shown(options.def_path, database)
    chains_name = shown(options.chains, database)
    inputs = {corner: f"{def_name} with {shown(getattr(options, 'spef_' + corner), database)}" for corner in CORNERS}
    parts = [
        "Integration figures\n===================\n",
        f"Generated by ``scripts/integration_figures.sh`` (``make integration-figures``) from the {options.run}, "
        f"in ``{database}``. Insertion delays are nominal, without the constraints' 5% derate, in ns from the "
        "clock edge at the port. A sink is a register or SRAM clock pin, with the dividers, the rate-mux "
        "registers and the lockup latches behind them left out as parts of the clock network.\n",
    ]
    parts += clock_tables(clocks, ports, references, options.run, inputs)
    parts += supply_tables(shapes, nets, die, options.run, def_name)
    parts.append(scan_table(chains, options.run, chains_name, def_name))
    parts.append(signoff_table(options.signoff, options.run, shown(options.signoff, database)))
    parts.append(abstract_table(options.lef, options.run, shown(options.lef, database)))
    if failures:
        parts.append(table("Figures that could not be made", ["failure"], [[f] for f in failures]))
    Path(options.figures).write_text("\n".join(parts))
    if not failures:
        write_order(chains, options.order, f"{options.run}, {chains_name}", def_name)

    for text in failures[:40]:
        print(f"integration: FAIL {text}")
    if len(failures) > 40:
        print(f"integration: FAIL and {len(failures) - 40} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
