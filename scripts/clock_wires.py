"""Write the metal of the routed clock nets, the nets that the DEF marks
USE CLOCK, to a GDS of its own for the fill to keep away from."""
import argparse
import os
import sys

import klayout.db as db

METAL = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
NET_PROPERTY = 1


class ClockWireError(Exception):
    pass


def clock_nets(path):
    if not os.path.isfile(path):
        raise ClockWireError("missing DEF %s" % path)
    with open(path) as def_file:
        text = def_file.read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < start:
        raise ClockWireError("%s has no NETS section" % path)
    nets = set()
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ USE CLOCK" in block:
            nets.add(block.split(None, 1)[0])
    if not nets:
        raise ClockWireError("%s marks no clock net" % path)
    return nets


def via_pads(layout, top, index):
    # the routed vias are cells of their own, whose shapes carry no net name
    pads = db.Region()
    for instance in top.each_inst():
        if instance.prop_id or not instance.cell.name.startswith("VIA"):
            continue
        box = instance.cell.bbox_per_layer(index)
        if not box.empty():
            pads.insert(box.transformed(instance.trans))
    return pads


def main():
    parser = argparse.ArgumentParser(description="Write the clock nets' metal of the merged GDS to a GDS.")
    parser.add_argument("layout_def")
    parser.add_argument("merged")
    parser.add_argument("output")
    arguments = parser.parse_args()

    nets = clock_nets(arguments.layout_def)
    if not os.path.isfile(arguments.merged):
        raise ClockWireError("missing input %s" % arguments.merged)
    layout = db.Layout()
    layout.read(arguments.merged)
    top = layout.top_cell()

    output = db.Layout()
    output.dbu = layout.dbu
    target = output.create_cell(top.name + "_clock_wires")
    named = 0
    found = set()
    lines = []
    for number, name in METAL.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        wires = db.Region()
        for shape in top.shapes(index).each():
            net = shape.property(NET_PROPERTY)
            if net is None:
                continue
            named += 1
            if net in nets:
                wires.insert(shape.polygon)
                found.add(net)
        if wires.is_empty():
            lines.append("clock_wires: %-9s none" % name)
            continue

        # A via pad that touches a clock wire on its layer belongs to that net,
        # because shapes of two nets never touch in a routed layout. Pads of a
        # via stack with no clock wire on their layer stay out.
        wires.merge()
        pads = via_pads(layout, top, index).interacting(wires)
        metal = (wires + pads).merged()
        target.shapes(output.layer(number, 0)).insert(metal)
        lines.append("clock_wires: %-9s %6d shapes  %9.1f um2  %6d via pads"
                     % (name, metal.count(), metal.area() * layout.dbu ** 2, pads.count()))

    if named == 0:
        raise ClockWireError("%s carries no net names on its wires" % arguments.merged)
    if not found:
        raise ClockWireError("no clock net of %s has a wire in %s" % (arguments.layout_def, arguments.merged))
    # without time stamps, so that the fill's stamp sees an unchanged file as unchanged
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(arguments.output, options)
    for line in lines:
        print(line)
    print("clock_wires: %d of %d clock nets with wires, written to %s" % (len(found), len(nets), arguments.output))


if __name__ == "__main__":
    try:
        main()
    except ClockWireError as error:
        sys.exit("clock_wires: FAIL %s" % error)
