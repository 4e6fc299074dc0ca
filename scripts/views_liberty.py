# usage: views_liberty.py RAW_LIBERTY OUTPUT_LIBERTY CORNER ANALYSIS LAYOUT_FACTS ARRIVALS

import re
import sys

TITLES = {"slow": "slow corner (1.08 V, 125 C)", "fast": "fast corner (1.32 V, -40 C)"}
ANALYSES = {"early": "early delays", "late": "late delays"}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
OPPOSITE = {"rise": "fall", "fall": "rise"}
FORWARDED_CLOCK = "clk_ctrl_out"


def fail(message):
    print(f"views_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def group(text, start):
    """End of the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def tables(arc):
    found = {}
    for match in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{", arc):
        found[match.group(1)] = arc[match.start():group(arc, match.start())]
    return found


def read_arrivals(path):
    """{(port, clock, clock edge, output transition): {"early": ns, "late": ns}}"""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            port, clock, edge, rise_early, rise_late, fall_early, fall_late = line.rstrip("\n").split("\t")
            for transition, early, late in (("rise", rise_early, rise_late), ("fall", fall_early, fall_late)):
                if early != "---" and late != "---":
                    arrivals[(port, clock, edge, transition)] = {"early": float(early), "late": float(late)}
    return arrivals


def shift(table, offset):
    match = re.search(r'values\("([^"]*)"\)', table)
    values = ",".join(f"{float(value) + offset:.5f}" for value in match.group(1).split(","))
    return table[:match.start(1)] + values + table[match.end(1):]


def move_clocked_arcs(text, arrivals, analysis):
    """Moves every clock-to-output table by the analysis' arrival less the writer's latest one."""
    pieces = []
    position = 0
    moved = 0
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        port = pin_match.group(1)
        end = group(text, pin_match.start())
        pin = text[pin_match.start():end]
        for arc_match in reversed(list(re.finditer(r"timing\(\)\s*\{", pin))):
            arc_end = group(pin, arc_match.start())
            arc = pin[arc_match.start():arc_end]
            related = re.search(r'related_pin : "(\w+)";', arc)
            kind = re.search(r"timing_type : (\w+);", arc)
            kind = kind.group(1) if kind else "combinational"
            sense = re.search(r"timing_sense : (\w+);", arc)
            sense = sense.group(1) if sense else "non_unate"
            if not related or kind not in ("combinational", *EDGES):
                continue
            for transition in ("rise", "fall"):
                table = re.search(rf"cell_{transition}\(\w+\)\s*\{{", arc)
                if not table:
                    continue
                # a combinational arc from the clock is the forwarded clock, launched by the edge of its sense
                edge = EDGES.get(kind)
                if kind == "combinational" and sense == "positive_unate":
                    edge = transition
                elif kind == "combinational" and sense == "negative_unate":
                    edge = OPPOSITE[transition]
                key = (port, related.group(1), edge, transition)
                if key not in arrivals:
                    fail(f"{port} {transition}: no arrival after {related.group(1)} {edge}, "
                         f"so no {analysis} table for its {kind} arc")
                offset = arrivals[key][analysis] - arrivals[key]["late"]
                table_end = group(arc, table.start())
                arc = arc[:table.start()] + shift(arc[table.start():table_end], offset) + arc[table_end:]
                moved += 1
            pin = pin[:arc_match.start()] + arc + pin[arc_end:]
        pieces.append(text[position:pin_match.start()])
        pieces.append(pin)
        position = end
    pieces.append(text[position:])
    if moved == 0:
        fail("no clock-to-output arcs")
    return "".join(pieces)


def main():
    if len(sys.argv) != 7:
        fail("usage: views_liberty.py RAW_LIBERTY OUTPUT_LIBERTY CORNER ANALYSIS LAYOUT_FACTS ARRIVALS")
    raw, output, corner, analysis, facts, arrivals = sys.argv[1:]
    with open(raw) as handle:
        text = handle.read()
    with open(facts) as handle:
        die = [line.split("\t") for line in handle if line.startswith("die\t")]
    if len(die) != 1 or corner not in TITLES or analysis not in ANALYSES:
        fail(f"no die in {facts}, or unknown corner {corner} or analysis {analysis}")
    x0, y0, x1, y1 = (float(value) for value in die[0][1:5])

    # library name
    text, count = re.subn(r"^library \(\w+\)", f"library (vdll_top_{corner}_{analysis})", text, count=1)
    if count != 1:
        fail(f"no library group in {raw}")

    # the block's area is its die; the writer gives the cells' area, without a semicolon
    text, count = re.subn(r"\n(\s*)area : [0-9.]+ *\n", f"\n\\1area : {(x1 - x0) * (y1 - y0):.4f} ;\n", text, count=1)
    if count != 1:
        fail(f"no area in {raw}")
    comment = f"vdll_top, {TITLES[corner]}, {ANALYSES[analysis]}, extracted final layout, without OCV derates"
    text, count = re.subn(r'comment\s*:\s*"";', f'comment : "{comment}";', text, count=1)
    if count != 1:
        fail(f"no comment in {raw}")

    # forwarded clock
    # The writer turns the divider gate's output into clock-to-output arcs from both clock edges, two of them
    # with a negative or a full-cycle delay. The pin follows clk_core's rise through the gate and its fall
    # after clk_core falls, so one positive unate arc carries those two delays, and the chip declares the
    # divided clock on the pin.
    start = text.find(f'pin("{FORWARDED_CLOCK}")')
    if start < 0:
        fail(f"no pin {FORWARDED_CLOCK} in {raw}")
    end = group(text, start)
    pin = text[start:end]
    arcs = {}
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        arc = pin[match.start():group(pin, match.start())]
        related = re.search(r'related_pin : "(\w+)";', arc)
        kind = re.search(r"timing_type : (\w+);", arc)
        if related and kind and related.group(1) == "clk_core":
            arcs[kind.group(1)] = tables(arc)
    if set(arcs) != {"rising_edge", "falling_edge"}:
        fail(f"{FORWARDED_CLOCK} has arcs {sorted(arcs)}, not one from each edge of clk_core")
    rising, falling = arcs["rising_edge"], arcs["falling_edge"]
    body = [rising["cell_rise"], rising["rise_transition"], falling["cell_fall"], falling["fall_transition"]]
    indent = "\n        "
    header = pin[:pin.index("timing()")].rstrip()
    replaced = (header + "\n      timing() {" + indent + 'related_pin : "clk_core";' + indent
                + "timing_sense : positive_unate;" + indent + "timing_type : combinational;" + indent
                + indent.join(body) + "\n      }\n    }")
    text = text[:start] + replaced + text[end:]

    # clock-to-output delays of the analysis
    # The writer keeps the latest arrival of each output transition alone. For the early model every table
    # moves by the earliest arrival less that latest one, both taken by the model session without derates.
    text = move_clocked_arcs(text, read_arrivals(arrivals), analysis)

    with open(output, "w") as handle:
        handle.write("/* generated by scripts/views.sh from the final layout and its extracted parasitics */\n")
        handle.write(text)


if __name__ == "__main__":
    main()
