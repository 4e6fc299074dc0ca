# usage: views_compare.py VIEWS_DIR [WORK_DIR]

import re
import sys
from collections import defaultdict

import klayout.db as db

CORNERS = ["slow", "fast"]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# pin sides of the interface, by name prefix
SIDES = [("s_axi_", "north"), ("irq", "north"), ("clk_ctrl_out", "north"), ("fe_", "east"),
         ("clk_core", "west"), ("rst_n", "west"), ("scan_", "south"), ("test_mode", "south"), ("bist_", "south")]

# geometry is compared to the database unit, and each late timing figure within 5 ps: the model's values
# are rounded to 10 fs, and its output tables are linear in load between their points
# The early figures (hold and earliest clock-to-output) are held to 1 ps, because the chip times its hold
# checks on them without a margin.
LENGTH_TOLERANCE_UM = 0.001
TIME_TOLERANCE_NS = 0.005
EARLY_TOLERANCE_NS = 0.001
TIMING = ["setup", "hold", "clock_to_output", "clock_to_output_early", "forwarded_rise", "forwarded_fall",
          "forwarded_rise_early", "forwarded_fall_early"]

results = []


def result(name, passed, value, reference):
    results.append((passed, name, value, reference))
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {value}  ({reference})")


def rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def geometry(path):
    facts = {"ports": {}, "shapes": defaultdict(set), "obstructions": defaultdict(list), "timing": {},
             "macros": {}, "spacing": {}}
    for row in rows(path):
        kind = row[0]
        if kind == "die":
            facts["die"] = tuple(float(value) for value in row[1:5])
        elif kind == "port":
            facts["ports"][row[1]] = {"direction": row[2], "use": row[3]}
        elif kind == "shape":
            facts["shapes"][row[1]].add((row[2],) + tuple(round(float(value), 3) for value in row[3:7]))
        elif kind == "obstruction":
            facts["obstructions"][row[1]].append(tuple(float(value) for value in row[2:6]))
        elif kind in TIMING:
            facts["timing"][(kind, row[1])] = float(row[2])
        elif kind == "instances":
            facts["instances"] = int(row[1])
        elif kind == "macro":
            facts["macros"][row[1]] = int(row[2])
        elif kind == "spacing":
            facts["spacing"][row[1]] = float(row[2])
    return facts


def box(rect):
    return db.Box(*(round(value * 1000) for value in rect))


def side(rect, die):
    x0, y0, x1, y1 = rect
    if abs(y1 - die[3]) < LENGTH_TOLERANCE_UM:
        return "north"
    if abs(y0 - die[1]) < LENGTH_TOLERANCE_UM:
        return "south"
    if abs(x1 - die[2]) < LENGTH_TOLERANCE_UM:
        return "east"
    if abs(x0 - die[0]) < LENGTH_TOLERANCE_UM:
        return "west"
    return "inside"


