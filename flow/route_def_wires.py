import re
import sys

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def net_statements(path):
    """Yield (name, tokens) for each net of the NETS section."""
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                tokens = " ".join(statement).split()
                statement = []
                if tokens and tokens[0] == "-":
                    yield tokens[1], tokens[2:]
    raise SystemExit(f"{path} has no complete NETS section")


def nondefault_widths(path):
    """Widths of the nondefault rules, by rule and layer."""
    rules = {}
    rule = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("END NONDEFAULTRULES") or line.startswith("COMPONENTS"):
                break
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "-":
                rule = rules.setdefault(fields[1], {})
            elif rule is not None and fields[:2] and fields[0] == "+" and fields[1] == "LAYER":
                rule[fields[2]] = int(fields[fields.index("WIDTH") + 1])
    return rules


def routing_widths(lef, units):
    widths = {}
    layer = None
    routing = False
    with open(lef) as stream:
        for line in stream:
            fields = line.split("#")[0].replace(";", " ;").split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                layer, routing = fields[1], False
            elif fields[0] == "TYPE" and layer:
                routing = fields[1] == "ROUTING"
            elif fields[0] == "WIDTH" and layer and routing and layer not in widths and len(fields) == 3:
                widths[layer] = round(float(fields[1]) * units)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == layer:
                layer = None
    return widths


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"{path} gives no units")


def paths(tokens):
    """Split a net's tokens into its rule and its paths: [layer, items, taper] with items
    ('point', x, y, ext or None), ('via', name) and ('rect', dx1, dy1, dx2, dy2)."""
    rule = None
    found = []
    index = 0
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
                continue
            routing = keyword in ROUTE_KEYWORDS
            index += 2
            if routing:
                found.append([tokens[index], [], False])
                index += 1
            continue
        if token == "NEW" and routing:
            found.append([tokens[index + 1], [], False])
            index += 2
            continue
        if token == "TAPER" and routing:
            found[-1][2] = True
            index += 1
            continue
        if not routing or token == ";":
            index += 1
            continue
        items = found[-1][1]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = [item for item in items if item[0] == "point"]
            x = last[-1][1] if values[0] == "*" else int(values[0])
            y = last[-1][2] if values[1] == "*" else int(values[1])
            items.append(("point", x, y, int(values[2]) if len(values) > 2 else None))
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            items.append(("rect",) + tuple(int(value) for value in values))
            index += 7
        elif token in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE", "SHAPE"):
            raise SystemExit(f"routing keyword {token} is not handled")
        else:
            if any(item[0] == "via" for item in items):
                raise SystemExit("a path continues after a via")
            items.append(("via", token))
            index += 1
    return rule, found


def segments(name, points, half):
    """The rectangles of a path's segments, each with its two end points."""
    for start, end in zip(points, points[1:]):
        (_, x1, y1, e1), (_, x2, y2, e2) = start, end
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2 and y1 == y2:
            continue
        if y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 < x2 else (x2 - e2, x1 + e1)
            yield (x1, y1), (x2, y2), (low, y1 - half, high, y1 + half)
        elif x1 == x2:
            low, high = (y1 - e1, y2 + e2) if y1 < y2 else (y2 - e2, y1 + e1)
            yield (x1, y1), (x2, y2), (x1 - half, low, x1 + half, high)
        else:
            raise SystemExit(f"net {name} has a diagonal segment")


def held(def_path, names, lef, out, stubs_out, segments_out=None):
    """The wires of every routed net not in names, as rectangles and vias, and the V1 vias of the others.
    With segments_out, also the M2 segments of the nets in names that end at or pass over one of their
    V1 vias on a pin, and their M2 patches placed at such a via, as 'segment NET X Y X1 Y1 X2 Y2' (the
    via's point and the rectangle)."""
    units = def_units(def_path)
    widths = routing_widths(lef, units)
    rules = nondefault_widths(def_path)
    count = 0
    with open(out, "w") as stream, open(stubs_out, "w") as stubs, \
            open(segments_out or "/dev/null", "w") as segments_stream:
        for name, tokens in net_statements(def_path):
            if name in names:
                # The V1 vias on pins carry the only router shapes on M1, so they stay where the route put them.
                rule, found = paths(tokens)
                points = []
                for layer, items, taper in found:
                    vias = [item for item in items if item[0] == "via"]
                    if layer == "M1" and vias:
                        point = items[0]
                        stubs.write(f"stub {vias[0][1]} {point[1]} {point[2]}\n")
                        points.append((point[1], point[2]))
                for layer, items, taper in found:
                    if layer != "M2":
                        continue
                    width = rules[rule].get(layer, widths[layer]) if rule and not taper else widths[layer]
                    path_points = [item for item in items if item[0] == "point"]
                    for (x1, y1), (x2, y2), box in segments(name, path_points, width // 2):
                        for x, y in points:
                            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                                segments_stream.write(f"segment {name} {x} {y} {' '.join(map(str, box))}\n")
                    # the router's M2 patches at the via (run R32: a pad widened by 9 nm to line up with a
                    # neighbour's edge)
                    current = None
                    for item in items:
                        if item[0] == "point":
                            current = (item[1], item[2])
                        elif item[0] == "rect" and current in points:
                            _, dx1, dy1, dx2, dy2 = item
                            x, y = current
                            segments_stream.write(f"segment {name} {x} {y} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                continue
            rule, found = paths(tokens)
            if not found:
                continue
            stream.write(f"net {name}\n")
            count += 1
            for layer, items, taper in found:
                width = rules[rule].get(layer, widths[layer]) if rule and not taper else widths[layer]
                half = width // 2
                points = [item for item in items if item[0] == "point"]
                for _, _, (low_x, low_y, high_x, high_y) in segments(name, points, half):
                    stream.write(f"rect {layer} {low_x} {low_y} {high_x} {high_y}\n")
                current = points[0] if points else None
                for item in items:
                    if item[0] == "point":
                        current = item
                    elif item[0] == "via":
                        stream.write(f"via {item[1]} {current[1]} {current[2]}\n")
                    elif item[0] == "rect":
                        _, dx1, dy1, dx2, dy2 = item
                        x, y = current[1], current[2]
                        stream.write(f"rect {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
    print(f"{count} held nets written to {out}")


def routed(def_path, names, out):
    """The wires of the nets in names, as the steps of the wire encoder that rebuild them."""
    seen = set()
    with open(out, "w") as stream:
        for name, tokens in net_statements(def_path):
            if name not in names:
                continue
            rule, found = paths(tokens)
            seen.add(name)
            stream.write(f"net {name} {rule or '-'}\n")
            for layer, items, taper in found:
                stream.write(f"path {layer} {'taper' if taper else 'rule'}\n")
                for item in items:
                    stream.write(" ".join(str(value) for value in item if value is not None) + "\n")
    missing = sorted(set(names) - seen)
    if missing:
        raise SystemExit(f"the routed DEF lacks {len(missing)} nets, such as {missing[0]}")
    print(f"{len(seen)} routed nets written to {out}")


def main():
    command = sys.argv[1]
    with open(sys.argv[3]) as stream:
        names = {line.strip() for line in stream if line.strip()}
    if command == "held":
        held(sys.argv[2], names, sys.argv[4], sys.argv[5], sys.argv[6], sys.argv[7] if len(sys.argv) > 7 else None)
    elif command == "routed":
        routed(sys.argv[2], names, sys.argv[4])
    else:
        raise SystemExit(f"unknown command {command}")


if __name__ == "__main__":
    main()
