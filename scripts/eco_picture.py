#!/usr/bin/env python3
# ===========================================================================
# eco_picture.py : routed solver with the ECO's spares and wires
# ===========================================================================

import argparse
import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import def_wiring as wiring  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
LEFS = [
    f"{PLATFORM}/lef/sg13g2_tech.lef",
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    f"{PLATFORM}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

# Instances wider and taller than this are drawn as macros
MACRO_UM = 50

# Die area as the kit's layer map puts it, and marker layers free in it
OUTLINE = db.LayerInfo(189, 4)
MACROS  = db.LayerInfo(1000, 0)
SPARES  = db.LayerInfo(1001, 0)
WIRES   = db.LayerInfo(1002, 0)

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
    ("1002/0", 0xe00000, 0xa00000, 0),    # new wires
    ("1001/0", 0x0070ff, 0x0030a0, 0),    # used spares
]


class PictureError(Exception):
    pass


def new_wires(start, final):
    """Segments and vias that the final DEF adds to any net, in DEF units."""
    _, _, _, before = wiring.read_def_sections(start)
    _, _, _, after = wiring.read_def_sections(final)
    old = {net.name: net for net in before}
    found = []
    for net in after:
        previous = old.get(net.name)
        if previous is not None and previous.paths == net.paths:
            continue
        kept = set()
        if previous is not None:
            kept = {wiring.regular_path(element) for path in previous.paths for element in wiring.elements(path)}
        for path in net.paths:
            for element in wiring.elements(path):
                if wiring.regular_path(element) not in kept:
                    found.append(element)
    return found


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


def mark(layout, used, wires, half_um, wire_um):
    top = layout.top_cell()
    macros, spares, drawn = (top.shapes(layout.layer(info)) for info in (MACROS, SPARES, WIRES))
    found = set()
    for instance in top.each_inst():
        name = instance.property("name")
        box = instance.dbbox()
        if name in used:
            centre = box.center()
            spares.insert(db.DBox(centre.x - half_um, centre.y - half_um, centre.x + half_um, centre.y + half_um))
            found.add(name)
        elif box.width() > MACRO_UM and box.height() > MACRO_UM:
            macros.insert(box)
    missing = set(used) - found
    if missing:
        raise PictureError(f"{len(missing)} used spares not in the layout, e.g. {sorted(missing)[0]}")

    scale = 1000.0
    for element in wires:
        if element[0] == "seg":
            (x1, y1), (x2, y2) = element[2], element[3]
            drawn.insert(db.DPath([db.DPoint(x1 / scale, y1 / scale), db.DPoint(x2 / scale, y2 / scale)], wire_um))
        else:
            x, y = element[2]
            drawn.insert(db.DBox(x / scale - wire_um / 2, y / scale - wire_um / 2,
                                 x / scale + wire_um / 2, y / scale + wire_um / 2))

    die = top.dbbox_per_layer(layout.layer(OUTLINE))
    if die.empty():
        raise PictureError("no DIEAREA in the layout")
    return die


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def draw(layout, pictures, width):
    """Each (window, png) drawn from one view of the layout."""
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

    for window, png in pictures:
        height = round(width * window.height() / window.width())
        view.save_image_with_options(png, width, height, 1, 1, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description="Routed solver with the spares and wires that the ECO uses.")
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--start-def", required=True, help="the routed start")
    parser.add_argument("--used", required=True, help="list of the used spares")
    parser.add_argument("--png", required=True)
    parser.add_argument("--zoom-png", help="a second picture of the window that holds the change")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--mark", type=float, default=10.0, help="spare marker side in um")
    parser.add_argument("--wire", type=float, default=3.0, help="drawn width of a new wire in um")
    options = parser.parse_args()

    try:
        used = {line.strip() for line in open(options.used) if line.strip() and not line.startswith("#")}
        wires = new_wires(options.start_def, options.eco_def)
        if not wires:
            raise PictureError(f"{options.eco_def}: no new wires against {options.start_def}")
        layout = read_layout(options.eco_def, LEFS)
        die = mark(layout, used, wires, options.mark / 2, options.wire)
        pictures = [(die, options.png)]
        if options.zoom_png:
            top = layout.top_cell()
            window = top.dbbox_per_layer(layout.layer(WIRES)) + top.dbbox_per_layer(layout.layer(SPARES))
            pictures.append((window.enlarged(40, 40), options.zoom_png))
        draw(layout, pictures, options.width)
    except (OSError, RuntimeError, PictureError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1

    print(f"eco_picture: {len(used)} used spares, {len(wires)} new wire shapes, wrote {options.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
