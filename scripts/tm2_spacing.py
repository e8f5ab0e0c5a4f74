# TopMetal2 wide-line spacing

import argparse
import json
import os
import re
import sys

import klayout.db as db


def say(text):
    print(f"tm2_spacing: {text}", flush=True)


def deck_layer(deck_text, name):
    match = re.search(rf"^{name}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", deck_text, re.M)
    if not match:
        raise RuntimeError(f"the kit's layer definitions give no {name}")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="TM2.bR spacing on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--report", help="file for the violations, one a line")
    parser.add_argument("--show", type=int, default=20, help="violations to print")
    args = parser.parse_args()

    # Recommended rule TM2.bR (SG13G2 Layout Rules, section 5.25 TopMetal2), with
    # the values that the kit's KLayout deck uses
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(decks, "sg13g2_tech_default.json")) as handle:
        rules = json.load(handle)["drc_rules"]
    space = float(rules["TM2_bR"])
    wide = float(rules["TM2_bR_w"])
    run = float(rules["TM2_bR_cr"])
    with open(os.path.join(decks, "layers_def.drc")) as handle:
        layers = handle.read()
    topmetal2 = deck_layer(layers, "topmetal2_drw")
    inductor = deck_layer(layers, "ind_drw")
    say(f"rule TM2.bR: space {space} um where a line is wider than {wide} um over a parallel run of more than {run} um, "
        f"inductor regions aside (TopMetal2 {topmetal2[0]}/{topmetal2[1]}, IND {inductor[0]}/{inductor[1]})")

    # Load the two layers only
    if not os.path.isfile(args.gds):
        raise RuntimeError(f"no GDS at {args.gds}")
    say(f"reading {args.gds}")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*topmetal2), 0)
    options.layer_map.map(db.LayerInfo(*inductor), 1)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(args.gds, options)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise RuntimeError(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    metal_layer = layout.find_layer(db.LayerInfo(*topmetal2))
    inductor_layer = layout.find_layer(db.LayerInfo(*inductor))
    metal = db.Region(top.begin_shapes_rec(metal_layer)) if metal_layer is not None else db.Region()
    excluded = db.Region(top.begin_shapes_rec(inductor_layer)) if inductor_layer is not None else db.Region()
    metal.merge()
    say(f"top cell {top.name}: {metal.count()} TopMetal2 polygons, {excluded.count()} inductor shapes")
    if metal.is_empty():
        raise RuntimeError("no TopMetal2 shape to judge")

    # Wide parts as the deck finds them, then their spacing to any TopMetal2.
    # Shielding stays off: with it, each wide line's own copy in the wide layer
    # hides the line that faces it, and two wide lines 3 um apart pass.
    half = int(round(wide / 2 / layout.dbu))
    wide_parts = (metal - excluded).sized(-half).sized(half)
    say(f"{wide_parts.count()} TopMetal2 polygons with parts wider than {wide} um")
    pairs = metal.separation_check(
        wide_parts, int(round(space / layout.dbu)), False, db.Region.Euclidian, None,
        int(round(run / layout.dbu)) + 1, None, False)

    # Violations with their places, each pair once
    places = {}
    for pair in pairs.each():
        box = pair.bbox().to_dtype(layout.dbu)
        places[str(box)] = (box.center().x, box.center().y, pair.distance() * layout.dbu, box)
    found = sorted(places.values(), key=lambda place: place[:3])
    lines = [f"{x:.3f} {y:.3f} space {d:.3f} um, box {b}" for x, y, d, b in found]
    for line in lines[:args.show]:
        say(f"  violation at {line}")
    if len(lines) > args.show:
        say(f"  and {len(lines) - args.show} more")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        say(f"violations written to {args.report}")
    verdict = "PASS" if not found else "FAIL"
    say(f"{verdict} TM2.bR: {len(found)} violations, limit 0 (space {space} um)")
    return 0 if not found else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL TM2.bR: the check could not run: {error}")
        sys.exit(2)
