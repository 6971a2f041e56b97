"""Stream the final DEF out to GDS, with the cells' and SRAMs' own layouts in
place of their LEF abstracts."""
import os
import sys

import klayout.db as db


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    sram = os.environ.get("SRAM_MASTER", "RM_IHPSG13_2P_512x32_c2_bm_bist")
    def_file, gds_file = sys.argv[1], sys.argv[2]

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's paths count from the DEF's folder, so every path is
    # given in full here; a LEF that is not found only costs a warning, and
    # the vias of the signal nets then go missing.
    config.map_file = os.path.join(platform, "sg13g2.map")
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(sram_views, "lef", sram + ".lef"),
    ]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit("gds_merge: missing %s" % lef)
    config.lef_files = lefs
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # each abstract gives way to the cell's own layout
    libraries = [
        os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
        os.path.join(sram_views, "gds", sram + ".gds"),
    ]
    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = set()
    for path in libraries:
        if not os.path.isfile(path):
            sys.exit("gds_merge: missing %s" % path)
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in used and cell.name not in replaced:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                replaced.add(cell.name)
    missing = sorted(used - replaced - {top.name})
    # cells that only the abstract knows end the run, rather than leave holes
    abstract_only = [name for name in missing if layout.cell(name).child_cells() == 0
                     and not layout.cell(name).is_empty() and not name.startswith("VIA")]
    if abstract_only:
        sys.exit("gds_merge: no layout for %s" % " ".join(abstract_only[:20]))

    layout.write(gds_file)
    print("gds_merge: %s, top %s, %d cell layouts merged, %d cells from the DEF itself"
          % (gds_file, top.name, len(replaced), len(missing)))


if __name__ == "__main__":
    main()
