"""Draw the part of the ECO's GDS that the ECO changed, with each cell that
it added outlined on a marker layer."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ADDED = re.compile(r"^(eco11_|u_ahb\\/held_)")
MARKER = (255, 0)


def added_cells(def_path):
    units = None
    boxes = []
    sizes = {}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        name, master, x, y, _ = match.groups()
        if ADDED.match(name):
            boxes.append((master, int(x), int(y)))
    return units, boxes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_picture.py FINAL.def FINAL.gds PICTURE.png")
    def_path, gds_path, picture = sys.argv[1:]
    units, placed = added_cells(def_path)
    if not placed:
        sys.exit("eco_picture: no cell added by the ECO in %s" % def_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    marker = layout.layer(*MARKER)
    scale = layout.dbu * units
    region = db.Box()
    for master, x, y in placed:
        cell = layout.cell(master)
        if cell is None:
            sys.exit("eco_picture: no layout of %s" % master)
        width = cell.bbox().width()
        height = cell.bbox().height()
        box = db.Box(int(x / scale), int(y / scale), int(x / scale) + width, int(y / scale) + height)
        top.shapes(marker).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                           db.Point(box.right, box.bottom), box.p1], 200))
        region += box
    margin = int(25 / layout.dbu)
    region = region.enlarged(margin, margin)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    properties = os.path.join(platform, "sg13g2.lyp")
    marked = picture + ".gds"
    layout.write(marked)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(marked, True)
    view.load_layer_props(properties)
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@1" % MARKER
    props.frame_color = 0x000000
    props.fill_color = 0x000000
    props.dither_pattern = 1
    props.width = 3
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(region.left * layout.dbu, region.bottom * layout.dbu,
                          region.right * layout.dbu, region.top * layout.dbu))
    view.save_image(picture, 1200, 800)
    os.remove(marked)
    if not os.path.isfile(picture):
        sys.exit("eco_picture: no picture written")
    print("eco_picture: %s, %d cells outlined" % (picture, len(placed)))


if __name__ == "__main__":
    main()
