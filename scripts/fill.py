import argparse
import fnmatch
import json
import math
import os
import sys
import time

import klayout.db as db
import klayout.tl as tl

KIT_FIGURES = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                           "sg13g2_tech_default.json")


class FillError(Exception):
    pass


def to_dbu(value, dbu):
    return int(round(value / dbu))


def load_rules(path):
    if not os.path.isfile(path):
        raise FillError("missing rules file %s" % path)
    with open(path) as handle:
        return json.load(handle)


def load_kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise FillError("PDK_ROOT is not set")
    path = os.path.join(root, KIT_FIGURES)
    if not os.path.isfile(path):
        raise FillError("missing kit rule figures %s" % path)
    with open(path) as handle:
        return json.load(handle)["drc_rules"]


def figure(kit, value, where):
    # a string names a figure of the kit's deck, a number is taken as it is
    if isinstance(value, str):
        if value not in kit:
            raise FillError("%s: the kit has no figure %s" % (where, value))
        return float(kit[value])
    return float(value)


def resolve(rules, kit):
    forbidden = {tuple(pair) for pair in rules["forbidden"]}
    metal = set(rules["metal_stack"])
    layers = []
    for layer in rules["layers"]:
        name = layer["name"]
        if tuple(layer["fill"]) in forbidden or (layer["fill"][0], 0) in forbidden:
            raise FillError("%s: fill on forbidden layer %d/%d" % (name, *layer["fill"]))
        resolved = dict(layer)
        resolved["base"] = layer["fill"][0] not in metal

        # a metal-only change must leave the base layers' fill as it is
        if resolved["base"]:
            for avoid in layer["avoid"]:
                wires = [pair for pair in avoid.get("layers", []) + avoid.get("clock", []) if pair[0] in metal]
                if wires:
                    raise FillError("%s: base-layer fill keeps away from metal or via layer %d/%d"
                                    % (name, *wires[0]))
                keep_out = rules["keep_outs"].get(avoid.get("instances"), {})
                if "instances" in avoid and not keep_out.get("draws_base"):
                    raise FillError("%s: base-layer fill keeps away from keep-out %s, which is not limited "
                                    "to cells that draw base layers" % (name, avoid["instances"]))
        resolved["min_width"] = figure(kit, layer["min_width"], name)
        resolved["max_width"] = figure(kit, layer["max_width"], name)
        resolved["fill_space"] = figure(kit, layer["fill_space"], name)
        resolved["avoid"] = []
        for avoid in layer["avoid"]:
            if "instances" in avoid and avoid["instances"] not in rules["keep_outs"]:
                raise FillError("%s: no keep-out named %s" % (name, avoid["instances"]))
            item = dict(avoid)
            item["limit"] = figure(kit, avoid["limit"], name) if "limit" in avoid else 0.0
            if "clock" in avoid:
                item["clock"] = [tuple(pair) for pair in avoid["clock"]]
                item["limit"] = avoid["space"]
            resolved["avoid"].append(item)
        layers.append(resolved)
    return layers


def validate(layers, grid):
    problems = []

    def on_grid(value):
        return abs(value / grid - round(value / grid)) < 1e-6

    for layer in layers:
        name = layer["name"]
        for avoid in layer["avoid"]:
            if avoid["space"] < avoid["limit"]:
                problems.append("%s: space %.3f to %s under the kit's %.3f"
                                % (name, avoid["space"], avoid.get("layers", avoid.get("instances")),
                                   avoid["limit"]))
        for pattern in layer["patterns"]:
            width, height = pattern["size"]
            for value in (width, height, *pattern["space"]):
                if not on_grid(value):
                    problems.append("%s: %.4f is off the %.3f grid" % (name, value, grid))
            if min(width, height) < layer["min_width"] or max(width, height) > layer["max_width"]:
                problems.append("%s: fill %.3f x %.3f outside %.3f to %.3f"
                                % (name, width, height, layer["min_width"], layer["max_width"]))
            if min(pattern["space"]) < layer["fill_space"]:
                problems.append("%s: fill space %.3f under the kit's %.3f"
                                % (name, min(pattern["space"]), layer["fill_space"]))
    if problems:
        raise FillError("rules rejected:\n  " + "\n  ".join(problems))


def open_layout(path, top_name):
    if not os.path.isfile(path):
        raise FillError("missing input %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if top_name not in tops:
        raise FillError("%s has no top cell %s (top cells: %s)" % (path, top_name, " ".join(tops) or "none"))
    if len(tops) > 1:
        raise FillError("%s has more than one top cell: %s" % (path, " ".join(tops)))
    return layout, layout.cell(top_name)


def base_cells(layout, metal):
    # via cells of the routed nets draw only metal and cuts, placed cells also draw base layers
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal]
    return {cell.cell_index() for cell in layout.each_cell()
            if any(not cell.begin_shapes_rec(index).at_end() for index in indexes)}


