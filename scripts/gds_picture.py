"""Draw a GDS, fill included, to a PNG with the platform's layer colours."""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_picture.py LAYOUT.gds PICTURE.png")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    properties = os.path.join(platform, "sg13g2.lyp")
    if not os.path.isfile(properties):
        sys.exit("gds_picture: missing %s" % properties)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(sys.argv[1], True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 1600, 820)
    if not os.path.isfile(sys.argv[2]):
        sys.exit("gds_picture: no picture written")
    print("gds_picture: %s" % sys.argv[2])


if __name__ == "__main__":
    main()
