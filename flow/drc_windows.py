"""Which windows of the die the sign-off's DRC draws ran on, read from the window clips that each draw
leaves in its drc folder. The power grid puts V8 vias all over the die outside the notch, and a clip's V8
vias span its window, so a clip is named by the column and row of their centre on the die's grid of 22 by
24 windows. A clip without V8 lies in the notch or at its edge, where the grid stops, and is counted apart
without a name. With --gds, the windows of the whole layout that hold V8 are counted too, and with --changed
as well, the windows in which the routing layers of GDS differ from those of the other layout.
Usage: drc_windows.py [--gds GDS [--changed OTHER_GDS]] DRC_DIR..."""
import glob
import os
import sys

import klayout.db as db

COLUMNS, ROWS, WIDTH, HEIGHT = 22, 24, 220.0, 236.0
arguments = sys.argv[1:]
gds = None
other = None
if arguments[:1] == ["--gds"]:
    gds, arguments = arguments[1], arguments[2:]
    if arguments[:1] == ["--changed"]:
        other, arguments = arguments[1], arguments[2:]
if not arguments:
    sys.exit(__doc__)
union = set()
for folder in arguments:
    windows = set()
    bare = 0
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"no window clips in {folder}")
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"{path} has no top cell")
        index = layout.find_layer(85, 0)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            bare += 1
            continue
        centre = region.bbox().to_dtype(layout.dbu).center()
        key = (int(centre.x // (WIDTH / COLUMNS)), int(centre.y // (HEIGHT / ROWS)))
        if key in windows:
            sys.exit(f"{path}: a second clip of window {key} in {folder}")
        windows.add(key)
    union |= windows
    print(f"{folder}: {len(clips)} clips, {len(windows)} windows with the grid and {bare} without, "
          f"{len(union)} distinct windows with the grid so far")
print(f"distinct windows with the grid: {len(union)} of {COLUMNS * ROWS}")

if gds:
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    index = layout.find_layer(85, 0)
    if top is None or index is None:
        sys.exit(f"{gds} has no top cell or no V8 layer")
    vias = db.Region(top.begin_shapes_rec(index))
    width, height = WIDTH / COLUMNS / layout.dbu, HEIGHT / ROWS / layout.dbu
    gridded = set()
    for column in range(COLUMNS):
        for row in range(ROWS):
            box = db.Box(round(column * width), round(row * height), round((column + 1) * width), round((row + 1) * height))
            if not (vias & db.Region(box)).is_empty():
                gridded.add((column, row))
    print(f"windows of {gds} that hold V8: {len(gridded)}; drawn: {len(union & gridded)}; "
          f"named by a draw but without V8 in the layout: {len(union - gridded)}")

if other:
    # routing layers of the kit from V1 up: M2 is 20, V1 21, M3 to V9 25 to 96, SDT 88 aside
    routing_layers = {20, 21} | set(range(25, 97)) - {88}
    other_layout = db.Layout()
    other_layout.read(other)
    other_top = other_layout.top_cell()
    if other_top is None or other_layout.dbu != layout.dbu:
        sys.exit(f"{other} has no top cell or another database unit")
    numbers = {(info.layer, info.datatype) for source in (layout, other_layout) for info in source.layer_infos()}
    changed = set()
    for number, datatype in sorted(numbers):
        if number not in routing_layers:
            continue
        regions = []
        for source, cell in ((layout, top), (other_layout, other_top)):
            index = source.find_layer(number, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index)))
        for polygon in (regions[0] ^ regions[1]).each():
            box = polygon.bbox()
            for column in range(int(box.left // width), int(box.right // width) + 1):
                for row in range(int(box.bottom // height), int(box.top // height) + 1):
                    changed.add((column, row))
    print(f"windows in which the routing layers of {gds} and {other} differ: {len(changed)}; drawn: "
          f"{len(union & changed)}; not drawn: {' '.join(f'{c},{r}' for c, r in sorted(changed - union)) or 'none'}")