def keep_out_regions(layout, top, definitions, metal):
    regions = {name: db.Region() for name in definitions}
    placed = base_cells(layout, metal)
    for instance in top.each_inst():
        cell = instance.cell.name
        for name, definition in definitions.items():
            if definition.get("draws_base") and instance.cell_index not in placed:
                continue
            if any(fnmatch.fnmatch(cell, pattern) for pattern in definition["cells"]) \
                    and not any(fnmatch.fnmatch(cell, pattern) for pattern in definition.get("except", [])):
                regions[name].insert(instance.bbox())
    for name, region in regions.items():
        if region.is_empty():
            raise FillError("keep-out %s matches no instance in %s" % (name, top.name))
        region.merge()
    return regions


def clock_regions(path, layers, dbu):
    pairs = {pair for layer in layers for avoid in layer["avoid"] for pair in avoid.get("clock", [])}
    if not pairs:
        return {}
    if not path:
        raise FillError("the rules keep fill away from clock wires, and no clock wire file was given")
    if not os.path.isfile(path):
        raise FillError("missing clock wire file %s" % path)
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - dbu) > 1e-9:
        raise FillError("%s has a database unit of %g, the layout %g" % (path, source.dbu, dbu))
    tops = source.top_cells()
    if len(tops) != 1:
        raise FillError("%s has %d top cells" % (path, len(tops)))
    regions = {}
    for pair in sorted(pairs):
        index = source.find_layer(*pair)
        region = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            raise FillError("%s holds no clock wire on %d/%d" % (path, *pair))
        regions[pair] = region.merged()
    return regions


def shapes_of(layout, top, pairs):
    iterators = []
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            iterators.append(top.begin_shapes_rec(index))
    return iterators


def tiling(die, dbu, tile, threads, border):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.tile_border(border, border)
    return processor


def fill_area(layout, top, layer, die, keep_outs, clocks, tile, threads):
    dbu = layout.dbu
    inner = db.Region(die.enlarged(-to_dbu(layer["edge"], dbu), -to_dbu(layer["edge"], dbu)))
    processor = tiling(die, dbu, tile, threads, max(avoid["space"] for avoid in layer["avoid"]) + 1.0)
    processor.input("inner", inner)

    # tiles are shrunk by half the widest fill space, so that fill on either side of a tile line keeps its space
    gap = max(max(pattern["space"]) for pattern in layer["patterns"])
    processor.var("half_gap", to_dbu(gap / 2, dbu))
    script = "var area = _tile.sized(-half_gap) & inner;"
    ordered = sorted(layer["avoid"], key=lambda avoid: "instances" not in avoid)
    for number, avoid in enumerate(ordered):
        name = "avoid%d" % number
        if "instances" in avoid:
            region = keep_outs[avoid["instances"]]
            processor.input(name, region)
        elif "clock" in avoid:
            if avoid.get("dropped"):
                continue
            processor.input(name, clocks[avoid["clock"][0]])
            for extra, pair in enumerate(avoid["clock"][1:]):
                processor.input("%s_%d" % (name, extra), clocks[pair])
                script += "%s = %s + %s_%d;" % (name, name, name, extra)
        else:
            iterators = shapes_of(layout, top, avoid["layers"])
            if not iterators:
                continue
            processor.input(name, iterators[0])
            for extra, iterator in enumerate(iterators[1:]):
                processor.input("%s_%d" % (name, extra), iterator)
                script += "%s = %s + %s_%d;" % (name, name, name, extra)
        processor.var("%s_space" % name, to_dbu(avoid["space"], dbu))
        # clipping first keeps tiles with no room for fill cheap
        script += "area = area - (%s & area.sized(%s_space)).sized(%s_space);" % (name, name, name)
    script += "_output(result, area, false);"
    result = db.Region()
    processor.output("result", result)
    processor.queue(script)

    own = layout.find_layer(layer["fill"][0], 0)
    drawn = tl.Value(0.0)
    if own is not None:
        processor.input("own", top.begin_shapes_rec(own))
        processor.output("drawn", drawn)
        processor.queue("_output(drawn, (own & _tile).area)")
    processor.execute("fill area %s" % layer["name"])
    return result, (drawn.value or 0.0) * dbu * dbu


