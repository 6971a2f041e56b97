"""Draw the base layers' fill on a merged GDS and on a copy with other wires
and vias, and fail unless the two fills are equal shape for shape."""
import argparse
import collections
import json
import os
import subprocess
import sys
import time

import klayout.db as db


class CheckError(Exception):
    pass


def run_fill(here, source, target, arguments, log):
    command = [sys.executable, os.path.join(here, "fill.py"), "--base-only", "--rules", arguments.rules,
               "--threads", str(arguments.threads), "--report", os.path.splitext(target)[0] + ".rpt"]
    if arguments.bad:
        command.append("--bad-base")
    with open(log, "w") as handle:
        status = subprocess.call(command + [source, target], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(target):
        with open(log) as handle:
            last = handle.read().strip().splitlines()[-1:] or ["no output"]
        raise CheckError("fill of %s ended with status %d: %s" % (source, status, last[0]))


def fill_shapes(path, pairs):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for pair in pairs:
        index = layout.find_layer(*pair)
        found = collections.Counter()
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                found[str(iterator.shape().polygon.transformed(iterator.trans()))] += 1
                iterator.next()
        shapes[tuple(pair)] = found
    return shapes, layout.dbu


def change_metal(source, target, fill, metal, dbu):
    # editable, so that instances and shapes can be deleted one by one
    layout = db.Layout(True)
    layout.read(source)
    top = layout.top_cell()
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal]

    def draws_base(cell):
        return any(not cell.begin_shapes_rec(index).at_end() for index in base)

    # every via instance goes
    via_cells = {index for index in top.each_child_cell() if not draws_base(layout.cell(index))}
    vias = [instance for instance in top.each_inst() if instance.cell_index in via_cells]
    if not vias:
        raise CheckError("%s has no via instance in its top cell" % source)
    largest = max(via_cells, key=lambda index: layout.cell(index).bbox().area())
    for instance in vias:
        instance.delete()

    # every second wire of each metal layer goes
    wires = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in metal:
            continue
        shapes = top.shapes(index)
        doomed = [shape for number, shape in enumerate(shapes.each()) if number % 2 == 0]
        for shape in doomed:
            shapes.erase(shape)
        wires += len(doomed)
    if not wires:
        raise CheckError("%s has no wire in its top cell" % source)

    # a new via on each base layer's first fill shape, where the old keep-out would clear the fill
    placed = []
    for pair, found in fill.items():
        first = min(found)
        centre = db.Polygon.from_s(first).bbox().center()
        via = layout.cell(largest)
        offset = centre - via.bbox().center()
        top.insert(db.CellInstArray(largest, db.Trans(offset)))
        placed.append("%s at (%.3f, %.3f)" % (via.name, centre.x * dbu, centre.y * dbu))
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(target)
    return len(vias), wires, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("merged")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--rules", default=os.path.join(here, "fill_rules.json"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--bad", action="store_true",
                        help="the old rule, base-layer fill kept away from every instance, via cells too")
    arguments = parser.parse_args()
    start = time.time()

    if not os.path.isfile(arguments.merged):
        raise CheckError("missing input %s" % arguments.merged)
    with open(arguments.rules) as handle:
        rules = json.load(handle)
    metal = set(rules["metal_stack"])
    pairs = [(layer["fill"][0], layer["fill"][1]) for layer in rules["layers"] if layer["fill"][0] not in metal]
    names = {(layer["fill"][0], layer["fill"][1]): layer["name"] for layer in rules["layers"]}
    if not pairs:
        raise CheckError("the rules fill no base layer")
    os.makedirs(arguments.out, exist_ok=True)
    original = os.path.join(arguments.out, "original_filled.gds")
    changed = os.path.join(arguments.out, "changed.gds")
    changed_filled = os.path.join(arguments.out, "changed_filled.gds")

    run_fill(here, arguments.merged, original, arguments, os.path.join(arguments.out, "original_fill.log"))
    before, dbu = fill_shapes(original, pairs)
    for pair, found in before.items():
        if not found:
            raise CheckError("no %s fill drawn on %s" % (names[pair], arguments.merged))

    vias, wires, placed = change_metal(arguments.merged, changed, before, metal, dbu)
    print("fill_base: copy without its %d via instances and %d wires, with %s"
          % (vias, wires, ", ".join(placed)))
    run_fill(here, changed, changed_filled, arguments, os.path.join(arguments.out, "changed_fill.log"))
    after, _ = fill_shapes(changed_filled, pairs)

    problems = []
    for pair in pairs:
        only_before = before[pair] - after[pair]
        only_after = after[pair] - before[pair]
        if only_before or only_after:
            first = db.Polygon.from_s(min(only_before or only_after)).bbox().to_dtype(dbu)
            problems.append("%s fill differs: %d shapes only on the original, %d only on the copy, the first at %s"
                            % (names[pair], sum(only_before.values()), sum(only_after.values()), first))
        else:
            print("fill_base: %s fill equal, %d shapes" % (names[pair], sum(before[pair].values())))
    if problems:
        raise CheckError("\n  ".join(problems))
    print("fill_base: pass, %.0f s" % (time.time() - start))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit("fill_base: FAIL %s" % error)
