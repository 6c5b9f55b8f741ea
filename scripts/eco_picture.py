#!/usr/bin/env python3
# ===========================================================================
# eco_picture.py : routed solver picture with the ECO's new cells
# ===========================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
LEFS = [
    f"{PLATFORM}/lef/sg13g2_tech.lef",
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    f"{PLATFORM}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

# Fill and decap cells are placed again after the ECO, so their names differ
# between the two layouts without any change of logic.
FILL = re.compile(r"sg13g2_(fill|decap)_")
FLOP = re.compile(r"sg13g2_s?df")

# Instances wider and taller than this are drawn as macros
MACRO_UM = 50

# Die area as the kit's layer map puts it, and marker layers free in it
OUTLINE = db.LayerInfo(189, 4)
MACROS  = db.LayerInfo(1000, 0)
CELLS   = db.LayerInfo(1001, 0)
FLOPS   = db.LayerInfo(1002, 0)

# Layer list of the view, drawn bottom first. Metal5 and the top metals are
# left out, or their supply straps hide the core. Pattern 0 is solid and 1
# hollow.
STYLE = [
    # source   fill      frame     pattern
    ("189/4",  0xffffff, 0x404040, 1),    # die area
    ("8/0",    0xe0e0e0, 0xe0e0e0, 1),    # Metal1
    ("10/0",   0xd4e0f2, 0xd4e0f2, 1),    # Metal2
    ("30/0",   0xd8ecd8, 0xd8ecd8, 1),    # Metal3
    ("50/0",   0xf2e6d2, 0xf2e6d2, 1),    # Metal4
    ("1000/0", 0xd8d0f0, 0x5040a0, 0),    # macros
    ("1001/0", 0xe00000, 0xa00000, 0),    # new cells
    ("1002/0", 0x0070ff, 0x0030a0, 0),    # new flops
]


class PictureError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell lists
# ---------------------------------------------------------------------------

def components(path):
    """Logic cells of a DEF: {name: master}, fill and decap left out."""
    cells, inside = {}, False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if not FILL.match(words[2]):
                    cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        raise PictureError(f"{path}: no COMPONENTS")
    return cells


# ---------------------------------------------------------------------------
# Layout and markers
# ---------------------------------------------------------------------------

def read_layout(definition, lefs):
    for path in [definition] + lefs:
        if not os.path.isfile(path):
            raise PictureError(f"{path}: no such file")

    tech = db.Technology()
    tech.load(f"{PLATFORM}/sg13g2.lyt")
    options = tech.load_layout_options
    options.lefdef_config.map_file = f"{PLATFORM}/sg13g2.map"
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.instance_property_name = "name"

    # The kit's macros name a FOREIGN view, so by default they become empty
    # cells that wait for a GDS. Their LEF geometry gives them a size.
    options.lefdef_config.macro_resolution_mode = 1

    # KLayout prints the reader's warnings (unmapped label and blockage
    # purposes) on stdout. They are sent to stderr, so that stdout holds the
    # count line alone.
    sys.stdout.flush()
    saved = os.dup(1)
    os.dup2(2, 1)
    try:
        layout = db.Layout()
        layout.read(definition, options)
    finally:
        os.dup2(saved, 1)
        os.close(saved)
    return layout


def mark(layout, new, half_um):
    top = layout.top_cell()
    macros, cells, flops = (top.shapes(layout.layer(info)) for info in (MACROS, CELLS, FLOPS))
    found = set()
    for instance in top.each_inst():
        name = instance.property("name")
        box = instance.dbbox()
        if name in new:
            centre = box.center()
            square = db.DBox(centre.x - half_um, centre.y - half_um, centre.x + half_um, centre.y + half_um)
            (flops if FLOP.match(new[name]) else cells).insert(square)
            found.add(name)
        elif box.width() > MACRO_UM and box.height() > MACRO_UM:
            macros.insert(box)
    missing = set(new) - found
    if missing:
        raise PictureError(f"{len(missing)} new cells not in the layout, e.g. {sorted(missing)[0]}")

    die = top.dbbox_per_layer(layout.layer(OUTLINE))
    if die.empty():
        raise PictureError("no DIEAREA in the layout")
    return die


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def draw(layout, die, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("drawing-workers", "2")
    view.show_layout(layout, False)
    view.min_hier_levels = 0
    view.max_hier_levels = 1

    view.clear_layers()
    for source, fill, frame, pattern in STYLE:
        properties = lay.LayerProperties()
        properties.source = f"{source}@1"
        properties.fill_color = 0xff000000 | fill
        properties.frame_color = 0xff000000 | frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    height = round(width * die.height() / die.width())
    view.save_image_with_options(png, width, height, 1, 1, 0, die, False)


def main():
    parser = argparse.ArgumentParser(description="Routed solver with the cells that the ECO added.")
    parser.add_argument("--eco-def", default="build/eco/solver/final/solver.def")
    parser.add_argument("--start-def", default="build/solver/final/solver.def", help="release 1.2's routed DEF")
    parser.add_argument("--png", default="build/eco/solver/final/solver_eco.png")
    parser.add_argument("--lef", action="append", help="LEF files, in reading order (default: the kit's and SRAMs')")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--mark", type=float, default=12.0, help="marker side in um")
    options = parser.parse_args()

    try:
        eco = components(options.eco_def)
        start = components(options.start_def)
        new = {name: master for name, master in eco.items() if name not in start}
        removed = [name for name in start if name not in eco]
        if not new:
            raise PictureError(f"{options.eco_def}: no new cells against {options.start_def}")

        layout = read_layout(options.eco_def, options.lef or LEFS)
        die = mark(layout, new, options.mark / 2)
        draw(layout, die, options.png, options.width)
    except (OSError, RuntimeError, PictureError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1

    flops = sum(1 for master in new.values() if FLOP.match(master))
    print(f"eco_picture: {len(new)} new cells ({flops} flops), {len(removed)} removed, wrote {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
