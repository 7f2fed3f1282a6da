"""Spare gates whose input pins have no way up from M2 in the routed start database.

A spare input pin keeps the V1 via of its cluster's tie net, since that via's M1 pad can reach beyond the
pin. When the pin takes a new net, its M2 pad must leave along its own track between the pads of the
neighbouring pins, which may belong to other new nets, and rise on a free M3 track in that span. A pin
whose span holds no free M3 track over its row is trapped, and the router can only short it (run R45).
"""
import re
import sys

sys.path.insert(0, "flow")
from route_def_wires import def_units, net_statements, paths, routing_widths, segments  # noqa: E402

M3_PITCH = 36
M3_OFFSET = 9
# room from a blocking M2 edge to a V2 landing pad centre: 18 nm spacing and half of a 28 nm pad
LANDING_ROOM = 32
# an M3 wire within this distance of the track's crossing takes the landing
M3_REACH = 45
# a pin's M2 is not taken further than this along its track
SPAN_LIMIT = 2000


def cell_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (round(float(fields[1]) * units), round(float(fields[3]) * units))
    return sizes


def spare_cells(def_path, sizes):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(spare_\d+_(?:nand2|nor2|inv|xor2|mux|mux_select|flop)_\d+)\s+(\S+)\s.*\(\s*(\d+)\s+(\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line) if inside else None
            if match:
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                width, height = sizes[master]
                cells[name] = (x, y, x + width, y + height)
    if not cells:
        raise SystemExit(f"{def_path} holds no spare cell")
    return cells


def main():
    def_path, out_path, tech_lef = sys.argv[1:4]
    cell_lefs = sys.argv[4:]
    units = def_units(def_path)
    widths = routing_widths(tech_lef, units)
    cells = spare_cells(def_path, cell_sizes(cell_lefs, units))
    x_low = min(box[0] for box in cells.values()) - 2000
    x_high = max(box[2] for box in cells.values()) + 2000

    tie_vias = []
    m2_boxes = []
    m3_boxes = []
    for name, tokens in net_statements(def_path):
        rule, found = paths(tokens)
        tie = re.fullmatch(r"spare_\d+_tie_low", name) is not None
        for layer, items, taper in found:
            points = [item for item in items if item[0] == "point"]
            vias = [item[1] for item in items if item[0] == "via"]
            if tie and layer == "M1" and vias and vias[0].startswith("VIA12"):
                tie_vias.append((points[0][1], points[0][2]))
            if tie:
                continue
            if layer == "M2":
                half = widths["M2"] // 2
                m2_boxes.extend(box for _, _, box in segments(name, points, half) if box[2] >= x_low and box[0] <= x_high)
            elif layer == "M3":
                half = widths["M3"] // 2
                m3_boxes.extend(box for _, _, box in segments(name, points, half) if box[2] >= x_low and box[0] <= x_high)
            if vias and points and vias[0].startswith(("VIA12", "VIA23")) and x_low <= points[0][1] <= x_high:
                x, y = points[0][1], points[0][2]
                m2_boxes.append((x - 14, y - 9, x + 14, y + 9))
                if vias[0].startswith("VIA23"):
                    m3_boxes.append((x - 9, y - 14, x + 9, y + 14))

    # M2 shapes by 36 nm band of height, M3 shapes by track
    m2_bands = {}
    for box in m2_boxes + [(vx - 14, vy - 9, vx + 14, vy + 9) for vx, vy in tie_vias]:
        for band in range(box[1] // M3_PITCH, box[3] // M3_PITCH + 1):
            m2_bands.setdefault(band, []).append(box)
    m3_tracks = {}
    for x1, y1, x2, y2 in m3_boxes:
        first = (x1 - M3_OFFSET + M3_PITCH - 1) // M3_PITCH * M3_PITCH + M3_OFFSET
        for column in range(first, x2 + 1, M3_PITCH):
            if x1 < column < x2:
                m3_tracks.setdefault(column, []).append((y1, y2))

    blocked = {}
    for x, y in tie_vias:
        owner = [name for name, box in cells.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not owner:
            continue
        # the pads of the other tie vias and the held M2 shapes on this track bound the span
        left = x - SPAN_LIMIT
        right = x + SPAN_LIMIT
        for x1, y1, x2, y2 in m2_bands.get(y // M3_PITCH, []):
            if y2 <= y - 9 or y1 >= y + 9 or (x1, y1, x2, y2) == (x - 14, y - 9, x + 14, y + 9):
                continue
            if x2 <= x:
                left = max(left, x2)
            elif x1 >= x:
                right = min(right, x1)
            else:
                left = right = x
        first = (left + LANDING_ROOM - M3_OFFSET + M3_PITCH - 1) // M3_PITCH * M3_PITCH + M3_OFFSET
        free = [column for column in range(first, right - LANDING_ROOM + 1, M3_PITCH)
                if not any(y1 - M3_REACH < y < y2 + M3_REACH for y1, y2 in m3_tracks.get(column, []))]
        if not free:
            blocked.setdefault(owner[0], []).append((x, y, left, right))

    with open(out_path, "w") as stream:
        for name in sorted(blocked):
            spans = ", ".join(f"pin via ({x / units:.3f}, {y / units:.3f}) between {left / units:.3f} and {right / units:.3f}"
                              for x, y, left, right in blocked[name])
            stream.write(f"{name} no free M3 track over its {spans}\n")
    print(f"{len(blocked)} of {len(cells)} spare cells have a trapped input pin ({out_path})")


if __name__ == "__main__":
    main()
