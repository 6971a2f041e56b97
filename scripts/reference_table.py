import argparse
import re
import sys
from pathlib import Path

WRITTEN = re.compile(r"^set_(?:input|output)_delay\s.*-clock \[get_clocks \{([^{}\s]+)\}\]"
                     r".*-reference_pin \[get_pins \{([^{}]+)\}\]")

failures = []


def fail(text):
    failures.append(text)


def literal(text):
    return f"``{text}``"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def register(pin):
    return pin.rsplit("/", 1)[0]


# -reference_pin of each clock in a written SDC
def written_references(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return {}
    pins = {}
    for number, line in enumerate(lines, 1):
        if "-reference_pin" not in line:
            continue
        found = WRITTEN.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed reference: {line[:200]}")
            continue
        pins.setdefault(found.group(1), set()).add(unescape(found.group(2)))
    if not pins:
        fail(f"{path} names no -reference_pin")
    return pins


# sign-off's choice per clock, and the arrivals at its references and registers
def signoff_timing(path):
    chosen, references, sinks = {}, {}, {}
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sdc" and "-reference_pin" in fields:
            at = fields.index("-reference_pin")
            clock_at = fields.index("-clock") if "-clock" in fields else -1
            if (clock_at < 0 or clock_at + 1 >= len(fields) or at + 1 >= len(fields)
                    or not fields[clock_at + 1].startswith("clocks:") or not fields[at + 1].startswith("pins:")
                    or " " in fields[clock_at + 1] or " " in fields[at + 1]):
                fail(f"{path}:{number}: unparsed sdc line: {line[:200]}")
                continue
            chosen.setdefault(fields[clock_at + 1][len("clocks:"):], set()).add(fields[at + 1][len("pins:"):])
        elif fields[0] in ("reference", "sink"):
            try:
                if len(fields) != 4:
                    raise ValueError
                arrival = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unparsed {fields[0]} line: {line[:200]}")
                continue
            (references if fields[0] == "reference" else sinks)[(fields[1], fields[2])] = arrival
    if not chosen:
        fail(f"{path} holds no sdc line with a -reference_pin")
    if not references:
        fail(f"{path} holds no reference line")
    if not sinks:
        fail(f"{path} holds no sink line")
    return chosen, references, sinks


def corner_folder(timing, mode, corner):
    folder = timing / mode
    found = [entry for entry in sorted(folder.glob(f"{corner}*"))
             if entry.is_dir() and (entry.name == corner or entry.name.startswith(corner + "_"))]
    if len(found) != 1:
        fail(f"{folder}: {len(found)} folders of the {corner} corner, one expected")
        return None
    return found[0]


def only(pins, where):
    if len(pins) != 1:
        fail(f"{where} names {len(pins)} reference pins ({', '.join(sorted(pins))}), one expected")
        return None
    return next(iter(pins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func_hi", "func_lo", "scan_shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    options = parser.parse_args()
    views, timing, out = Path(options.views), Path(options.timing), Path(options.out)
    out.unlink(missing_ok=True)

    rows, largest = [], None
    for mode in options.modes:
        written = written_references(views / f"{mode}.sdc")
        signoff = {}
        if not (timing / mode).is_dir():
            fail(f"no folder {timing / mode}")
            continue
        for corner in options.corners:
            folder = corner_folder(timing, mode, corner)
            if folder:
                signoff[corner] = signoff_timing(folder / "sta.tsv")
        if not written or len(signoff) != len(options.corners) or None in signoff.values():
            continue

        for clock in sorted(set(written) | {c for chosen, _, _ in signoff.values() for c in chosen}):
            if clock not in written:
                fail(f"{mode}: {clock} has a reference pin in sign-off but none in {views / mode}.sdc")
                continue
            pin = only(written[clock], f"{views / mode}.sdc, {clock},")
            row = [literal(mode), literal(clock), literal(register(pin)) if pin else "?"]
            for corner in options.corners:
                chosen, references, sinks = signoff[corner]
                where = f"sign-off's {mode} {corner} timing"
                if clock not in chosen:
                    fail(f"{where} has no reference pin for {clock}")
                    continue
                own = only(chosen[clock], f"{where}, {clock},")
                if not own or not pin:
                    continue
                if (clock, own) not in references:
                    fail(f"{where} has no reference line for {clock} at {own}")
                    continue
                reached = references[(clock, own)]

                # Both figures must be of the same edge, so the sink line of
                # sign-off's own register must give its reference figure.
                if (clock, own) in sinks and abs(sinks[(clock, own)] - reached) > 1e-6:
                    fail(f"{where}: {own} arrives at {sinks[(clock, own)]} ns as a sink of {clock} "
                         f"and at {reached} ns as its reference")
                    continue
                if pin == own:
                    difference = 0.0
                elif (clock, pin) in sinks:
                    difference = (sinks[(clock, pin)] - reached) * 1000
                else:
                    fail(f"{where} has no arrival of {clock} at {pin}, the written SDC's reference")
                    continue
                shown = f"{difference:+.1f}" if round(difference, 1) != 0 else "0.0"
                row += ["same" if pin == own else literal(register(own)), shown]
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, mode, clock, corner)
            if len(row) == 3 + 2 * len(options.corners):
                rows.append(row)

    if not rows and not failures:
        fail("no clock with a reference pin in any mode")
    if failures:
        for text in failures[:40]:
            print(f"reference-table: FAIL {text}")
        if len(failures) > 40:
            print(f"reference-table: FAIL and {len(failures) - 40} more")
        return 1

    header = ["mode", "clock", "register in the written SDC"]
    for corner in options.corners:
        header += [f"sign-off's register, {corner}", f"{corner}, ps"]
    text = (
        "Generated by ``scripts/reference_table.py`` (``make reference-table``) from the written constraints in "
        f"``{views}`` and sign-off's timing in ``{timing}``, {options.run}. Each difference is the clock's "
        "arrival at the written SDC's reference register minus its arrival at sign-off's, both as sign-off "
        "times them at that corner, in ps.\n\n"
        + table(f"Reference registers ({options.run})", header, rows,
                [10, 10, 22] + [18, 7] * len(options.corners))
    )
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    difference, mode, clock, corner = largest
    print(f"reference-table: {out} written, {len(rows)} clocks, "
          f"largest difference {difference:+.1f} ps ({mode} {clock} {corner})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
