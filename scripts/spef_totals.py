"""Total wire capacitance of two SPEF files of one layout, over every net and
over the clock nets that the DEF marks, and the change between them."""
import re
import sys


def capacitances(path):
    names = {}
    found = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                found[names.get(key, key)] = float(total)
            elif re.match(r"^\*\d+ \S+$", line):
                key, name = line.split()
                names[key] = name
    if not found:
        sys.exit("spef_totals: %s holds no nets" % path)
    return {name.replace("\\", ""): value for name, value in found.items()}


def clock_nets(path):
    nets = set()
    with open(path) as def_file:
        text = def_file.read()
    section = text[text.find("\nNETS "):text.find("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        header = block.split(None, 1)[0]
        if "+ USE CLOCK" in block:
            nets.add(header.replace("\\", ""))
    if not nets:
        sys.exit("spef_totals: %s marks no clock net" % path)
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_totals.py LAYOUT.def WITHOUT.spef WITH.spef")
    clocks = clock_nets(sys.argv[1])
    without = capacitances(sys.argv[2])
    with_fill = capacitances(sys.argv[3])
    common = [name for name in without if name in with_fill]
    if len(common) != len(without):
        sys.exit("spef_totals: the two files hold different nets")
    for label, names in (("every net", common), ("clock nets", [n for n in common if n in clocks])):
        if not names:
            sys.exit("spef_totals: no %s in both files" % label)
        before = sum(without[n] for n in names)
        after = sum(with_fill[n] for n in names)
        print("spef_totals: %-10s %6d nets  %8.3f pF without fill  %8.3f pF with  %+5.1f%%"
              % (label, len(names), before, after, 100.0 * (after - before) / before))


if __name__ == "__main__":
    main()
