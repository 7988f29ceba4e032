import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# RULES OF THE KIT'S DECK
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIO_OF_RULE = {}
for metal, ratio in zip(METALS, METAL_RATIOS):
    RATIO_OF_RULE["Ant.b_" + metal] = ratio
    RATIO_OF_RULE["Ant.e_" + metal] = ratio
for via, ratio in zip(VIAS, VIA_RATIOS):
    RATIO_OF_RULE["Ant.d_" + via] = ratio
    RATIO_OF_RULE["Ant.f_" + via] = ratio
RULES = ["Ant.a", "Ant.c"] + sorted(RATIO_OF_RULE) + ["Ant.g", "Ant.h", "Ant.i"]

SUPPLY_LABELS = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY", "VDDARRAY!", "VPWR", "VGND"}
NAME_PROPERTY = 1  # instance name, written by the DEF reader

POLYGON_VALUE = re.compile(r"^(polygon|box): \((.*)\)$")
FLOAT_VALUE = re.compile(r"^\[#(\w+)\] float: (-?[0-9.]+(?:e[-+]?[0-9]+)?)$")
LIMIT_TEXT = re.compile(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$")


class Unreadable(Exception):
    pass


def text(element, tag):
    child = element.find(tag)
    if child is None or child.text is None:
        raise Unreadable(f"<{element.tag}> without <{tag}>")
    return child.text.strip()


def read_points(body):
    points = []
    for pair in body.split(";"):
        fields = pair.split(",")
        if len(fields) != 2:
            raise Unreadable(f"point '{pair}'")
        points.append((float(fields[0]), float(fields[1])))
    return points


def read_report(path, top_cell):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise Unreadable(f"{path}: {error}")
    if root.tag != "report-database":
        raise Unreadable(f"{path}: not a KLayout report database")
    if text(root, "top-cell") != top_cell:
        raise Unreadable(f"{path}: top cell {text(root, 'top-cell')}, expected {top_cell}")

    # CATEGORIES
    limits = {}
    categories = root.find("categories")
    if categories is None:
        raise Unreadable(f"{path}: no categories")
    for category in categories.findall("category"):
        name = text(category, "name")
        description = category.findtext("description", "").strip()
        match = LIMIT_TEXT.search(description)
        limits[name] = float(match.group(1)) if match and name in RATIO_OF_RULE else None
        if name in RATIO_OF_RULE and limits[name] is None:
            raise Unreadable(f"{path}: no limit in the description of {name}: '{description}'")
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise Unreadable(f"{path}: rules missing from the report: {' '.join(missing)}")
    unknown = [name for name in limits if name not in RULES]
    if unknown:
        raise Unreadable(f"{path}: rules that the check does not know: {' '.join(unknown)}")

    # MARKERS
    markers = []
    items = root.find("items")
    if items is None:
        raise Unreadable(f"{path}: no items")
    for item in items.findall("item"):
        rule = text(item, "category").strip("'")
        if rule not in limits:
            raise Unreadable(f"{path}: marker of unknown rule '{rule}'")
        cell = text(item, "cell")
        points = None
        ratios = {}
        values = item.find("values")
        for value in values.findall("value") if values is not None else []:
            line = (value.text or "").strip()
            polygon = POLYGON_VALUE.match(line)
            number = FLOAT_VALUE.match(line)
            if polygon and points is None:
                points = read_points(polygon.group(2))
                if polygon.group(1) == "box" and len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            elif number:
                ratios[number.group(1)] = float(number.group(2))
            else:
                raise Unreadable(f"{path}: cannot read the value '{line}' of a marker of {rule}")
        if points is None:
            raise Unreadable(f"{path}: marker of {rule} without a shape")
        ratio = None
        if rule in RATIO_OF_RULE:
            if RATIO_OF_RULE[rule] not in ratios:
                raise Unreadable(f"{path}: marker of {rule} without its ratio {RATIO_OF_RULE[rule]}")
            ratio = ratios[RATIO_OF_RULE[rule]]
            if not math.isfinite(ratio):
                raise Unreadable(f"{path}: marker of {rule} with ratio {ratio}")
        markers.append({"rule": rule, "cell": cell, "points": points, "ratios": ratios, "ratio": ratio,
                        "limit": limits[rule]})
    return markers


def centre(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# Instance path and nearest signal label of a marker, from the names that the DEF gave the instances
def name_instance(layout, cell_name, point):
    cell = layout.cell(cell_name)
    if cell is None:
        return [], "-"
    position = db.DPoint(*point)
    path = []
    while True:
        probe = db.DBox(position, position).enlarged(0.001, 0.001)
        found = None
        for instance in cell.each_overlapping_inst(probe):
            name = instance.property(NAME_PROPERTY)
            if name is not None and instance.dbbox().contains(position):
                found = instance
                break
        if found is None:
            break
        path.append(str(found.property(NAME_PROPERTY)))
        position = found.dcplx_trans.inverted() * position
        cell = found.cell
    if not path:
        return path, "-"
    nearest = None
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            label = shape.text_string
            if label in SUPPLY_LABELS:
                continue
            distance = shape.dtext.position().distance(position)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, label)
    return path, nearest[1] if nearest else "-"


def gates_of(markers, layout):
    gates = {}
    for marker in markers:
        point = centre(marker["points"])
        path, pin = name_instance(layout, marker["cell"], point) if layout else ([], "-")
        properties = tuple(sorted((k, round(v, 6)) for k, v in marker["ratios"].items()
                                  if k not in METAL_RATIOS[1:] + VIA_RATIOS))
        if path:
            key = (marker["cell"], properties, tuple(path))
        else:
            key = (marker["cell"], properties, round(point[0], 2), round(point[1], 2))
        gate = gates.setdefault(key, {"cell": marker["cell"], "instance": ".".join(path) or "-", "pin": pin,
                                      "point": point, "rules": [], "ratio": None, "limit": None})
        gate["rules"].append(marker["rule"])
        if marker["ratio"] is not None and (gate["ratio"] is None or marker["ratio"] > gate["ratio"]):
            gate["ratio"] = marker["ratio"]
            gate["limit"] = marker["limit"]
    return sorted(gates.values(), key=lambda gate: -(gate["ratio"] or 0))


def first_rule(rules):
    return min(rules, key=RULES.index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--seconds", default="-")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        markers = read_report(arguments.report, arguments.top)
    except Unreadable as error:
        return verdict(arguments, [], f"FAIL {arguments.name}: {error}")

    # The metal rules must carry the limit that the check was given, so a changed kit is noticed.
    for marker in markers:
        if marker["rule"].startswith("Ant.b_") and marker["limit"] != arguments.limit:
            return verdict(arguments, [], f"FAIL {arguments.name}: {marker['rule']} has the limit {marker['limit']}, "
                                          f"expected {arguments.limit}")

    layout = None
    if markers and arguments.gds:
        layout = db.Layout()
        layout.read(arguments.gds)
    gates = gates_of(markers, layout)

    # REPORT
    lines = [f"Antenna check of {arguments.top} with the stricter diode count",
             f"GDS: {arguments.gds or '-'}",
             f"KLayout run: {arguments.seconds} s",
             f"Markers: {len(markers)}, gates: {len(gates)}",
             ""]
    header = ("ratio", "limit", "first rule", "cell", "instance", "nearest pin", "x", "y")
    rows = [header]
    for gate in gates:
        ratio = f"{gate['ratio']:.1f}" if gate["ratio"] is not None else "-"
        limit = f"{gate['limit']:g}" if gate["limit"] is not None else "-"
        rows.append((ratio, limit, first_rule(gate["rules"]), gate["cell"], gate["instance"], gate["pin"],
                     f"{gate['point'][0]:.2f}", f"{gate['point'][1]:.2f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    if gates:
        for row in rows:
            lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        lines.append("")

    if gates:
        worst = gates[0]
        ratio = f"{worst['ratio']:.1f}" if worst["ratio"] is not None else "a geometric rule"
        count = f"{len(gates)} gates break" if len(gates) > 1 else "1 gate breaks"
        return verdict(arguments, lines, f"FAIL {arguments.name}: {count} the antenna rules, worst {ratio} "
                                         f"({worst['instance']} near {worst['pin']})")
    return verdict(arguments, lines, f"PASS {arguments.name}: no antenna marker in {len(RULES)} rules")


def verdict(arguments, lines, last_line):
    lines = lines + [last_line]
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if last_line.startswith("PASS") else 1

if __name__ == "__main__":
    sys.exit(main())
