# Layout stream

import os
import re
import sys

import klayout.db as db

# Read the routed DEF over the cells' abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
# The reader takes a relative LEF path from the DEF's folder and skips a LEF that it does not find there; the top's
# partition abstract, given relative to the checkout, was skipped, and each mirrored partition was then mirrored about
# its corner, its layout off its place (top-signoff1, LVS). Give absolute paths, and fail on a missing LEF.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    print(f"stream: FAIL, LEF files not found: {', '.join(missing)}")
    sys.exit(1)
config.lef_files = lef_paths
config.read_lef_with_def = False
config.map_file = layer_map
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Empty every cell but the vias, then read the cells' and macros' own layouts into them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    print(f"stream: reading {path}")
    layout.read(path, overwrite)

# Keep only what the top cell uses
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))
streamed_top = streamed.cell(top)

# Fail on a cell with no layout, except the SRAMs' empty bit-cell kit corners, which their GDS leaves empty
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    print(f"stream: FAIL, {len(empty)} cells have no layout: {', '.join(empty[:10])}")
    sys.exit(1)

# Copy the ports' pin shapes onto the drawn metal, which the decks read, since the DEF gives them as pins only
copied = 0
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    if info.datatype != 2:
        continue
    drawn = streamed.layer(info.layer, 0)
    shapes = streamed_top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            streamed_top.shapes(drawn).insert(shape)
            copied += 1
print(f"stream: {copied} pin shapes copied to drawn metal")

streamed.write(out_file)
print(f"stream: {top} written to {out_file}")
