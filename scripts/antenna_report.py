"""Reads the stricter antenna deck's report (scripts/check_antenna_strict.sh) and lists each gate that breaks
a rule, with the rule, the cell and place of the gate, and its cumulative ratio against the rule's limit.

Usage: python3 antenna_report.py REPORT.lyrdb [--points FILE]

Exit 0 with no items, 1 with any item, 2 where the report is missing, lacks a rule the deck makes, or holds
a line that cannot be read. --points writes each failing gate's centre (cell x y ratio rule) for placing it.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
EXPECTED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{r}_{m}" for r in "be" for m in METALS] + [f"Ant.{r}_{v}" for v in VIAS for r in "df"]


def unreadable(message):
    print(f"FAIL  stricter antenna check: {message}")
    sys.exit(2)


def cumulative(category, values):
    """The rule's own figure for an item: the sum of the layer ratios up to the rule's layer."""
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e") and layer in METALS:
        names = METAL_RATIOS[:METALS.index(layer) + 1]
    elif rule in ("Ant.d", "Ant.f") and layer in VIAS:
        names = VIA_RATIOS[:VIAS.index(layer) + 1]
    else:
        return None
    missing = [n for n in names if n not in values]
    if missing:
        unreadable(f"an item of {category} has no {', '.join(missing)}")
    return sum(values[n] for n in names)


def main():
    args = sys.argv[1:]
    points = None
    if "--points" in args:
        points = args[args.index("--points") + 1]
        del args[args.index("--points"):args.index("--points") + 2]
    if len(args) != 1:
        unreadable("usage: antenna_report.py REPORT.lyrdb [--points FILE]")
    try:
        root = ET.parse(args[0]).getroot()
    except (OSError, ET.ParseError) as error:
        unreadable(f"cannot read {args[0]}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"[:=] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        if name:
            limits[name] = float(match.group(1)) if match else None
    absent = [name for name in EXPECTED if name not in limits]
    if absent:
        unreadable(f"the report lacks the rules {', '.join(absent)}")
    gates = {}
    count = 0
    items = root.find("items")
    for item in (items if items is not None else []):
        count += 1
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: ") or text.startswith("box: "):
                coordinates = [float(c) for c in re.findall(r"-?[0-9.]+", text.split(":", 1)[1])]
                polygon = coordinates
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                unreadable(f"cannot read the value '{text}' of an item of {category}")
            values[match.group(1)] = float(match.group(2))
        if category not in limits or polygon is None:
            unreadable(f"an item of '{category}' has no known rule or no shape")
        xs, ys = polygon[0::2], polygon[1::2]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        ratio = cumulative(category, values)
        key = (cell, round(centre[0], 3), round(centre[1], 3))
        entry = (ratio if ratio is not None else 0.0, category, limits[category])
        if key not in gates or entry[0] > gates[key][0]:
            gates[key] = entry
    print(f"stricter antenna deck: {count} items on {len(gates)} gates")
    for (cell, x, y), (ratio, category, limit) in sorted(gates.items(), key=lambda g: -g[1][0]):
        against = f"ratio {ratio:.1f} against {limit:g}" if limit is not None else "no ratio"
        print(f"  {category:18s} {cell} gate at ({x:.3f}, {y:.3f}): {against}")
    if points:
        with open(points, "w") as handle:
            for (cell, x, y), (ratio, category, limit) in sorted(gates.items(), key=lambda g: -g[1][0]):
                handle.write(f"{cell} {x} {y} {ratio:.1f} {category}\n")
    if count:
        print(f"FAIL  stricter antenna check: {len(gates)} gates break the antenna rules")
        return 1
    print("PASS  stricter antenna check: no gate breaks the antenna rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
