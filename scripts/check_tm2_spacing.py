#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TM2.bR of the kit's rule deck
RULE_SPACE = 5.0
RULE_WIDTH = 5.0
RULE_RUN = 50.0


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(1)


def topmetal2_layer(map_path):
    # the drawing layer is the map row that carries the NET purpose
    try:
        lines = open(map_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read layer map {map_path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"no TopMetal2 drawing layer in {map_path}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) and shape count")
    parser.add_argument("gds")
    parser.add_argument("--max-shapes", type=int, default=None,
                        help="fail when the layout has more TopMetal2 shapes than this")
    parser.add_argument("--map", default=None, help="KLayout layer map of the kit")
    parser.add_argument("--top", default=None, help="top cell, when the layout has more than one")
    args = parser.parse_args()

    map_path = args.map
    if map_path is None:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set and no --map was given")
        map_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    layer_number, drawing_type = topmetal2_layer(map_path)

    if not os.path.isfile(args.gds):
        fail(f"no such layout {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"expected one top cell, found {len(tops)}")
        top = tops[0]
    dbu = layout.dbu

    # every datatype of the layer counts, including pins, fill and text
    shapes = 0
    drawing = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if info.datatype == drawing_type:
            drawing.insert(top.begin_shapes_rec(index))
    drawing.merge()

    # wide parts as the kit derives them, by an opening of half the width limit
    half_width = int(round(RULE_WIDTH / 2 / dbu))
    wide = drawing.sized(-half_width).sized(half_width)

    # shielding stays off because every wide part lies on its own line, whose
    # coincident edges would otherwise hide the space to the neighbor
    space = int(round(RULE_SPACE / dbu))
    run = int(round(RULE_RUN / dbu)) + 1
    errors = drawing.separation_check(wide, space, False, db.Region.Euclidian, None, run, None, False)

    print(f"layout {args.gds}, top cell {top.name}")
    print(f"TopMetal2 layer {layer_number}, shapes {shapes}, drawn polygons {drawing.count()}, wide parts {wide.count()}")
    print(f"TM2.bR edge pairs {errors.count()} (space below {RULE_SPACE} um, width over {RULE_WIDTH} um, run over {RULE_RUN} um)")
    for pair in list(errors.each())[:20]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}), "
              f"space {pair.distance() * dbu:.3f} um")

    problems = []
    if errors.count():
        problems.append(f"{errors.count()} TM2.bR edge pairs below the space")
    if args.max_shapes is not None and shapes > args.max_shapes:
        problems.append(f"{shapes} TopMetal2 shapes, at most {args.max_shapes} allowed")
    if problems:
        fail(", ".join(problems))
    print("TM2 SPACING PASS")


if __name__ == "__main__":
    main()