def compare_abstract(layout, abstract):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    read = abstract["die"]
    result("lef_die_um", abs(read[2] - width) <= LENGTH_TOLERANCE_UM and abs(read[3] - height) <= LENGTH_TOLERANCE_UM
           and read[0] == 0 and read[1] == 0, f"{read[2]:.3f} x {read[3]:.3f}", f"layout {width:.3f} x {height:.3f}")

    signals = {name for name, port in layout["ports"].items() if port["use"] not in SUPPLIES.values()}
    read_signals = {name for name, port in abstract["ports"].items() if port["use"] not in SUPPLIES.values()}
    missing, extra = sorted(signals - read_signals), sorted(read_signals - signals)
    result("lef_signal_pins", not missing and not extra, len(read_signals),
           f"layout {len(signals)}" + (f", missing {missing}" if missing else "") + (f", extra {extra}" if extra else ""))

    supplies = {name: port["use"] for name, port in abstract["ports"].items() if port["use"] in SUPPLIES.values()}
    layers = {shape[0] for name in supplies for shape in abstract["shapes"][name]}
    same = all(abstract["shapes"][name] == layout["shapes"][name] for name in SUPPLIES)
    result("lef_supply_pins", supplies == SUPPLIES and layers == {SUPPLY_LAYER} and same,
           f"{sorted(supplies)} on {sorted(layers)}", f"VDD and VSS on {SUPPLY_LAYER}, as the layout's stripes")

    differing = [name for name in read_signals & signals if abstract["shapes"][name] != layout["shapes"][name]]
    result("lef_pin_shapes", not differing, f"{len(read_signals & signals) - len(differing)} match",
           "layer and rectangle of the layout's pin" + (f", differing {differing[:5]}" if differing else ""))

    turned = [name for name in read_signals & signals
              if abstract["ports"][name]["direction"] != layout["ports"][name]["direction"]]
    result("lef_pin_directions", not turned, f"{len(read_signals & signals) - len(turned)} match",
           "the layout's" + (f", differing {turned[:5]}" if turned else ""))

    astray = []
    for name in sorted(read_signals):
        wanted = next((where for prefix, where in SIDES if name.startswith(prefix)), None)
        found = {side(shape[1:], abstract["die"]) for shape in abstract["shapes"][name]}
        if wanted is None or found != {wanted}:
            astray.append(f"{name}:{','.join(sorted(found))}")
    result("lef_pin_sides", not astray and bool(read_signals), f"{len(read_signals) - len(astray)} on their side",
           "interface sides" + (f", astray {astray[:5]}" if astray else ""))

    on_chip_layer = [name for name, shapes in abstract["shapes"].items() if any(s[0] == CHIP_LAYER for s in shapes)]
    result("lef_chip_layer_free", not on_chip_layer and CHIP_LAYER not in abstract["obstructions"],
           "nothing" if not on_chip_layer and CHIP_LAYER not in abstract["obstructions"] else "drawn",
           f"{CHIP_LAYER} left to the chip")

    # obstructions: every layer of the block, the die less a minimum-spacing gap around each pin
    obstructed = sorted(abstract["obstructions"], key=lambda layer: OBSTRUCTED.index(layer)
                        if layer in OBSTRUCTED else len(OBSTRUCTED))
    result("lef_obstruction_layers", obstructed == OBSTRUCTED, " ".join(obstructed), " ".join(OBSTRUCTED))
    covering, uncovered = [], []
    for layer in OBSTRUCTED:
        blocked = db.Region([box(rect) for rect in abstract["obstructions"].get(layer, [])])
        pins = db.Region([box(shape[1:]) for shapes in abstract["shapes"].values() for shape in shapes if shape[0] == layer])
        margin = round(layout["spacing"][layer] * 1000)
        gaps = db.Region([box(shape[1:]).enlarged(margin, margin) for shapes in abstract["shapes"].values()
                          for shape in shapes if shape[0] == layer])
        if not (blocked & pins).is_empty():
            covering.append(layer)
        if not (db.Region(box(abstract["die"])) - blocked - gaps).is_empty():
            uncovered.append(layer)
    result("lef_obstructions_clear_pins", not covering, "no pin covered" if not covering else " ".join(covering),
           "pins open to the chip's router")
    result("lef_obstructions_cover_die", not uncovered, "die covered" if not uncovered else "open on " + " ".join(uncovered),
           "everything beyond the pins' spacing gaps")


def compare_gds(layout, gds_path):
    facts = defaultdict(list)
    for row in rows(gds_path):
        facts[row[0]].append(row[1:])
    tops = facts["top"][0][0].split() if facts["top"] else []
    result("gds_top_cell", tops == ["vdll_top"], " ".join(tops), "vdll_top alone")
    die = tuple(float(value) for value in facts["die"][0]) if facts["die"] else (0, 0, 0, 0)
    result("gds_die_um", all(abs(a - b) <= LENGTH_TOLERANCE_UM for a, b in zip(die, layout["die"])),
           f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}", "layout die")

    labels = defaultdict(list)
    for name, layer, x, y in facts["label"]:
        labels[name].append((layer, float(x), float(y)))
    misplaced = []
    for name, shapes in layout["shapes"].items():
        found = labels.get(name, [])
        inside = [label for label in found
                  if any(shape[0] == label[0] and shape[1] <= label[1] <= shape[3] and shape[2] <= label[2] <= shape[4]
                         for shape in shapes)]
        if not inside:
            misplaced.append(name)
    extra = sorted(set(labels) - set(layout["shapes"]))
    result("gds_pin_labels", not misplaced and not extra, f"{len(layout['shapes']) - len(misplaced)} on their pins",
           f"layout {len(layout['shapes'])} ports" + (f", missing {misplaced[:5]}" if misplaced else "")
           + (f", extra {extra[:5]}" if extra else ""))

    macros = {name: (int(count), devices) for name, count, devices in facts["macro"]}
    counted = {name: count for name, (count, devices) in macros.items()}
    empty = [name for name, (count, devices) in macros.items() if devices != "Activ,GatPoly"]
    result("gds_macros", counted == layout["macros"] and not empty,
           ", ".join(f"{count} {name}" for name, count in sorted(counted.items())),
           "layout's macros, each with its transistors" + (f", empty {empty}" if empty else ""))
    drawn = int(facts["top_metal2_shapes"][0][0]) if facts["top_metal2_shapes"] else -1
    result("gds_chip_layer_free", drawn == 0, f"{drawn} shapes", f"nothing on {CHIP_LAYER}")


