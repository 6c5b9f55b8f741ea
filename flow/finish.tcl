# ===========================================================================
# finish.tcl : merged GDS, final DEF and layout picture
# ===========================================================================

source flow/kit.tcl
source flow/checks.tcl

set top   $::env(FLOW_TOP)
set final $build/final
file mkdir $final

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds  [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    lappend lefs [macro_view $macro.lef lef]
    lappend gds  [macro_view $macro.gds gds]
}
set block_gds {}
foreach stem $blocks {
    lappend lefs $stem.lef
    lappend block_gds $stem.gds
}

file copy -force $build/6_route.def $final/$top.def

# ---------------------------------------------------------------------------
# GDS merge
# ---------------------------------------------------------------------------

# KLayout streams the DEF with the kit's layer map, and the GDS of every cell
# and block replaces its LEF view. The LEF paths are given in full, or vias
# would be lost with a warning alone.
set merge {
import sys
import klayout.db as db

definition, output, top, tech_file, map_file, lefs, streams, blocks = sys.argv[1:9]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lefs.split()

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# The LEF views become empty cells, filled by the streams below. Vias made
# from the DEF stay.
views = []
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        views.append(cell.name)
for stream in streams.split():
    layout.read(stream)

# A block's stream holds the kit's cells and the vias of its own DEF again.
# It replaces them rather than adding to them, so no shape is drawn twice.
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in blocks.split():
    layout.read(stream, replace)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Only the views count here: the SRAM streams hold a few empty cells of
# their own.
faults = 0
for name in views:
    cell = merged.cell(name)
    if cell is not None and cell.is_empty():
        print(f"merge: {name} has no GDS")
        faults += 1

# Pin shapes go onto the drawn layer too, where the top's wires land on them.
copied = 0
main = merged.cell(top)
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 2:
        continue
    drawn = merged.layer(info.layer, 0)
    missing = db.Region(main.shapes(index)) - db.Region(main.shapes(drawn))
    copied += missing.count()
    main.shapes(drawn).insert(missing)
print(f"merge: {copied} pin shapes copied onto drawn layers")

merged.write(output)
print(f"merge: wrote {output} with {merged.cells()} cells")
sys.exit(1 if faults else 0)
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python - $final/$top.def $final/$top.gds $top \
    $platform/sg13g2.lyt $platform/sg13g2.map [join $lefs] [join $gds] [join $block_gds] << $merge 2>@1]

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

foreach lef $lefs { read_lef $lef }
read_def $final/$top.def

# The supply straps above Metal4 would hide the cells.
save_image -width 1600 \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $final/$top.png
