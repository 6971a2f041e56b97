"""Write the metal fill of a GDS's top cell as boxes, one per line, for a
database that the extractor reads."""
import sys

import klayout.db as db

LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILL_DATATYPE = 22


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fill_shapes.py FILLED.gds BOXES.txt")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    # database units of the layout tools are nanometres
    scale = layout.dbu * 1000.0
    counts = {}
    with open(sys.argv[2], "w") as out:
        for number, name in LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    sys.exit("fill_shapes: a fill shape on %s is not a box: %s" % (name, shape))
                box = shape.box
                out.write("%s %d %d %d %d\n" % (name, round(box.left * scale), round(box.bottom * scale),
                                                round(box.right * scale), round(box.top * scale)))
                counts[name] = counts.get(name, 0) + 1
    if not counts:
        sys.exit("fill_shapes: %s holds no metal fill" % sys.argv[1])
    for name in LAYERS.values():
        print("fill_shapes: %-9s %7d boxes" % (name, counts.get(name, 0)))


if __name__ == "__main__":
    main()