def instances(path):
    """{instance: {pin: net}} of a netlist as write_verilog gives it."""
    found = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))
        found[match.group(2)] = {pin.lstrip("\\"): net for pin, net in pins}
    return found


def compare_netlists(layout, views):
    plain = instances(f"{views}/vdll_top.v")
    powered = instances(f"{views}/vdll_top_pg.v")
    result("netlist_instances", len(plain) == layout["instances"] and set(plain) == set(powered),
           f"{len(plain)} and {len(powered)}", f"layout {layout['instances']} less fillers, same in both")
    wrong = []
    for name, pins in powered.items():
        power = [net for pin, net in pins.items() if pin in ("VDD", "VDD!", "VDDARRAY!")]
        ground = [net for pin, net in pins.items() if pin in ("VSS", "VSS!")]
        if not power or not ground or set(power) != {"VDD"} or set(ground) != {"VSS"}:
            wrong.append(name)
    plain_supplies = [name for name, pins in plain.items() if {"VDD", "VSS"} & set(pins)]
    result("netlist_supplies", not wrong and not plain_supplies, f"{len(powered) - len(wrong)} on VDD and VSS",
           "every instance in the powered netlist, none in the plain one"
           + (f", wrong {wrong[:5]}" if wrong else ""))


def compare_timing(block, model, corner):
    for key in sorted(set(block["timing"]) | set(model["timing"])):
        kind, port = key
        name = f"{kind}_{port}_{corner}_ns"
        if key not in block["timing"]:
            result(name, False, f"model {model['timing'][key]:.4f}", "no figure of the block")
            continue
        if key not in model["timing"]:
            result(name, False, "no figure of the model", f"block {block['timing'][key]:.4f}")
            continue
        value, reference = model["timing"][key], block["timing"][key]
        tolerance = EARLY_TOLERANCE_NS if kind == "hold" or kind.endswith("_early") else TIME_TOLERANCE_NS
        result(name, round(abs(value - reference), 4) <= tolerance, f"model {value:.4f}",
               f"block {reference:.4f}, within {tolerance}")
    found = {kind for kind, port in block["timing"]} | {kind for kind, port in model["timing"]}
    for kind in TIMING:
        if kind not in found:
            result(f"{kind}_{corner}_ns", False, "no figure", "of the block and of the model read back")


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: views_compare.py VIEWS_DIR [WORK_DIR]", file=sys.stderr)
        return 1
    views = sys.argv[1]
    work = sys.argv[2] if len(sys.argv) == 3 else f"{views}/work"
    layout = geometry(f"{work}/layout_facts.tsv")
    for corner in CORNERS:
        readback = geometry(f"{work}/readback_{corner}.tsv")
        if corner == CORNERS[0]:
            compare_abstract(layout, readback)
        compare_timing(geometry(f"{work}/block_{corner}.tsv"), readback, corner)
    compare_gds(layout, f"{work}/gds_facts.tsv")
    compare_netlists(layout, views)

    failed = [name for passed, name, value, reference in results if not passed]
    print(f"views read-back: {len(results) - len(failed)} of {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  views read-back could not run: {error!r}")
        sys.exit(1)