def place(layout, area, patterns, grid):
    dbu = layout.dbu
    step = to_dbu(grid, dbu)
    holder = layout.create_cell("FILL_HOLDER")
    marker = layout.layer(10000, 0)
    boxes = db.Region()
    for number, pattern in enumerate(patterns):
        width, height = (to_dbu(value, dbu) for value in pattern["size"])
        space_x, space_y = (to_dbu(value, dbu) for value in pattern["space"])
        unit = layout.create_cell("FILL_UNIT_%d" % number)
        unit.shapes(marker).insert(db.Box(0, 0, width, height))
        following = patterns[number + 1] if number + 1 < len(patterns) else pattern
        margin = to_dbu(max(following["space"]), dbu)
        remaining = db.Region()
        holder.fill_region(area, unit.cell_index(), db.Box(0, 0, width, height),
                           db.Vector(width + space_x, 0), db.Vector(0, height + space_y),
                           None, remaining, db.Vector(margin, margin), None)
        area = remaining
    holder.flatten(True)

    # per-polygon origins may land between grid points, so every box is snapped inwards
    for shape in holder.shapes(marker).each():
        box = shape.box
        left = math.ceil(box.left / step) * step
        bottom = math.ceil(box.bottom / step) * step
        right = math.floor(box.right / step) * step
        top = math.floor(box.top / step) * step
        boxes.insert(db.Box(left, bottom, right, top))
    holder.delete()

    # pieces of the area that meet at a corner can put boxes too close across it: drop one of each pair
    space = to_dbu(min(min(pattern["space"]) for pattern in patterns), dbu)
    while True:
        pairs = boxes.space_check(space)
        if pairs.is_empty():
            break
        boxes -= boxes.interacting(pairs.second_edges())
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("FILL_UNIT_")]:
        layout.delete_cell(index)
    layout.delete_layer(marker)
    return boxes


