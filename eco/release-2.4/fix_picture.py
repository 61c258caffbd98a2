#!/usr/bin/env python3
"""Picture of the metal fix: die, macros, the routes of the changed nets by layer, the used spares and
the registers that the fix joins, drawn from the fixed DEF with KLayout."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

ROUTE_LAYERS = {"Metal1": 0xd62728, "Metal2": 0x1f77b4, "Metal3": 0x2ca02c}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.changed) if line.strip()}
    marked = {}
    for line in open(args.used):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] != args.release or len(fields) < 5:
            continue
        marked[fields[1]] = "spare" if fields[1].startswith("spare_") else "base"
    sizes = macro_sizes(args.lef)

    text = open(args.def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("fix")
    index = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "macro", "Metal1", "Metal2", "Metal3", "spare", "base"], start=1)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))

    top.shapes(index["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                              db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                              db.DPoint(die[0], die[1])], 4.0))

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        x, y = float(x) / units, float(y) / units
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box("macro", x, y, x + width, y + height)
        elif name in marked:
            box(marked[name], x - 12.0, y - 12.0, x + 12.0, y + 12.0)

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\n", nets, re.M | re.S):
        if match.group(1) not in changed:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            words = part.split()
            layer = words[0]
            if layer not in ROUTE_LAYERS:
                continue
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
            last = None
            for px, py in points:
                x = last[0] if px == "*" else float(px) / units
                y = last[1] if py == "*" else float(py) / units
                if last is not None and (x, y) != last:
                    top.shapes(index[layer]).insert(db.DPath([db.DPoint(*last), db.DPoint(x, y)], 6.0))
                    segments += 1
                last = (x, y)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"die": 0x000000, "macro": 0xbbbbbb, "spare": 0xff7f0e, "base": 0x9467bd}
    colours.update(ROUTE_LAYERS)
    for name, layer in index.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    view.save_image(args.out, 3000, 640)
    print(f"fix_picture: {segments} wire segments of {len(changed)} nets, {len(marked)} cells marked, {args.out}")


if __name__ == "__main__":
    main()