def shape_count(layout, top, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return 0
    return sum(1 for _ in top.begin_shapes_rec(index).each())


def verify(layout, top, layer, fill, die, keep_outs, clocks, grid, threads, tile):
    dbu = layout.dbu
    problems = []

    # the kit's own figures, not the rule file's wider ones
    processor = tiling(die, dbu, tile, threads, max(avoid["limit"] for avoid in layer["avoid"]) + 1.0)
    processor.input("fill", fill)
    outputs = []
    for number, avoid in enumerate(layer["avoid"]):
        if "clock" in avoid:
            sources = [clocks[pair] for pair in avoid["clock"]]
        elif "layers" in avoid:
            sources = shapes_of(layout, top, avoid["layers"])
        else:
            continue
        for extra, iterator in enumerate(sources):
            name = "drawn%d_%d" % (number, extra)
            processor.input(name, iterator)
            processor.var(name + "_limit", to_dbu(avoid["limit"], dbu))
            close, over = db.EdgePairs(), db.Region()
            outputs.append((avoid, close, over))
            processor.output(name + "_close", close)
            processor.output(name + "_over", over)
            processor.queue("_output(%s_close, fill.separation_check(%s, %s_limit));"
                            "_output(%s_over, fill & %s)" % (name, name, name, name, name))
    processor.execute("verify %s" % layer["name"])
    for avoid, close, over in outputs:
        if "clock" in avoid:
            what = "clock wires on " + " ".join("%d/%d" % pair for pair in avoid["clock"])
        else:
            what = avoid["layers"]
        if not close.is_empty():
            first = next(iter(close.each())).bbox().to_dtype(dbu)
            problems.append("%s: %d places closer than %.3f to %s, the first at %s"
                            % (layer["name"], close.count(), avoid["limit"], what, first))
        if not over.is_empty():
            first = next(iter(over.each())).bbox().to_dtype(dbu)
            problems.append("%s: %d places over %s, the first at %s"
                            % (layer["name"], over.count(), what, first))

    for avoid in layer["avoid"]:
        if "instances" in avoid:
            inside = fill & keep_outs[avoid["instances"]]
            if not inside.is_empty():
                problems.append("%s: %d fill shapes over %s instances"
                                % (layer["name"], inside.count(), avoid["instances"]))
    outside = fill - db.Region(die)
    if not outside.is_empty():
        problems.append("%s: fill outside the die" % layer["name"])
    narrow = fill.width_check(to_dbu(layer["min_width"], dbu))
    if not narrow.is_empty():
        problems.append("%s: %d fill edges narrower than %.3f" % (layer["name"], narrow.count(), layer["min_width"]))
    close = fill.space_check(to_dbu(layer["fill_space"], dbu))
    if not close.is_empty():
        problems.append("%s: %d fill pairs closer than %.3f" % (layer["name"], close.count(), layer["fill_space"]))
    wide = fill.with_bbox_max(to_dbu(layer["max_width"], dbu) + 1, None)
    if not wide.is_empty():
        problems.append("%s: %d fill shapes wider than %.3f" % (layer["name"], wide.count(), layer["max_width"]))
    step = to_dbu(grid, dbu)
    off_grid = sum(1 for polygon in fill.each() for point in polygon.each_point_hull()
                   if point.x % step or point.y % step)
    if off_grid:
        problems.append("%s: %d fill vertices off the %.3f grid" % (layer["name"], off_grid, grid))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Add metal and front-end fill to a merged GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--rules", default=os.path.join(here, "fill_rules.json"))
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--bad", action="store_true",
                        help="draw Metal2 fill 0.30 um from the wires, which the check must refuse")
    parser.add_argument("--bad-base", action="store_true",
                        help="keep base-layer fill away from every instance, via cells too, "
                             "which make fill-base must refuse")
    parser.add_argument("--base-only", action="store_true", help="draw the base layers' fill alone")
    parser.add_argument("--clock-wires", help="GDS of the clock nets' metal, from clock_wires.py")
    parser.add_argument("--bad-clock", action="store_true",
                        help="draw the metal fill without its keep-out around the clock wires, "
                             "which the check must refuse")
    arguments = parser.parse_args()
    start = time.time()

    rules = load_rules(arguments.rules)
    kit = load_kit()
    layers = resolve(rules, kit)
    validate(layers, rules["grid"])
    if arguments.bad:
        for layer in layers:
            if layer["name"] == "Metal2":
                layer["avoid"][0]["space"] = 0.30
    if arguments.bad_base:
        rules["keep_outs"]["every"] = {"cells": ["*"]}
        for layer in layers:
            for avoid in layer["avoid"]:
                if layer["base"] and "instances" in avoid:
                    avoid["instances"] = "every"
    if arguments.bad_clock:
        for layer in layers:
            for avoid in layer["avoid"]:
                if "clock" in avoid:
                    avoid["dropped"] = True
    if arguments.base_only:
        layers = [layer for layer in layers if layer["base"]]
    top_name = arguments.top or rules["top_cell"]
    layout, top = open_layout(arguments.input, top_name)
    dbu = layout.dbu
    die = top.bbox()
    boundary = layout.find_layer(189, 4)
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = db.Region(top.shapes(boundary)).bbox()
    for layer in layers:
        index = layout.find_layer(*layer["fill"])
        if index is not None and not top.begin_shapes_rec(index).at_end():
            raise FillError("%s already holds fill on %d/%d" % (arguments.input, *layer["fill"]))
    forbidden_before = {tuple(pair): shape_count(layout, top, pair) for pair in rules["forbidden"]}
    keep_outs = keep_out_regions(layout, top, rules["keep_outs"], set(rules["metal_stack"]))
    clocks = clock_regions(arguments.clock_wires, layers, dbu)
    print("fill: %s, top %s, die %.2f x %.2f um, read in %.0f s"
          % (arguments.input, top_name, die.width() * dbu, die.height() * dbu, time.time() - start))
    for pair, region in clocks.items():
        print("fill: clock wires on %d/%d, %d shapes from %s" % (*pair, region.count(), arguments.clock_wires))

    die_area = die.area() * dbu * dbu
    lines = []
    problems = []
    for layer in layers:
        began = time.time()
        area, drawn = fill_area(layout, top, layer, die, keep_outs, clocks, rules["tile"], arguments.threads)
        fill = place(layout, area, layer["patterns"], rules["grid"])
        top.shapes(layout.layer(*layer["fill"])).insert(fill)
        problems += verify(layout, top, layer, fill, die, keep_outs, clocks, rules["grid"], arguments.threads,
                           rules["tile"])
        added = fill.area() * dbu * dbu
        line = ("fill: %-9s drawn %6.2f%%  fill %6.2f%%  total %6.2f%%  %7d shapes  %4.0f s"
                % (layer["name"], 100 * drawn / die_area, 100 * added / die_area,
                   100 * (drawn + added) / die_area, fill.count(), time.time() - began))
        print(line, flush=True)
        lines.append(line)

    for pair, before in forbidden_before.items():
        if shape_count(layout, top, pair) != before:
            problems.append("shapes were added on forbidden layer %d/%d" % pair)

    if problems:
        rejected = os.path.splitext(arguments.output)[0] + ".rejected.gds"
        layout.write(rejected)
        raise FillError("check failed, fill kept in %s only:\n  %s" % (rejected, "\n  ".join(problems)))
    layout.write(arguments.output)
    lines.append("fill: %s written, %.0f s in all" % (arguments.output, time.time() - start))
    print(lines[-1])
    report = arguments.report or os.path.splitext(arguments.output)[0] + ".fill.rpt"
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except FillError as error:
        sys.exit("fill: FAIL %s" % error)
